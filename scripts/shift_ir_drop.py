#!/usr/bin/env python3
# Shift mode static IR drop
import argparse
import csv
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

import scan_shift_sim

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "shift_ir_drop.tcl"
SUPPLY_V = 1.2
ACTIVITY_SCALE = 1.25
LIMIT_MV = 24.0
MIN_ANNOTATED = 0.9
RAILS = {"VDD": SUPPLY_V, "VSS": 0.0}


def finish(passed, message):
    print(f"shift_ir: {message}")
    print("SHIFT IR DROP PASS" if passed else "SHIFT IR DROP FAIL", flush=True)
    sys.exit(0 if passed else 1)


def worst_drop(path, nominal):
    worst = None
    with open(path) as table:
        for row in csv.DictReader(table):
            drop = abs(float(row["Voltage"]) - nominal)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static IR drop in shift at 1.25 times the simulated shift activity.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the same layout")
    parser.add_argument("--chains", required=True, help="chain list of the same layout")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shift-cycles", type=int, default=400, help="shift cycles of recorded activity")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.time()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for path in (args.def_file, args.netlist, args.chains):
        if not Path(path).is_file():
            finish(False, f"missing input {path}")
    template = os.environ.get("POWER_TOOL")
    if not template:
        finish(False, "no command in POWER_TOOL; run the check through make (tools/netlist.mk)")
    print(f"shift_ir: layout {args.def_file}")

    # Record the shift activity
    vcd = build / "shift.vcd"
    vcd.unlink(missing_ok=True)
    print(f"shift_ir: simulating {args.shift_cycles} shift cycles on {args.netlist}")
    command = [sys.executable, str(Path(scan_shift_sim.__file__)), "--netlist", args.netlist, "--chains", args.chains,
               "--build", str(build / "scan"), "--seed", str(args.seed), "--activity", str(vcd),
               "--activity-cycles", str(args.shift_cycles)]
    if subprocess.run(command).returncode != 0 or not vcd.is_file():
        finish(False, "the shift simulation failed, so there is no activity")

    # Solve both rails
    for rail in RAILS:
        (build / f"{rail}.voltage.csv").unlink(missing_ok=True)
    environment = dict(os.environ, IR_DEF=str(Path(args.def_file).resolve()), IR_VCD=str(vcd),
                       IR_SCOPE="scan_shift_tb/dut", IR_OUT=str(build))
    log = build / "power_grid.log"
    print(f"shift_ir: solving VDD and VSS, log in {log}")
    with open(log, "w") as output:
        process = subprocess.Popen(shlex.split(template.format(script=shlex.quote(str(TCL)))), env=environment,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=build)
        for line in process.stdout:
            output.write(line)
            if line.startswith("shift_ir:"):
                print(line, end="", flush=True)
        process.wait()
    if process.returncode != 0:
        finish(False, f"the power grid analysis failed with status {process.returncode}, log in {log}")

    # Check that the activity reached the layout's pins
    counts = {}
    for line in (build / "annotation.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    annotated = counts.get("vcd", 0)
    pins = annotated + counts.get("unannotated", 0)
    print(f"shift_ir: activity on {annotated} of {pins} pins")
    if pins == 0 or annotated < MIN_ANNOTATED * pins:
        finish(False, f"the activity covers less than {MIN_ANNOTATED:.0%} of the pins")

    # Report the power that feeds the rails
    totals = {}
    for line in (build / "power.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("Pad", "Total"):
            totals[fields[0]] = float(fields[4])
    if len(totals) == 2:
        print(f"shift_ir: power at the simulated activity {(totals['Total'] - totals['Pad']) * 1e3:.2f} mW"
              f" without the pads")

    # Scale the drop and compare
    # The grid is linear, so the drop at 1.25 times the current is 1.25 times
    # the drop that was solved.
    passed = True
    print(f"shift_ir: {'rail':4} {'drop mV':>8} {'x1.25 mV':>9} {'limit mV':>9}  worst at")
    for rail, nominal in RAILS.items():
        voltages = build / f"{rail}.voltage.csv"
        if not voltages.is_file():
            finish(False, f"no voltages for {rail}")
        drop, instance, x, y = worst_drop(voltages, nominal)
        scaled_mv = drop * ACTIVITY_SCALE * 1e3
        passed = passed and scaled_mv <= LIMIT_MV
        print(f"shift_ir: {rail:4} {drop * 1e3:8.2f} {scaled_mv:9.2f} {LIMIT_MV:9.1f}  {instance} ({x:.0f}, {y:.0f}) um")

    # Check that every supply pad feeds its rail
    for rail in RAILS:
        for line in (build / f"{rail}.sources.txt").read_text().splitlines():
            if line.endswith(",unfed"):
                print(f"shift_ir: {line.split(',')[0]} reaches no strap of the {rail} grid")
                passed = False
    finish(passed, f"{time.time() - start:.0f} s on {args.def_file}")


if __name__ == "__main__":
    main()
