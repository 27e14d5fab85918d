#!/usr/bin/env python3
# SRAM bus dead time judge
import argparse
import pathlib
import sys

LIMIT_NS = 0.5
CORNERS = ("slow", "fast")
SCALARS = {
    "corner": str, "gap_cycles": int, "layout": str,
    "sram_turn_off_max": float, "sram_clock_to_low_z_min": float, "sram_clk_period": float,
    "sram_oe_n_rise_latest": float, "sram_release": float, "first_driver_on": float,
    "last_driver_off_after_clock": float, "read_to_write": float, "write_to_read": float,
}


class Unparsed(Exception):
    pass


def read_result(path):
    """Figures of one corner as scripts/dead_time.tcl writes them."""
    figures = {"drivers": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] == "driver" and len(fields) == 4:
                figures["drivers"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "sram_clk_rise" and len(fields) == 3:
                figures["sram_clk_rise"] = (float(fields[1]), float(fields[2]))
            elif fields[0] in SCALARS and len(fields) == 2 and fields[0] not in figures:
                figures[fields[0]] = SCALARS[fields[0]](fields[1])
            else:
                raise ValueError
        except ValueError:
            raise Unparsed(f"{path}:{number}: unparsed line: {line}")
    missing = [name for name in [*SCALARS, "sram_clk_rise"] if name not in figures]
    if missing:
        raise Unparsed(f"{path}: no {', '.join(missing)}")
    if len(figures["drivers"]) != 16:
        raise Unparsed(f"{path}: {len(figures['drivers'])} sram_dq drivers, not 16")
    return figures


def recompute(figures):
    """Dead times from the arrivals, which must agree with the written ones."""
    release = max(figures["sram_clk_rise"][1], figures["sram_oe_n_rise_latest"]) + figures["sram_turn_off_max"]
    first_on = min(on for on, _ in figures["drivers"].values())
    last_off = max(off for _, off in figures["drivers"].values()) - figures["sram_clk_rise"][0]
    read_to_write = figures["gap_cycles"] * figures["sram_clk_period"] + first_on - release
    write_to_read = figures["sram_clk_period"] - last_off + figures["sram_clock_to_low_z_min"]
    return read_to_write, write_to_read


def main():
    parser = argparse.ArgumentParser(description="Judge the SRAM bus dead time at the slow and fast corners")
    parser.add_argument("results", nargs="+", type=pathlib.Path, help="dead_time_CORNER.txt of each corner")
    parser.add_argument("--gap-cycles", type=int, help="gap cycles that the results must have been timed with")
    args = parser.parse_args()

    # Read every corner
    corners = {}
    try:
        for path in args.results:
            if not path.is_file():
                print(f"dead_time: no result file {path}")
                return 1
            figures = read_result(path)
            if figures["corner"] in corners:
                print(f"dead_time: corner {figures['corner']} given twice")
                return 1
            corners[figures["corner"]] = figures
    except Unparsed as error:
        print(f"dead_time: {error}")
        return 1
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        print(f"dead_time: no result for the {' and '.join(missing)} corner")
        return 1

    # Hold both corners to one layout and one bus cycle
    gaps = {figures["gap_cycles"] for figures in corners.values()}
    layouts = {figures["layout"] for figures in corners.values()}
    if len(gaps) != 1 or len(layouts) != 1:
        print(f"dead_time: corners timed with different gap cycles {sorted(gaps)} or layouts {sorted(layouts)}")
        return 1
    gap = gaps.pop()
    if args.gap_cycles is not None and gap != args.gap_cycles:
        print(f"dead_time: results have {gap} gap cycles, expected {args.gap_cycles}")
        return 1
    print(f"dead_time: {layouts.pop()}, {gap} gap cycle{'s' if gap != 1 else ''} between turnaround and write")

    # Judge each corner
    failed = False
    print(f"{'corner':8s} {'read to write':>14s} {'write to read':>14s}")
    for corner in CORNERS:
        figures = corners[corner]
        read_to_write, write_to_read = recompute(figures)
        if abs(read_to_write - figures["read_to_write"]) > 0.002 or abs(write_to_read - figures["write_to_read"]) > 0.002:
            print(f"dead_time: {corner} figures disagree with their arrivals "
                  f"({read_to_write:.3f} and {write_to_read:.3f} ns)")
            return 1
        read_to_write, write_to_read = figures["read_to_write"], figures["write_to_read"]
        notes = []
        if read_to_write < LIMIT_NS:
            notes.append("read to write overlaps" if read_to_write < 0 else "read to write short")
        if write_to_read < LIMIT_NS:
            notes.append("write to read overlaps" if write_to_read < 0 else "write to read short")
        failed |= bool(notes)
        print(f"{corner:8s} {read_to_write:11.3f} ns {write_to_read:11.3f} ns {', '.join(notes)}")

    print(f"dead_time: {'FAIL' if failed else 'PASS'} against {LIMIT_NS} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
