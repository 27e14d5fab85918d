#!/usr/bin/env python3
# Core utilization
import argparse
import os
import pathlib
import re
import sys

TARGET = 0.56
TOLERANCE = 0.01
FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap)_")


def lef_files():
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    files = [platform / "lef" / "sg13g2_stdcell.lef"]
    files += sorted((kit / "sg13g2_sram" / "lef").glob("RM_IHPSG13_*.lef"))
    return files


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in path.read_text(errors="replace").splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"] or line.startswith("SITE "):
                name = fields[1]
                masters[name] = {"class": None, "size": None}
            elif name and fields[:1] == ["CLASS"] and masters[name]["class"] is None:
                masters[name]["class"] = fields[1]
            elif name and fields[:1] == ["SIZE"]:
                masters[name]["size"] = (float(fields[1]), float(fields[3]))
    return masters


def read_def(path):
    units = 1000.0
    rows = []
    components = []
    in_components = False
    with open(path, errors="replace") as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "ROW":
                x, y = float(fields[3]) / units, float(fields[4]) / units
                count = int(fields[7])
                step = float(fields[11]) / units
                rows.append((fields[2], x, y, x + count * step))
            elif fields[0] == "COMPONENTS":
                in_components = True
            elif fields[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and fields[0] == "-":
                components.append((fields[1], fields[2]))
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description="Cells and macros over the core area")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    args = parser.parse_args()

    def_path = pathlib.Path(args.def_file)
    if not def_path.is_file():
        print(f"FAILED: no DEF at {def_path}")
        return 1
    print(f"Reading {def_path}")
    masters = read_lef(lef_files())
    units, rows, components = read_def(def_path)
    if not rows or not components:
        print("FAILED: the DEF has no rows or no components")
        return 1

    # Add up the core from the rows' outline
    # The rows are cut around the macros, so their bounding box is the core.
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[3] for row in rows)
    top = max(row[2] + masters[row[0]]["size"][1] for row in rows)
    core_area = (right - left) * (top - bottom)

    # Add up cells and macros
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    unknown = set()
    for name, master in components:
        if master not in masters or masters[master]["size"] is None:
            if not master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
                unknown.add(master)
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macro_area += width * height
        elif not FILL_PATTERN.match(master):
            cell_area += width * height
            cells += 1
    if unknown:
        print(f"FAILED: no LEF size for {' '.join(sorted(unknown))}")
        return 1

    utilization = (cell_area + macro_area) / core_area
    print(f"Core {right - left:.1f} x {top - bottom:.1f} um = {core_area:.0f} um2")
    print(f"Cells {cells} with {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"Utilization {100 * utilization:.1f}% against a target of {100 * TARGET:.0f}% "
          f"+/- {100 * TOLERANCE:.0f} points")
    print(f"FIGURE utilization_pct {100 * utilization:.2f}")
    if abs(utilization - TARGET) > TOLERANCE:
        print("FAILED: utilization is off its target")
        return 1
    print("PASSED: utilization is on target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
