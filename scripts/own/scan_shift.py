#!/usr/bin/env python3
# Scan shift simulation of a level's netlist

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

NAME = "scan_shift"
ROOT = Path(__file__).resolve().parent.parent.parent
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\d+xp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
AND2 = re.compile(r"^AND2x\w+_ASAP7_75t_\w+$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
LIBERTY_PARTS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
                 "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]


class CannotRun(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


class Design:
    """The level's module and the modules below it, with each net's loads."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.alias = {}
        self.loads = {}
        self.port_of = {}
        self.buffer_source = {}
        for module in modules.values():
            self.alias[module.name] = self._aliases(module)
            loads = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    for position, bit in enumerate(bits):
                        loads.setdefault(self.canonical(module.name, bit), []).append((instance, pin, position))
            self.loads[module.name] = loads
            self.port_of[module.name] = {}
            for port in module.ports:
                for position, bit in enumerate(module.port_bits(port)):
                    self.port_of[module.name].setdefault(self.canonical(module.name, bit), []).append((port, position))

    @staticmethod
    def _aliases(module):
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                parent[name] = parent.get(parent[name], parent[name])
                name = parent[name]
            return name

        for left, right in module.assigns:
            parent.setdefault(left, left)
            parent.setdefault(right, right)
            a, b = find(left), find(right)
            if a != b:
                # Keep a constant or a port as the name of the group
                if b in ("0", "1", "x", "z") or b.split("[")[0] in module.directions:
                    parent[a] = b
                else:
                    parent[b] = a
        return {name: find(name) for name in parent}

    def canonical(self, module, bit):
        return self.alias[module].get(bit, bit)

    def gated_by_scan_en(self, module, instance, pin):
        """True when the gate's other input is the level's scan_en, through buffers."""
        other = instance.pins.get("B" if pin == "A" else "A", [])
        if len(other) != 1:
            return False
        if module.name not in self.buffer_source:
            sources = {}
            for one in module.instances:
                if BUFFER.match(one.cell) and len(one.pins.get("A", [])) == 1 and len(one.pins.get("Y", [])) == 1:
                    sources[self.canonical(module.name, one.pins["Y"][0])] = self.canonical(module.name, one.pins["A"][0])
            self.buffer_source[module.name] = sources
        sources = self.buffer_source[module.name]
        scan_en = self.canonical(module.name, "scan_en")
        net = self.canonical(module.name, other[0])
        for _ in range(64):
            if net == scan_en:
                return True
            if net not in sources:
                return False
            net = sources[net]
        return False

    def next_stages(self, context, bit, parity):
        """Scan inputs and scan outputs reached from a net through buffers, inverters, latches and the hierarchy."""
        found = []
        queue = [(context, bit, parity, 0)]
        seen = set()
        while queue:
            context, bit, parity, depth = queue.pop()
            module = self.modules[context[-1][1]]
            net = self.canonical(module.name, bit)
            if (tuple(name for name, _ in context), net) in seen or depth > 64:
                continue
            seen.add((tuple(name for name, _ in context), net))
            if net in ("0", "1", "x", "z"):
                continue
            for instance, pin, position in self.loads[module.name].get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", context, instance, parity))
                elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                    flip = 1 if INVERTER.match(instance.cell) else 0
                    for output in instance.pins.get("Y", []):
                        queue.append((context, output, parity ^ flip, depth + 1))
                elif AND2.match(instance.cell) and pin in ("A", "B") and self.gated_by_scan_en(module, instance, pin):
                    # A scan_out gated with scan_en passes the chain in the shift mode
                    for output in instance.pins.get("Y", []):
                        queue.append((context, output, parity, depth + 1))
                elif LATCH.match(instance.cell) and pin == "D":
                    for output in instance.pins.get("Q", []):
                        queue.append((context, output, parity, depth + 1))
                elif instance.cell in self.modules and self.modules[instance.cell].directions.get(pin) == "input":
                    child = self.modules[instance.cell]
                    bits = child.port_bits(pin)
                    offset = len(bits) - len(instance.pins[pin])
                    queue.append((context + [(instance.name, child.name)], bits[offset + position], parity, depth + 1))
            for port, position in self.port_of[module.name].get(net, []):
                if module.directions.get(port) != "output":
                    continue
                if len(context) == 1:
                    if port == "scan_out":
                        found.append(("port", context, module.port_bits(port)[position], parity))
                    continue
                # Leave the partition through the instance's connection
                parent = self.modules[context[-2][1]]
                instance = next(one for one in parent.instances if one.name == context[-1][0])
                connected = instance.pins.get(port, [])
                offset = len(module.port_bits(port)) - len(connected)
                if 0 <= position - offset < len(connected):
                    queue.append((context[:-1], connected[position - offset], parity, depth + 1))
        return found

    def trace(self, index):
        """The chain from scan_in[index]: its flops, parity and end, or the place where it breaks."""
        context = [("", self.top)]
        bit = f"scan_in[{index}]" if "scan_in" in self.modules[self.top].widths else "scan_in"
        parity = 0
        flops = []
        seen = set()
        place = f"port {bit}"
        while True:
            stages = self.next_stages(context, bit, parity)
            if not stages:
                return {"flops": flops, "parity": parity, "end": None, "broken": f"nothing reaches a scan input after {place}"}
            if len(stages) > 1:
                names = ", ".join(describe(stage) for stage in stages[:4])
                return {"flops": flops, "parity": parity, "end": None, "broken": f"{place} reaches {len(stages)} scan inputs: {names}"}
            kind, context, what, parity = stages[0]
            if kind == "port":
                return {"flops": flops, "parity": parity, "end": what, "broken": None}
            path = "/".join([name for name, _ in context[1:]] + [what.name])
            if path in seen:
                return {"flops": flops, "parity": parity, "end": None, "broken": f"the chain loops at {path}"}
            seen.add(path)
            flops.append(path)
            place = f"flop {path}"
            parity ^= 1
            outputs = what.pins.get("QN", [])
            if len(outputs) != 1:
                return {"flops": flops, "parity": parity, "end": None, "broken": f"{path} has no QN connection"}
            bit = outputs[0]

    def flops(self):
        """Every flop below the level, by path, with its cell."""
        found = {}

        def walk(module, prefix):
            for instance in module.instances:
                if instance.cell in self.modules:
                    walk(self.modules[instance.cell], prefix + instance.name + "/")
                elif FLOP.match(instance.cell):
                    found[prefix + instance.name] = instance.cell
        walk(self.modules[self.top], "")
        return found


def describe(stage):
    kind, context, what, _ = stage
    if kind == "port":
        return what
    return "/".join([name for name, _ in context[1:]] + [what.name])


def run(command, log, timeout, cwd=ROOT):
    say("running " + " ".join(str(part) for part in command[:2]) + " ...")
    try:
        done = subprocess.run([str(part) for part in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s")
    log.write_text(done.stdout)
    if done.returncode != 0:
        tail = "\n".join(done.stdout.splitlines()[-15:])
        raise CannotRun(f"{Path(str(command[0])).name} failed (exit {done.returncode}); see {log}\n{tail}")
    return done.stdout


def cell_models(design, out, timeout):
    """Models of the used cells, from the kit's Liberty at TT; clock gates and cells without pins written here."""
    used = {}
    for module in design.modules.values():
        for instance in module.instances:
            if instance.cell not in design.modules:
                used.setdefault(instance.cell, bool(instance.pins))
    library = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    if "FLOW_HOME" not in os.environ or not library.is_dir():
        raise CannotRun(f"the kit's Liberty is not at {library} (set FLOW_HOME)")
    tags = {match[1] for match in (re.search(r"_ASAP7_75t_([A-Z]+)$", cell) for cell in used) if match}
    flavours = sorted(FLAVOURS[tag] for tag in tags if tag in FLAVOURS)
    libraries = [library / f"asap7sc7p5t_{part.format(vt=vt)}" for vt in flavours for part in LIBERTY_PARTS]
    for path in libraries:
        if not path.is_file():
            raise CannotRun(f"the kit's Liberty {path} is missing")
    models = out / "cells.v"
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in libraries] + [f"write_verilog -noattr {models}"])
    say(f"writing cell models from {len(libraries)} Liberty files ({', '.join(flavours)})")
    run(["yosys", "-q", "-p", script], out / "cells.log", timeout)
    modeled = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))
    extra = []
    for cell, connected in sorted(used.items()):
        if CLOCK_GATE.match(cell):
            extra += [f"module {cell} (GCLK, ENA, SE, CLK);", "  output GCLK;", "  input ENA, SE, CLK;", "  reg enable;",
                      "  always @(CLK or ENA or SE)", "    if (!CLK)", "      enable = ENA | SE;",
                      "  assign GCLK = CLK & enable;", "endmodule", ""]
        elif cell not in modeled and not connected:
            extra += [f"module {cell};", "endmodule", ""]
    gates = out / "cells_extra.v"
    gates.write_text("\n".join(extra) + "\n")
    return [models, gates]


def bench(design, chains, bits, out):
    """A bench that pulses the resets, raises scan_en and shifts the pattern, two clock cycles a bit."""
    top = design.modules[design.top]
    lines = ["`timescale 1ns/1ps", "", f"module {NAME}_tb;", ""]
    inputs = []
    for port in top.ports:
        width = top.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  logic {declared}{port};")
        if top.directions.get(port) == "input" and port != "clk":
            inputs.append(port)
    if "clk" not in top.ports or "scan_en" not in top.ports or "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise CannotRun(f"{design.top} lacks one of the ports clk, scan_en, scan_in and scan_out")
    resets = [port for port in inputs if re.search(r"(rst_n|resetn)$", port)]
    width = len(top.port_bits("scan_in"))
    lines += [f"  logic [{width - 1}:0] pattern [{bits}];", "  integer out_file;", "", f"  {design.top} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in top.ports))
    lines += ["  );", "", "  // Shift at 100 MHz", "  initial begin", "    clk = 1'b0;", "    forever #5 clk = ~clk;", "  end", ""]
    lines += ["  initial begin", f"    $readmemb(\"{out / 'pattern.txt'}\", pattern);",
              f"    out_file = $fopen(\"{out / 'shifted.txt'}\", \"w\");", "", "    // Hold every input low with the resets asserted"]
    lines += [f"    {port} = '0;" for port in inputs]
    lines += ["    repeat (4) @(negedge clk);", "", "    // Release the resets and raise scan_en"]
    lines += [f"    {port} = '1;" for port in resets]
    lines += ["    repeat (8) @(negedge clk);", "    scan_en = 1'b1;", "", "    // Record scan_out, then apply the next bit, each for two cycles",
              f"    for (int index = 0; index < {bits}; index++) begin", "      repeat (2) begin", "        @(negedge clk);",
              "        $fwrite(out_file, \"%b\\n\", scan_out);", "        scan_in = pattern[index];", "      end", "    end",
              "    $fclose(out_file);", f"    $display(\"{NAME}: shifted {bits} bits\");", "    $finish;", "  end", "", "endmodule", ""]
    path = out / f"{NAME}_tb.sv"
    path.write_text("\n".join(lines))
    return path


def delay_and_parity(sent, seen, limit):
    """The delay and inversion at which the output repeats the input exactly, or the closest miss."""
    best = None
    for delay in range(0, limit):
        samples = len(sent) - delay
        if samples < 64:
            break
        for parity in (0, 1):
            wrong = sum(1 for time in range(delay, len(sent)) if seen[time] != sent[time - delay] ^ parity)
            if best is None or wrong < best[2]:
                best = (delay, parity, wrong, samples)
            if wrong == 0:
                return delay, parity, 0, samples
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--partition", nargs="*", default=[], help="the netlists of the partitions below the level")
    parser.add_argument("--out", type=Path, default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    out = (args.out or ROOT / f"build/checks/scan_shift/{args.level}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "report.txt"
    lines = []
    misses = []
    try:
        # Read the netlists
        modules = {}
        for path in [args.netlist, *args.partition]:
            if not Path(path).is_file():
                raise CannotRun(f"no netlist at {path}")
            say(f"reading {path}")
            try:
                found = netlist.read(Path(path).read_text(), path)
            except netlist.NetlistError as error:
                raise CannotRun(str(error))
            for name in found:
                if name in modules:
                    raise CannotRun(f"module {name} is defined twice")
            modules.update(found)
        if args.level not in modules:
            raise CannotRun(f"{args.netlist} defines no module {args.level}")
        design = Design(modules, args.level)
        top = modules[args.level]
        width = len(top.port_bits("scan_in")) if "scan_in" in top.ports else 0
        if width == 0 or len(top.port_bits("scan_out")) != width:
            raise CannotRun(f"{args.level} needs scan_in and scan_out of one width")
        missing = sorted({instance.cell for instance in top.instances if re.match(r"^zfb_", instance.cell) and instance.cell not in modules})
        if missing:
            raise CannotRun(f"{args.level} holds {', '.join(missing)}, whose netlists are not given")
        chains = list(range(width))

        # Trace every chain through the netlist
        traces = {}
        for index in chains:
            trace = design.trace(index)
            traces[index] = trace
            if trace["broken"]:
                misses.append(f"chain {index}: {trace['broken']} ({len(trace['flops'])} flops before)")
            elif trace["end"] != f"scan_out[{index}]" and width > 1:
                misses.append(f"chain {index}: ends at {trace['end']}")
            say(f"chain {index}: {len(trace['flops'])} flops, parity {trace['parity']}, end {trace['end'] or 'none'}")
        everything = design.flops()
        chained = {path for trace in traces.values() for path in trace["flops"]}
        plain = sorted(path for path, cell in everything.items() if not SCAN_FLOP.match(cell))
        unchained = sorted(path for path, cell in everything.items() if SCAN_FLOP.match(cell) and path not in chained)
        lines.append(f"{args.level}: {len(everything)} flops, {len(chained)} on chains, {len(plain)} without scan, "
                     f"{len(unchained)} scan flops on no chain")
        for label, names in (("without scan", plain), ("scan flops on no chain", unchained)):
            if names:
                lines.append(f"  {label}: {', '.join(names[:8])}{' ...' if len(names) > 8 else ''}")

        # Shift a random pattern through every chain
        longest = max([len(trace["flops"]) for trace in traces.values()] + [1])
        bits = longest + 64
        generator = random.Random(args.seed)
        pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(bits)]
        (out / "pattern.txt").write_text("".join("".join(str(row[index]) for index in reversed(chains)) + "\n" for row in pattern))
        models = cell_models(design, out, args.timeout)
        srams = sorted(str(path) for path in (ROOT / "tb/models").glob("fakeram*.v"))
        testbench = bench(design, chains, bits, out)
        objects = out / "obj"
        say(f"building the simulation of {sum(len(module.instances) for module in modules.values())} instances with Verilator")
        run(["verilator", "--binary", "--timing", "-O1", "-j", "4", "--build-jobs", "4", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
             "--top-module", f"{NAME}_tb", "-Mdir", objects, testbench, args.netlist, *args.partition, *srams, *models],
            out / "build.log", args.timeout)
        (out / "shifted.txt").unlink(missing_ok=True)
        say(f"shifting {bits} bits, two cycles each")
        text = run([objects / f"V{NAME}_tb", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                   out / "sim.log", args.timeout)
        if f"{NAME}: shifted {bits} bits" not in text:
            raise CannotRun(f"the simulation ended early; see {out / 'sim.log'}")
        rows = (out / "shifted.txt").read_text().split()
        if len(rows) != 2 * bits or any(not re.fullmatch(rf"[01xz]{{{width}}}", row) for row in rows):
            raise CannotRun(f"cannot read {out / 'shifted.txt'}: {len(rows)} rows of {2 * bits} expected")

        # Compare each scan_out with its scan_in after the chain's delay
        for index in chains:
            sent = [row[index] for row in pattern for _ in range(2)]
            seen = [int(row[width - 1 - index]) if row[width - 1 - index] in "01" else 2 for row in rows]
            trace = traces[index]
            delay, parity, wrong, samples = delay_and_parity(sent, seen, 4 * longest + 8)
            flops = len(trace["flops"])
            rate = "clk" if delay == flops else "half" if delay in (2 * flops - 1, 2 * flops) else "?"
            speed = {"clk": ", full rate", "half": ", half rate"}.get(rate, "") if not wrong else ""
            lines.append(f"chain {index}: {flops} flops, parity {trace['parity']} from the netlist; simulated delay {delay} cycles, "
                         f"parity {parity}{speed}, {wrong} of {samples} bits wrong")
            say(lines[-1])
            if wrong:
                misses.append(f"chain {index}: scan_out[{index}] never repeats scan_in[{index}]; best {wrong} of {samples} bits wrong "
                              f"at a delay of {delay}")
            elif not trace["broken"] and (parity != trace["parity"] or rate == "?"):
                misses.append(f"chain {index}: the simulation (delay {delay}, parity {parity}) disagrees with the netlist "
                              f"({flops} flops, parity {trace['parity']})")
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        lines.append(f"cannot run: {type(error).__name__ if not isinstance(error, CannotRun) else ''} {error}".replace("  ", " "))
        report.write_text("\n".join(lines + [f"{NAME}: FAIL"]) + "\n")
        say(f"cannot run: {error}")
        say(f"report in {report}")
        say("FAIL")
        return 2

    verdict = "FAIL" if misses else "PASS"
    report.write_text("\n".join(lines + [f"miss: {miss}" for miss in misses] + [f"{NAME}: {verdict}"]) + "\n")
    for miss in misses:
        say(f"miss: {miss}")
    say(f"report in {report}")
    say(verdict)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
