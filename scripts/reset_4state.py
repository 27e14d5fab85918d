#!/usr/bin/env python3
# Four-state reset simulation
import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

from scan_shift_sim import Netlist, kit_models, simulate

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset4" / "reset_4state_tb.sv"
RESULT = "reset: every control output known"


def rtl_files():
    os.environ.setdefault("PDK_ROOT", "/opt/pdk")
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]

    # Take the cell, pad and SRAM models from the testbench's list, without its options
    models = []
    for line in (ROOT / "tests" / "models.f").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("+", "-", "#", "//")):
            models.append(ROOT / os.path.expandvars(line))
    return models + files


def drop_reset(path, pattern, build):
    netlist = Netlist(Path(path).read_text())
    flops = [name for name in netlist.find(pattern) if "RESET_B" in netlist.pins(name)]
    if not flops:
        raise ValueError(f"no flop with a reset matches {pattern}")
    netlist.rewire([(name, "RESET_B", "1'b1") for name in flops])
    scratch = Path(build) / f"scratch_{Path(path).stem}.v"
    scratch.write_text(netlist.text)
    print(f"reset: scratch copy of {path} with the reset of {len(flops)} flops tied off, such as {flops[0]}")
    return scratch


def run(label, files, template, args, build):
    start = time.time()
    print(f"reset: {label}")
    status, log = simulate(template, files, "reset_4state_tb", args.seed, [f"+cycles={args.cycles}"],
                           build, re.sub(r"\W+", "_", label), prefixes=("reset:",))
    elapsed = time.time() - start
    if status is None:
        print(f"reset: {log}")
        return False
    passed = status == 0 and RESULT in Path(log).read_text()
    print(f"reset: {label}: {'PASS' if passed else 'FAIL'} in {elapsed:.0f} s, log in {log}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Release the chip reset from X and check the control outputs.")
    parser.add_argument("--rtl", action="store_true", help="run on the RTL")
    parser.add_argument("--netlist", action="append", default=[], help="run on this gate netlist (repeatable)")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=400, help="core cycles sampled after the release")
    parser.add_argument("--drop-reset", metavar="PATTERN",
                        help="tie off the reset of the flops that match in a scratch copy of each netlist (must fail)")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if not args.rtl and not args.netlist:
        print("reset: nothing to run")
        print("RESET 4-STATE FAIL")
        sys.exit(1)

    # Run each design
    results = []
    if args.rtl:
        results.append(run("RTL", rtl_files() + [BENCH], "RTL_SIM", args, build))
    for path in args.netlist:
        if not Path(path).is_file():
            print(f"reset: missing netlist {path}")
            results.append(False)
            continue
        netlist = path
        if args.drop_reset:
            try:
                netlist = drop_reset(path, args.drop_reset, build)
            except ValueError as error:
                print(f"reset: {error}")
                results.append(False)
                continue
        results.append(run(f"netlist {path}", kit_models() + [netlist, BENCH], "NETLIST_SIM", args, build))

    print(f"reset: {sum(results)} of {len(results)} designs pass")
    print("RESET 4-STATE PASS" if all(results) else "RESET 4-STATE FAIL")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
