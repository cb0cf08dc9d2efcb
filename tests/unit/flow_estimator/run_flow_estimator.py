#!/usr/bin/env python3
# Flow estimator unit test

import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BENCH = pathlib.Path(__file__).resolve().parent / "zfb_tile_flow_estimator_tb.sv"
SOURCES = [ROOT / "rtl" / "zfb_tile_flow_min_tree.sv", ROOT / "rtl" / "zfb_tile_flow_estimator.sv"]
LANE_OPTIONS = (20, 40, 80)
COST_MAX = 64 * 1023
SEED = 20240611


def cost_index(dx, dy):
    return 16 * (dy + 2) + (dx + 8)


def refine(minus, plus, best):
    denominator = minus + plus - 2 * best
    if denominator == 0:
        return 0, True
    numerator = 4 * (minus - plus)
    quotient = abs(numerator) // denominator
    return (quotient if numerator >= 0 else -quotient), False


def raw_flow(costs):
    """Return the raw flow word of one block and its fields, by the block matching rules."""
    best_index = min(range(80), key=lambda n: (costs[n], n))
    best = costs[best_index]
    second = min(costs[n] for n in range(80) if n != best_index)
    if second == 0:
        confidence = 0
    else:
        confidence = min(255, (256 * (second - best)) // second)
    bx = best_index % 16 - 8
    by = best_index // 16 - 2
    zero_x = zero_y = False
    if bx in (-8, 7):
        fx = 0
    else:
        fx, zero_x = refine(costs[cost_index(bx - 1, by)], costs[cost_index(bx + 1, by)], best)
    if by in (-2, 2):
        fy = 0
    else:
        fy, zero_y = refine(costs[cost_index(bx, by - 1)], costs[cost_index(bx, by + 1)], best)
    dx = max(-64, min(63, 8 * bx + fx))
    dy = max(-16, min(16, 8 * by + fy))
    word = (dx & 0x7F) | ((dy & 0x3F) << 7) | (confidence << 13)
    fields = dict(bx=bx, by=by, fx=fx, fy=fy, best=best, second=second, confidence=confidence,
                  inner_zero=zero_x or zero_y)
    return word, fields


def random_costs(rng, low=0, high=COST_MAX):
    return [rng.randint(low, high) for _ in range(80)]


def bowl(rng, x0, y0, gain_x, gain_y, floor, noise):
    costs = []
    for n in range(80):
        dx = n % 16 - 8
        dy = n // 16 - 2
        value = floor + gain_x * (dx - x0) ** 2 + gain_y * (dy - y0) ** 2 + rng.randint(0, noise)
        costs.append(max(0, min(COST_MAX, int(value))))
    return costs


def place_best(rng, index, best, low_gap=1):
    costs = random_costs(rng, min(COST_MAX, best + low_gap), COST_MAX)
    costs[index] = best
    return costs


def make_blocks(rng):
    """Return (label, costs) pairs covering random and corner cases."""
    blocks = []

    # Fill random sets over the whole range
    for _ in range(500):
        blocks.append(("random", random_costs(rng)))
    for _ in range(150):
        blocks.append(("random small", random_costs(rng, 0, rng.choice((3, 15, 255)))))

    # Build smooth bowls with sub-pixel minima
    for _ in range(500):
        x0 = rng.uniform(-8.5, 7.5)
        y0 = rng.uniform(-2.5, 2.5)
        blocks.append(("bowl", bowl(rng, x0, y0, rng.uniform(5, 4000), rng.uniform(5, 4000),
                                    rng.randint(0, 20000), rng.choice((0, 3, 50)))))

    # Flatten every cost to one value
    for value in (0, 1, 777, 32768, COST_MAX - 1, COST_MAX):
        blocks.append(("flat", [value] * 80))

    # Share the lowest cost among several offsets
    for _ in range(250):
        minimum = rng.randint(0, 60000)
        costs = random_costs(rng, minimum + 1, COST_MAX)
        for index in rng.sample(range(80), rng.randint(2, 6)):
            costs[index] = minimum
        blocks.append(("shared minimum", costs))
    for low in range(80):
        for high in range(low + 1, 80):
            if rng.random() < 0.05:
                minimum = rng.randint(0, 1000)
                costs = random_costs(rng, minimum + 1, COST_MAX)
                costs[low] = costs[high] = minimum
                blocks.append(("shared minimum pair", costs))
    for _ in range(60):
        row_low, row_high = sorted(rng.sample(range(5), 2))
        column_low, column_high = sorted(rng.sample(range(16), 2))
        minimum = rng.randint(0, 5000)
        costs = random_costs(rng, minimum + 1, COST_MAX)
        costs[16 * row_high + column_low] = minimum
        costs[16 * row_low + column_high] = minimum
        blocks.append(("shared minimum, later column first", costs))

    # Make the second-best cost 0
    for _ in range(40):
        costs = random_costs(rng)
        for index in rng.sample(range(80), 2):
            costs[index] = 0
        blocks.append(("second zero", costs))

    # Make the best cost 0 and unique
    for _ in range(40):
        costs = random_costs(rng, 1, COST_MAX)
        costs[rng.randrange(80)] = 0
        blocks.append(("best zero", costs))

    # Put the best on every offset once, then often on the range edges
    for index in range(80):
        blocks.append(("best at offset", place_best(rng, index, rng.randint(0, 30000))))
    edges = [n for n in range(80) if n % 16 in (0, 15) or n // 16 in (0, 4)]
    for _ in range(200):
        index = rng.choice(edges)
        x0 = index % 16 - 8 + rng.uniform(-0.49, 0.49)
        y0 = index // 16 - 2 + rng.uniform(-0.49, 0.49)
        costs = bowl(rng, x0, y0, rng.uniform(50, 3000), rng.uniform(50, 3000), rng.randint(0, 3000), 0)
        blocks.append(("edge bowl", costs))

    # Try for a zero parabola denominator, with both neighbors equal to the best
    for _ in range(40):
        dx = rng.randint(-7, 6)
        dy = rng.randint(-1, 1)
        minimum = rng.randint(0, 1000)
        costs = random_costs(rng, minimum + 1, COST_MAX)
        for index in (cost_index(dx - 1, dy), cost_index(dx, dy), cost_index(dx + 1, dy),
                      cost_index(dx, dy - 1), cost_index(dx, dy + 1)):
            costs[index] = minimum
        blocks.append(("equal neighbors", costs))

    # Equalize the two neighbors, and tie a right or lower neighbor to the best
    for _ in range(60):
        dx = rng.randint(-7, 6)
        dy = rng.randint(-1, 1)
        minimum = rng.randint(0, 30000)
        costs = random_costs(rng, minimum + 1, COST_MAX)
        costs[cost_index(dx, dy)] = minimum
        side = rng.randint(minimum + 1, COST_MAX)
        costs[cost_index(dx - 1, dy)] = costs[cost_index(dx + 1, dy)] = side
        side = rng.randint(minimum + 1, COST_MAX)
        costs[cost_index(dx, dy - 1)] = costs[cost_index(dx, dy + 1)] = side
        blocks.append(("cm equals cp", costs))
    for _ in range(60):
        dx = rng.randint(-7, 6)
        dy = rng.randint(-1, 1)
        minimum = rng.randint(0, 30000)
        costs = random_costs(rng, minimum + 1, COST_MAX)
        costs[cost_index(dx, dy)] = minimum
        costs[cost_index(dx + 1, dy)] = minimum
        costs[cost_index(dx, dy + 1)] = minimum
        blocks.append(("plus neighbor ties", costs))

    # Push costs to the top of the range
    for _ in range(100):
        costs = random_costs(rng, COST_MAX - 600, COST_MAX)
        if rng.random() < 0.5:
            dx = rng.randint(-7, 6)
            dy = rng.randint(-1, 1)
            costs[cost_index(dx, dy)] = rng.randint(0, 3)
            for index in (cost_index(dx - 1, dy), cost_index(dx + 1, dy), cost_index(dx, dy - 1),
                          cost_index(dx, dy + 1)):
                costs[index] = COST_MAX - rng.randint(0, 1)
        blocks.append(("large costs", costs))

    # Walk the confidence over small ratios
    for second in range(1, 40):
        for best in range(0, second + 1):
            costs = random_costs(rng, second, COST_MAX)
            index, other = rng.sample(range(80), 2)
            costs[index] = best
            costs[other] = second
            blocks.append(("confidence ratio", costs))

    rng.shuffle(blocks)
    return blocks


def read_scene(path):
    """Read the model's per-block costs and results, and compare the results with the reference function."""
    blocks = []
    differences = 0
    name = pathlib.Path(path).parent.name
    for line in open(path):
        if line.startswith("//") or not line.strip():
            continue
        values = [int(value) for value in line.split()]
        costs = values[3:83]
        _, fields = raw_flow(costs)
        mine = (fields["best"], fields["second"], fields["confidence"], fields["fx"], fields["fy"])
        if mine != tuple(values[83:88]):
            differences += 1
            print(f"scene {name} block {values[:3]}: reference {mine}, model {tuple(values[83:88])}")
        blocks.append((f"scene {name}", costs))
    print(f"scene {name}: {len(blocks)} blocks, {differences} differ from the model")
    return blocks, differences


def write_cases(folder, blocks, rng):
    folder.mkdir(parents=True, exist_ok=True)
    header = "// Generated by run_flow_estimator.py; do not edit\n"
    words = []
    with open(folder / "costs.hex", "w") as costs_file:
        costs_file.write(header)
        for _, costs in blocks:
            costs_file.write("".join(f"{value:04x}\n" for value in costs))
        costs_file.write("ffff\n")
    with open(folder / "expected.hex", "w") as expected_file:
        expected_file.write(header)
        for _, costs in blocks:
            word, _ = raw_flow(costs)
            words.append(word)
            expected_file.write(f"{word:06x}\n")
        expected_file.write("ffffff\n")
    with open(folder / "gaps.hex", "w") as gaps_file:
        gaps_file.write(header)
        for _ in blocks:
            gap = 0 if rng.random() < 0.8 else rng.randint(1, 300)
            gaps_file.write(f"{gap:04x}\n")
        gaps_file.write("ffff\n")
    return words


def summarize(blocks):
    counts = {}
    features = {"conf 0": 0, "conf 255": 0, "fx +4": 0, "fy +4": 0, "fx -4": 0, "fy -4": 0,
                "fx nonzero": 0, "fy nonzero": 0, "bx -8": 0, "bx +7": 0, "by -2": 0, "by +2": 0,
                "zero denominator inside the range": 0}
    for label, costs in blocks:
        counts[label] = counts.get(label, 0) + 1
        _, fields = raw_flow(costs)
        features["conf 0"] += fields["confidence"] == 0
        features["conf 255"] += fields["confidence"] == 255
        features["fx +4"] += fields["fx"] == 4
        features["fy +4"] += fields["fy"] == 4
        features["fx -4"] += fields["fx"] == -4
        features["fy -4"] += fields["fy"] == -4
        features["fx nonzero"] += fields["fx"] != 0
        features["fy nonzero"] += fields["fy"] != 0
        features["bx -8"] += fields["bx"] == -8
        features["bx +7"] += fields["bx"] == 7
        features["by -2"] += fields["by"] == -2
        features["by +2"] += fields["by"] == 2
        features["zero denominator inside the range"] += fields["inner_zero"]
    print(f"{len(blocks)} blocks:")
    for label in sorted(counts):
        print(f"  {label:36s} {counts[label]}")
    print("reached:")
    for name, value in features.items():
        print(f"  {name:36s} {value}")


def check_reference():
    """Check the reference function on hand-worked blocks."""
    failures = 0
    costs = [1000] * 80
    costs[cost_index(2, 1)] = 100
    costs[cost_index(1, 1)] = 400
    costs[cost_index(3, 1)] = 200
    costs[cost_index(2, 0)] = 300
    costs[cost_index(2, 2)] = 300
    word, fields = raw_flow(costs)
    # Work it by hand: den 400 + 200 - 200 = 400 gives fx 800 / 400 = 2, equal upper and lower costs give fy 0
    expected = dict(bx=2, by=1, fx=2, fy=0, best=100, second=200, confidence=128)
    for key, value in expected.items():
        if fields[key] != value:
            print(f"reference check: {key} is {fields[key]}, worked value {value}")
            failures += 1
    if word != ((18 & 0x7F) | ((8 & 0x3F) << 7) | (128 << 13)):
        print(f"reference check: word {word:06x}")
        failures += 1
    costs = [5] * 80
    costs[cost_index(-3, -1)] = 0
    costs[cost_index(-4, -1)] = 1
    costs[cost_index(-2, -1)] = 5
    word, fields = raw_flow(costs)
    if (fields["fx"], fields["fy"], fields["confidence"]) != (-2, 0, 255):
        print(f"reference check: negative refinement gave {fields}")
        failures += 1
    return failures


def build(lanes, out):
    folder = out / f"obj_{lanes}"
    if folder.exists():
        shutil.rmtree(folder)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O2", "--assert",
               f"-GSAD_LANES={lanes}", "--top-module", "zfb_tile_flow_estimator_tb",
               "--Mdir", str(folder), "-o", "bench", str(BENCH)] + [str(source) for source in SOURCES]
    print(f"building SAD_LANES {lanes}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    (out / f"build_{lanes}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return folder / "bench"


def run(binary, cases, blocks, extra, log):
    command = [str(binary), f"+costs={cases / 'costs.hex'}", f"+expected={cases / extra.get('expected', 'expected.hex')}",
               f"+gaps={cases / 'gaps.hex'}", f"+blocks={blocks}"] + extra.get("plusargs", [])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "time-out\n"
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    summary = next((line for line in lines if line.startswith("words ")), "no summary")
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text \
        and "Assertion failed" not in text and "%Error" not in text
    return passed, summary, text


def main():
    parser = argparse.ArgumentParser(description="Run the flow estimator unit bench at every SAD_LANES option")
    parser.add_argument("--out", default=str(ROOT / "build" / "flow_estimator"))
    parser.add_argument("--lanes", type=int, nargs="*", default=list(LANE_OPTIONS))
    parser.add_argument("--scene", nargs="*", default=[],
                        help="costs.txt files written by model/make_cases.py --tiles, added to the blocks")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    cases = out / "cases"
    rng = random.Random(SEED)
    misses = []

    failures = check_reference()
    print(f"reference function: {'ok' if failures == 0 else f'{failures} failures'} on worked blocks")
    if failures:
        misses.append("reference worked blocks")

    blocks = make_blocks(rng)
    for path in arguments.scene:
        scene_blocks, differences = read_scene(path)
        blocks += scene_blocks
        if differences:
            misses.append(f"scene {path}: {differences} blocks differ from the model")
    words = write_cases(cases, blocks, rng)
    summarize(blocks)

    # Flip one bit of one expected word for the control run
    flipped = (cases / "expected.hex").read_text().splitlines()
    flipped[1 + 7] = f"{words[7] ^ (1 << 13):06x}"
    (cases / "expected_flipped.hex").write_text("\n".join(flipped) + "\n")

    for lanes in arguments.lanes:
        binary = build(lanes, out)
        if binary is None:
            misses.append(f"SAD_LANES {lanes}: build failed")
            continue
        passed, summary, _ = run(binary, cases, len(blocks), {}, out / f"run_{lanes}.log")
        print(f"SAD_LANES {lanes}: {'pass' if passed else 'FAIL'}: {summary}", flush=True)
        if not passed:
            misses.append(f"SAD_LANES {lanes}")
            continue

        # Show that each check fails on a bad input
        controls = [
            ("flipped expected bit", {"expected": "expected_flipped.hex"}, r"mismatches 1,"),
            ("latency limit below the design's", {"plusargs": ["+latency_limit=20"]}, r"late [1-9]"),
            ("dropped last pass", {"plusargs": ["+drop=11"]}, rf"words {len(blocks) - 1} of"),
            ("passes 20 cycles apart", {"plusargs": ["+pass_period=20"]}, r"Assertion failed"),
        ]
        for name, extra, pattern in controls:
            passed, summary, text = run(binary, cases, len(blocks), extra,
                                        out / f"control_{lanes}_{name.replace(' ', '_')}.log")
            caught = not passed and re.search(pattern, text) is not None
            print(f"SAD_LANES {lanes} control, {name}: {'caught' if caught else 'NOT CAUGHT'}: {summary}",
                  flush=True)
            if not caught:
                misses.append(f"SAD_LANES {lanes} control {name}")

    if misses:
        print("FAIL: " + ", ".join(misses))
        return 1
    print("PASS: every SAD_LANES option matched the reference and every control was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
