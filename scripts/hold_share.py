#!/usr/bin/env python3
# Hold cell share of cell area
import argparse
import pathlib
import re
import sys

from utilization import lef_files, read_def, read_lef

LIMIT = 0.10
FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap)_")
HOLD_NAME = re.compile(r"^hold\d+$")


def read_hold_lists(paths):
    names = set()
    for path in paths:
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                names.add(fields[0])
    return names


def main():
    parser = argparse.ArgumentParser(description="Area of hold cells over standard-cell area")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--hold-list", action="append", default=[],
                        help="cells that a hold repair added, one a line (repeatable)")
    args = parser.parse_args()

    def_path = pathlib.Path(args.def_file)
    lists = [pathlib.Path(name) for name in args.hold_list]
    for path in [def_path] + lists:
        if not path.is_file():
            print(f"FAILED: {path} is missing")
            return 1
    print(f"Reading {def_path} and {len(lists)} hold lists")
    masters = read_lef(lef_files())
    _, _, components = read_def(def_path)
    listed = read_hold_lists(lists)
    if not components:
        print("FAILED: the DEF has no components")
        return 1

    # Add up the cells
    # Hold cells are those in the lists of every hold repair, across all
    # modes at once, and those that a repair named hold<N> itself.
    cell_area = 0.0
    hold_area = 0.0
    hold_cells = 0
    by_master = {}
    for name, master in components:
        size = masters.get(master, {}).get("size")
        if size is None or masters[master]["class"] != "CORE" or FILL_PATTERN.match(master):
            continue
        area = size[0] * size[1]
        cell_area += area
        if name in listed or HOLD_NAME.match(name):
            hold_area += area
            hold_cells += 1
            by_master[master] = by_master.get(master, 0) + 1
    if cell_area == 0:
        print("FAILED: no standard cells found")
        return 1

    share = hold_area / cell_area
    for master, count in sorted(by_master.items(), key=lambda item: -item[1]):
        print(f"  {master:24s} {count:6d}")
    print(f"Hold cells {hold_cells} with {hold_area:.0f} um2 of {cell_area:.0f} um2 of standard cells")
    print(f"Hold share {100 * share:.2f}% against a limit of {100 * LIMIT:.0f}%")
    print(f"FIGURE hold_share_pct {100 * share:.2f}")
    if share > LIMIT:
        print("FAILED: hold cells take more than their share")
        return 1
    print("PASSED: hold cells are within their share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
