#!/usr/bin/env python3
# Floorplan and scan rules
import argparse
import fnmatch
import json
import pathlib
import re
import subprocess
import sys

FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap)_")

PROJECT = pathlib.Path(__file__).resolve().parent.parent
SETTINGS = PROJECT / "flow" / "settings.tcl"
UTILIZATION_TOLERANCE = 0.01
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

failures = []
checks = []


def check(condition, message):
    checks.append(message)
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")
    return condition


def read_settings():
    names = ["target_utilization", "macro_halo", "tech_lef", "cell_lefs",
             "pads_west", "pads_north", "pads_east", "pads_south",
             "macro_rows_west", "macro_rows_east", "macro_master_pattern",
             "scan_chain_count", "chain_balance", "group_share_limit",
             "sync_first_stage_patterns", "signal_layers", "clock_layers",
             "lowest_signal_layer", "highest_signal_layer"]
    script = f"source {SETTINGS}\n"
    script += "puts [list " + " ".join(f"{name} ${name}" for name in names) + "]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    words = split_tcl(result.stdout.strip())
    return dict(zip(words[0::2], words[1::2]))


def split_tcl(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(float(x) / units, float(y) / units, int(count))
            for x, y, count in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+)", text, re.M)]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for coordinates in re.findall(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      section):
            blockages.append(tuple(float(value) / units for value in coordinates))
    return rows, components, blockages


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if ORIENTATIONS.get(orient, "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer):
    return inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6 and \
        inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=str(PROJECT / "build/layout/detail_place.def"))
    parser.add_argument("--chains", default=str(PROJECT / "build/layout/chains.txt"))
    arguments = parser.parse_args()

    settings = read_settings()
    halo = float(settings["macro_halo"])
    sizes = read_lef_sizes([settings["tech_lef"]] + split_tcl(settings["cell_lefs"]))
    rows, components, blockages = read_def(arguments.def_file)
    print(f"Read {len(components)} components and {len(rows)} rows from {arguments.def_file}")

    # Take the core from the rows
    site_width = 0.48
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * site_width for row in rows), max(row[1] for row in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Check utilization
    macro_pattern = settings["macro_master_pattern"]
    macros = {name: component for name, component in components.items()
              if fnmatch.fnmatch(component[0], macro_pattern)}
    pads = {name: component for name, component in components.items() if name.startswith("u_pad_")}
    cell_area = 0.0
    cells = []
    for name, component in components.items():
        if name in macros or name in pads or component[0] not in sizes:
            continue
        # Fill cells stand in the free space and count as none of it
        if FILL_PATTERN.match(component[0]):
            continue
        box = box_of(component, sizes)
        if inside(box, core):
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
            cells.append((name, box))
    macro_area = sum((box_of(component, sizes)[2] - box_of(component, sizes)[0]) *
                     (box_of(component, sizes)[3] - box_of(component, sizes)[1]) for component in macros.values())
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["target_utilization"])
    print(f"Utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2)")
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilization {100 * utilization:.1f}% is not within {100 * UTILIZATION_TOLERANCE:.0f} points "
          f"of {100 * target:.0f}%")

    # Check macros, orientation and halos
    planned = [name for rows_of_column in ("macro_rows_west", "macro_rows_east")
               for row in split_tcl(settings[rows_of_column]) for name in split_tcl(row)]
    check(len(macros) == len(planned), f"{len(macros)} macros placed, {len(planned)} planned")
    boxes = {name: box_of(component, sizes) for name, component in macros.items()}
    center = (core[0] + core[2]) / 2
    for name, component in macros.items():
        box = boxes[name]
        orient = ORIENTATIONS.get(component[3], component[3])
        check(orient in ("R0", "MX"), f"{name} is turned to {orient}")
        check(inside(box, core), f"{name} leaves the core")
        for other, other_box in boxes.items():
            if other != name:
                grown = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
                check(not overlaps(grown, other_box), f"{name} is within {halo:.0f} um of {other}")
        keep_out = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                    min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        check(any(inside(keep_out, blockage) for blockage in blockages), f"{name} has no {halo:.0f} um keep-out")

        # Follow the pin edge's channel to the central band
        if orient == "R0":
            channel = (box[0], box[1] - 2 * halo, box[2], box[1])
        else:
            channel = (box[0], box[3], box[2], box[3] + 2 * halo)
        if box[0] < center:
            channel = (channel[0], channel[1], max(channel[2], center), channel[3])
        else:
            channel = (min(channel[0], center), channel[1], channel[2], channel[3])
        check(inside(channel, core) and not any(overlaps(channel, other_box)
                                                 for other, other_box in boxes.items() if other != name),
              f"the pin edge of {name} faces no open channel")
    crowded = [name for name, box in cells
               if any(overlaps(box, (macro[0] - halo + 1e-3, macro[1] - halo + 1e-3,
                                     macro[2] + halo - 1e-3, macro[3] + halo - 1e-3)) for macro in boxes.values())]
    check(not crowded, f"{len(crowded)} cells sit in macro halos, such as {crowded[:1]}")

    # Check pad sides and order
    for side, axis in (("west", 1), ("east", 1), ("north", 0), ("south", 0)):
        names = split_tcl(settings[f"pads_{side}"])
        positions = []
        for name in names:
            component = pads.get(f"u_pad_{name}")
            if not check(component is not None, f"pad u_pad_{name} is missing"):
                continue
            box = box_of(component, sizes)
            placed = {"west": box[2] <= core[0], "east": box[0] >= core[2],
                      "south": box[3] <= core[1], "north": box[1] >= core[3]}[side]
            check(placed, f"pad u_pad_{name} is not on the {side} side")
            positions.append((box[axis] + box[axis + 2]) / 2)
        check(positions == sorted(positions), f"the {side} pads are out of order")
        supplies = [position for name, position in zip(names, positions) if name in (f"vdd_{side}", f"vss_{side}")]
        middle = (core[axis] + core[axis + 2]) / 2
        pitch = (max(positions) - min(positions)) / max(len(positions) - 1, 1)
        check(len(supplies) == 2 and abs(sum(supplies) / 2 - middle) <= pitch,
              f"the {side} VDD and VSS pads are not at the middle of the side")

    # Check the scan chains
    chains, members = {}, {}
    for line in pathlib.Path(arguments.chains).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "chain":
            continue
        chain, _, group, name = fields[0], fields[1], int(fields[2]), " ".join(fields[3:])
        chains.setdefault(chain, []).append((group, name))
        members[group] = members.get(group, 0) + 1
    lengths = [len(flops) for flops in chains.values()]
    print(f"Chains: {lengths}")
    count = int(settings["scan_chain_count"])
    check(len(chains) == count, f"{len(chains)} chains instead of {count}")
    if lengths:
        check(max(lengths) - min(lengths) <= float(settings["chain_balance"]) * max(lengths),
              f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")
    total = sum(members.values())
    for group, size in sorted(members.items()):
        print(f"Group {group}: {size} flops ({100 * size / total:.1f}%)")
        check(size <= float(settings["group_share_limit"]) * total, f"group {group} holds over 30% of the flops")
    patterns = split_tcl(settings["sync_first_stage_patterns"])
    for chain, flops in chains.items():
        groups = [group for group, _ in flops]
        check(groups == sorted(groups, reverse=True), f"chain {chain} does not visit the groups in falling order")
        check(not any(fnmatch.fnmatchcase(flops[-1][1], pattern) for pattern in patterns),
              f"chain {chain} ends on a synchronizer's first stage")

    # Check the routing layers
    order = SIGNAL_LAYERS
    check(settings["lowest_signal_layer"] == order[0] and settings["highest_signal_layer"] == order[-1],
          "signals are not held to Metal1 to Metal5")
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check(low in order and high in order, f"{key} {settings[key]} leaves Metal1 to Metal5")

    summary = {"utilization_pct": round(100 * utilization, 2), "chains": lengths, "failures": len(failures)}
    print(json.dumps(summary))
    print(f"floorplan: {len(checks) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
