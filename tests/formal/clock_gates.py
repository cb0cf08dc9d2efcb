#!/usr/bin/env python3
# Clock gates to flop enables

import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
ENABLED = {"$dff": "$dffe", "$dffe": "$dffe", "$adff": "$adffe", "$adffe": "$adffe"}


def main(source, target):
    with open(source) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"clock_gates: expected one top module, found {tops}")
    module = design["modules"][tops[0]]
    cells = module["cells"]
    next_bit = 1 + max(bit for name in module["netnames"] for bit in module["netnames"][name]["bits"]
                       if isinstance(bit, int))

    # Find each gate's output and the clock and enable behind it
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        connections = cell["connections"]
        enable = connections["ENA"][0]
        if connections["SE"][0] != "0":
            cells[f"{name}$enable"] = {
                "hide_name": 1, "type": "$or", "attributes": {},
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": [next_bit]},
            }
            enable = next_bit
            next_bit += 1
        gates[connections["GCLK"][0]] = (connections["CLK"][0], enable)
        del cells[name]

    # Clock each gated flop from the gate's clock, enabled by the gate's enable
    moved = 0
    for name, cell in list(cells.items()):
        if "CLK" not in cell["connections"] or cell["connections"]["CLK"][0] not in gates:
            continue
        if cell["type"] not in ENABLED:
            sys.exit(f"clock_gates: {name} is a {cell['type']} on a gated clock")
        clock, enable = gates[cell["connections"]["CLK"][0]]
        if cell["type"] in ("$dffe", "$adffe"):
            if cell["parameters"]["EN_POLARITY"][-1] != "1":
                sys.exit(f"clock_gates: {name} has an active-low enable")
            cells[f"{name}$enable"] = {
                "hide_name": 1, "type": "$and", "attributes": {},
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": cell["connections"]["EN"], "B": [enable], "Y": [next_bit]},
            }
            enable = next_bit
            next_bit += 1
        cell["type"] = ENABLED[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        moved += 1

    # Leave no other reader of a gated clock
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                sys.exit(f"clock_gates: {name}.{port} reads a gated clock")
    print(f"clock_gates: {len(gates)} gates replaced by enables on {moved} flops")
    with open(target, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
