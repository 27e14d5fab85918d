#!/usr/bin/env python3
# MBIST simulation on a netlist
import argparse
import re
import sys
import time
from pathlib import Path

from scan_shift_sim import Netlist, kit_models, simulate

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "mbist_netlist" / "mbist_netlist_tb.sv"
RESULT = "mbist: result as expected"

# MBIST numbering of the macros
MACRO_INDEX = {
    "u_post_mem0": 0, "u_post_mem1": 1, "u_post_mem2": 2, "u_post_mem3": 3,
    "u_vc_fifo_mem0": 4, "u_vc_fifo_mem1": 5, "u_vc_fifo_mem2": 6, "u_vc_fifo_mem3": 7,
    "u_chk_mem0": 8, "u_chk_mem1": 9, "u_chk_mem2": 10,
    "u_llr_mem0": 11, "u_llr_mem1": 12,
    "u_dec_mem": 13,
}


def finish(passed, message):
    print(f"mbist: {message}")
    print("MBIST NETLIST PASS" if passed else "MBIST NETLIST FAIL")
    sys.exit(0 if passed else 1)


def faulty_model(cell, models, build):
    source = next((path for path in models if path.name == f"{cell}.v"), None)
    if source is None:
        raise ValueError(f"no model for {cell}")
    text = source.read_text()
    faulty = f"{cell}_faulty"
    text = re.sub(rf"\bmodule\s+{cell}\b", f"module {faulty}", text, count=1)

    # Hold bit 0 of every read port at 1 in the functional model
    for port in ("A_DOUT", "B_DOUT"):
        width = re.search(rf"output\s*\[(\d+):0\]\s*{port}\s*;", text)
        if width is None:
            continue
        text = text.replace(f".{port}({port})", f".{port}(faulty_{port.lower()})", 1)
        text = text.replace("`ifdef FUNCTIONAL", f"wire [{width.group(1)}:0] faulty_{port.lower()};\n"
                            f"assign {port} = faulty_{port.lower()} | 1'b1;\n`ifdef FUNCTIONAL", 1)
    path = Path(build) / f"{faulty}.v"
    path.write_text(text)
    return faulty, path


def main():
    parser = argparse.ArgumentParser(description="Run MBIST over SPI on a gate netlist with the kit's SRAM models.")
    parser.add_argument("--netlist", required=True, help="gate netlist")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout-us", type=int, default=1000, help="simulated time allowed for MBIST")
    parser.add_argument("--corrupt", metavar="MACRO", choices=sorted(MACRO_INDEX, key=MACRO_INDEX.get),
                        help="give this macro a stuck read bit in a scratch copy and expect its fail bit")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.time()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if not Path(args.netlist).is_file():
        finish(False, f"missing netlist {args.netlist}")
    print(f"mbist: {args.netlist}")

    # Find the macros
    netlist = Netlist(Path(args.netlist).read_text())
    macros = {}
    for name in netlist.find(r".*\.u_\w+_mem\d?\..*"):
        if netlist.cell(name).startswith("RM_IHPSG13_"):
            macros[re.search(r"\.(u_\w+_mem\d?)\.", name).group(1)] = name
    print(f"mbist: {len(macros)} macros: {' '.join(sorted(macros, key=MACRO_INDEX.get))}")
    unknown = sorted(set(macros) - set(MACRO_INDEX))
    if unknown:
        finish(False, f"macros outside the MBIST numbering: {' '.join(unknown)}")

    # Corrupt one macro in a scratch copy
    models = kit_models()
    netlist_file = Path(args.netlist)
    expected = 0
    if args.corrupt:
        if args.corrupt not in macros:
            finish(False, f"the netlist has no macro {args.corrupt}")
        faulty, model = faulty_model(netlist.cell(macros[args.corrupt]), models, build)
        netlist.retype(macros[args.corrupt], faulty)
        netlist_file = build / "scratch_netlist.v"
        netlist_file.write_text(netlist.text)
        models.append(model)
        expected = 1 << MACRO_INDEX[args.corrupt]
        print(f"mbist: scratch copy with a stuck read bit in {args.corrupt}, expecting MBIST_FAIL 0x{expected:04x}")

    # Run the test
    plusargs = [f"+expect_fail={expected:04x}", f"+timeout_us={args.timeout_us}"]
    status, log = simulate("NETLIST_SIM", models + [netlist_file, BENCH], "mbist_netlist_tb", args.seed,
                           plusargs, build, "mbist", prefixes=("mbist:",))
    elapsed = time.time() - start
    if status is None:
        finish(False, log)
    if status != 0 or RESULT not in Path(log).read_text():
        finish(False, f"failed with status {status} after {elapsed:.0f} s, log in {log}")
    finish(True, f"{elapsed:.0f} s")


if __name__ == "__main__":
    main()
