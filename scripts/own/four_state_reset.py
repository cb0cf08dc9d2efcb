#!/usr/bin/env python3
# Four-state reset simulation of the top

import argparse
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "four_state_reset"
HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


class CannotRun(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def run(command, log, timeout):
    say("running " + " ".join(str(part) for part in command[:3]) + (" ..." if len(command) > 3 else ""))
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s")
    log.write_text(done.stdout)
    return done.returncode, done.stdout


def kit_models(out):
    """Write the kit's cell models for every threshold flavour, with a 10 ps clock-to-output on flops and latches."""
    source = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    if "FLOW_HOME" not in os.environ or not source.is_dir():
        raise CannotRun(f"the kit's cell models are not at {source} (set FLOW_HOME)")
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for name in KIT_MODELS:
        path = source / name
        if not path.is_file():
            raise CannotRun(f"the kit's cell model {path} is missing")
        text = path.read_text()
        # Delay flop and latch outputs, or registers behind a buffered clock take the new value in the same step
        if "_SEQ_" in name:
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
        for flavour in ("R", "L", "SL"):
            target = folder / name.replace(".v", f"_{flavour}.v")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
    return written


def icarus_problems(text):
    """Icarus's errors and unsupported constructs, each once, with the number of places."""
    found = {}
    for line in text.splitlines():
        match = re.match(r"^(\S+?):(\d+): (error|sorry): (.*)$", line)
        # Skip the kit models' specify paths, which a zero-delay run never uses
        if match and match[3] == "sorry" and "/cells/" in match[1]:
            continue
        if match:
            key = (match[3], match[4].strip())
            place = f"{Path(match[1]).name}:{match[2]}"
            if place not in found.setdefault(key, []):
                found[key].append(place)
    return found


def simulate(label, sources, out, cycles, timeout, lines):
    folder = out / label
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "sim.vvp"
    image.unlink(missing_ok=True)
    say(f"{label}: compiling {len(sources)} files with Icarus")
    status, text = run(["iverilog", "-g2012", "-o", str(image), "-s", f"{NAME}_tb", *map(str, sources)],
                       folder / "compile.log", timeout)
    problems = icarus_problems(text)
    for (kind, message), places in sorted(problems.items()):
        more = f" and {len(places) - 3} more" if len(places) > 3 else ""
        lines.append(f"{label}: Icarus {kind}: {message} ({', '.join(places[:3])}{more})")
    if status != 0 or not image.exists():
        for line in lines:
            if line.startswith(f"{label}: Icarus"):
                print(line)
        raise CannotRun(f"{label}: Icarus cannot read the sources ({len(problems)} kinds of error); see {folder / 'compile.log'}")

    say(f"{label}: simulating {cycles} idle cycles after reset")
    status, text = run(["vvp", "-n", str(image), f"+cycles={cycles}"], folder / "sim.log", timeout)
    summary = None
    misses = []
    for line in text.splitlines():
        if line.startswith(f"{NAME}: "):
            print(f"{label}: {line}", flush=True)
        if re.match(rf"^{NAME}: checked \d+ control outputs", line):
            summary = line
        if line.startswith(f"{NAME}: miss: "):
            misses.append(f"{label}: {line[len(NAME) + 8:]}")
    if status != 0 or summary is None:
        raise CannotRun(f"{label}: the simulation ended without its summary (exit {status}); see {folder / 'sim.log'}")
    lines.append(f"{label}: {summary[len(NAME) + 2:]}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/four_state_reset")
    parser.add_argument("--netlist", nargs="*", default=[], help="the top's netlist, then each partition's")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="the folder of the RTL")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    report = args.out / "report.txt"
    lines = []
    misses = []
    bench = HERE / f"{NAME}_tb.sv"
    failures = []

    # Simulate the RTL with the local SRAM and clock-gate models
    rtl = sorted(glob.glob(str(Path(args.rtl) / "*.sv")))
    models = sorted(glob.glob(str(ROOT / "tb/models/*.v")))
    try:
        if not any(path.endswith("/zfb_top.sv") for path in rtl):
            raise CannotRun(f"{args.rtl}/zfb_top.sv is missing")
        misses += simulate("rtl", [bench, *rtl, *models], args.out, args.cycles, args.timeout, lines)
    except CannotRun as error:
        failures.append(str(error))

    # Simulate the netlists with the kit's cell models and the local SRAM models
    if args.netlist:
        try:
            for path in args.netlist:
                if not Path(path).is_file():
                    raise CannotRun(f"no netlist at {path}")
            srams = [path for path in models if Path(path).name.startswith("fakeram")]
            cells = kit_models(args.out)
            misses += simulate("netlist", [bench, *args.netlist, *srams, *cells], args.out, args.cycles, args.timeout, lines)
        except CannotRun as error:
            failures.append(str(error))

    for failure in failures:
        lines.append(f"cannot run: {failure}")
        say(f"cannot run: {failure}")
    verdict = "FAIL" if misses or failures else "PASS"
    report.write_text("\n".join(lines + [f"miss: {miss}" for miss in misses] + [f"{NAME}: {verdict}"]) + "\n")
    say(f"report in {report}")
    say(verdict)
    return 2 if failures else 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
