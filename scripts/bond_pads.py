#!/usr/bin/env python3
# Pinout and bond pad table
import argparse
import re
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIDES = ["west", "north", "east", "south"]

# Order along each side, as in the floorplan: west and east from south to
# north, north and south from west to east.
ALONG = {"west": 1, "east": 1, "north": 0, "south": 0}

# Transform of a cell point by each DEF orientation, before the shift
# that puts the placed outline's lower-left corner at the location
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def place_box(box, size, location, orient):
    """Outline of a cell-local box in die coordinates."""
    if orient not in ORIENT:
        raise DefError(f"unknown orientation {orient}")
    turn = ORIENT[orient]
    outline = [turn(x, y) for x in (0, size[0]) for y in (0, size[1])]
    shift_x = location[0] - min(x for x, _ in outline)
    shift_y = location[1] - min(y for _, y in outline)
    corners = [turn(x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [x + shift_x for x, _ in corners]
    ys = [y + shift_y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef_size(path, macro):
    text = path.read_text()
    match = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise DefError(f"{path}: no SIZE for macro {macro}")
    return float(match.group(1)), float(match.group(2))


def statements(lines):
    """Join the lines of a DEF section into statements that end in ';'."""
    pending = []
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        pending.append(line)
        if line.endswith(";"):
            yield " ".join(pending)
            pending = []
    if pending:
        raise DefError(f"statement without ';': {' '.join(pending)[:80]}")


def read_def(path, pad_pattern, bond_pattern):
    die = None
    units = None
    sections = {"COMPONENTS": [], "PINS": []}
    current = None
    with open(path) as handle:
        for line in handle:
            head = line.lstrip()
            if current:
                if head.startswith("END " + current):
                    current = None
                elif current == "PINS" or re.search(pad_pattern + "|" + bond_pattern, line) or not head.startswith("-"):
                    sections[current].append(line)
                continue
            if head.startswith("UNITS DISTANCE MICRONS"):
                units = float(head.split()[3])
            elif head.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", head)]
                die = numbers[:4]
            elif head.split(" ")[0] in sections:
                current = head.split(" ")[0]
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    die = [value / units for value in die]

    # Collect pad cells and bond pads
    pads = {}
    bonds = {}
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        location = (int(match.group(3)) / units, int(match.group(4)) / units)
        entry = {"name": name, "master": master, "location": location, "orient": match.group(5)}
        if re.fullmatch(bond_pattern, master):
            bonds[name] = entry
        elif re.fullmatch(pad_pattern, master):
            pads[name] = entry

    # Collect pin ports
    pins = []
    for statement in statements(sections["PINS"]):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise DefError(f"unparsed pin: {statement[:80]}")
        name, net = match.group(1), match.group(2)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        ports = []
        for port in re.split(r"\+\s+PORT\b", statement):
            layer = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            spot = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layer or not spot:
                continue
            x1, y1, x2, y2 = (int(value) for value in layer.groups())
            centre = ORIENT[spot.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
            ports.append(((int(spot.group(1)) + centre[0]) / units, (int(spot.group(2)) + centre[1]) / units))
        if not ports:
            raise DefError(f"pin {name} has no placed port")
        pins.append({"name": name, "net": net, "ports": ports,
                     "direction": direction.group(1).lower() if direction else "",
                     "use": use.group(1).lower() if use else "signal"})
    return die, pads, bonds, pins


def side_of(centre, die):
    distances = {
        "west": centre[0] - die[0],
        "east": die[2] - centre[0],
        "south": centre[1] - die[1],
        "north": die[3] - centre[1],
    }
    return min(distances, key=distances.get)


def instance_for(pin):
    return "u_pad_" + pin.replace("[", "_").replace("]", "")


def drive_of(master):
    match = re.search(r"(\d+)mA", master)
    return f"{match.group(1)} mA" if match else ""


def build_table(die, pads, bonds, pins, bond_size, opening):
    errors = []

    # Place each bond pad's outline and opening
    for bond in bonds.values():
        bond["outline"] = place_box((0, 0, bond_size[0], bond_size[1]), bond_size, bond["location"], bond["orient"])
        box = place_box((0, 0, opening, opening), bond_size, bond["location"], bond["orient"])
        bond["box"] = box
        bond["centre"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        bond["pins"] = []

    # Find the bond pad under every pin port
    for pin in pins:
        for port in pin["ports"]:
            hits = [bond for bond in bonds.values()
                    if bond["outline"][0] <= port[0] <= bond["outline"][2] and bond["outline"][1] <= port[1] <= bond["outline"][3]]
            if not hits:
                errors.append(f"pin {pin['name']} at ({port[0]:.3f}, {port[1]:.3f}) um lies on no bond pad")
                continue
            hits[0]["pins"].append(pin)

    # Pair each bond pad with its pin and its pad cell
    rows = []
    for name, bond in sorted(bonds.items()):
        if len(bond["pins"]) != 1:
            found = ", ".join(pin["name"] for pin in bond["pins"]) or "none"
            errors.append(f"bond pad {name} carries {len(bond['pins'])} pins ({found})")
            continue
        pin = bond["pins"][0]
        instance = name[len("IO_BOND_"):] if name.startswith("IO_BOND_") else ""
        pad = pads.get(instance)
        if pad is None:
            errors.append(f"bond pad {name} belongs to no pad cell")
            continue
        pad["bonded"] = True
        supply = pin["use"] in ("power", "ground")
        if supply and not instance.startswith(f"u_pad_{pin['net'].lower()}_"):
            errors.append(f"supply pin {pin['name']} lies on the bond pad of {instance}")
        if not supply and instance != instance_for(pin["name"]):
            errors.append(f"pin {pin['name']} lies on the bond pad of {instance}")
        rows.append({
            "side": side_of(bond["centre"], die),
            "centre": bond["centre"],
            "pin": pin["net"] if supply else pin["name"],
            "direction": "supply" if supply else pin["direction"],
            "master": pad["master"],
            "drive": "" if supply else drive_of(pad["master"]),
        })
    for name, pad in sorted(pads.items()):
        if not pad.get("bonded"):
            errors.append(f"pad cell {name} ({pad['master']}) has no bond pad")

    # Number the pads along each side
    ordered = []
    for side in SIDES:
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row["centre"][ALONG[side]])
        for index, row in enumerate(on_side, start=1):
            row["order"] = index
        ordered.extend(on_side)
    return ordered, errors


def side_summary(rows):
    lines = []
    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        if not on_side:
            continue
        positions = [row["centre"][ALONG[side]] for row in on_side]
        pitches = [after - before for before, after in zip(positions, positions[1:])]
        supplies = sum(1 for row in on_side if row["direction"] == "supply")
        pitch = f"{min(pitches):.0f} to {max(pitches):.0f} um" if pitches else "one pad"
        lines.append((side, len(on_side), len(on_side) - supplies, supplies, pitch))
    return lines


def supply_summary(rows):
    nets = {}
    for row in rows:
        if row["direction"] == "supply":
            nets.setdefault((row["pin"], row["master"]), []).append(f"{row['side']} {row['order']}")
    return [(net, master, places) for (net, master), places in sorted(nets.items())]


def write_rst(path, rows, die, opening, command, run, source):
    first_along = {"west": "south", "east": "south", "north": "west", "south": "west"}
    out = []
    out.append(f".. Generated by {command}")
    out.append(".. Do not edit it by hand. Run the command again after the pad ring changes.")
    out.append("")
    out.append(f"The tables below are generated by ``{command}`` from the layout "
               f"of run {run} (``{source}``). Coordinates are bond pad opening centres "
               f"in um, seen from above, from the lower-left corner of the die "
               f"(0, 0). The die is {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, "
               f"and every opening is a {opening:.0f} x {opening:.0f} um square on TopMetal2.")
    out.append("")
    out.append(".. list-table:: Pads on each side")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Side")
    out.append("     - Order runs from")
    out.append("     - Pads")
    out.append("     - Signal")
    out.append("     - Supply")
    out.append("     - Pitch")
    for side, total, signal, supply, pitch in side_summary(rows):
        out.append(f"   * - {side}")
        out.append(f"     - {first_along[side]}")
        out.append(f"     - {total}")
        out.append(f"     - {signal}")
        out.append(f"     - {supply}")
        out.append(f"     - {pitch}")
    out.append("")
    out.append(".. list-table:: Supply pads")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Net")
    out.append("     - Pad cell")
    out.append("     - Pads")
    out.append("     - Places (side and order)")
    for net, master, places in supply_summary(rows):
        out.append(f"   * - ``{net}``")
        out.append(f"     - ``{master}``")
        out.append(f"     - {len(places)}")
        out.append(f"     - {', '.join(places)}")
    out.append("")
    out.append(".. list-table:: Pinout and bond pads")
    out.append("   :header-rows: 1")
    out.append("   :widths: 8 6 16 10 22 8 10 10")
    out.append("")
    out.append("   * - Side")
    out.append("     - Order")
    out.append("     - Pin")
    out.append("     - Direction")
    out.append("     - Pad cell")
    out.append("     - Drive")
    out.append("     - x (um)")
    out.append("     - y (um)")
    for row in rows:
        out.append(f"   * - {row['side']}")
        out.append(f"     - {row['order']}")
        out.append(f"     - ``{row['pin']}``")
        out.append(f"     - {row['direction']}")
        out.append(f"     - ``{row['master']}``")
        out.append(f"     - {row['drive']}".rstrip())
        out.append(f"     - {row['centre'][0]:.1f}")
        out.append(f"     - {row['centre'][1]:.1f}")
    out.append("")
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Write the pinout and bond pad table from a layout DEF")
    parser.add_argument("--def", dest="def_file", default="build/layout/final_pads.def")
    parser.add_argument("--lef", default=str(ROOT / "flow" / "bondpad_70x77.lef"))
    parser.add_argument("--bond-master", default="bondpad_70x77")
    parser.add_argument("--pad-cells", default=r"sg13g2_IOPad\w+")
    parser.add_argument("--run", default="")
    parser.add_argument("--out", default="")
    args = parser.parse_args()

    # Read the bond pad's abstract
    def_path = Path(args.def_file)
    lef_path = Path(args.lef)
    shown = lef_path.relative_to(ROOT) if lef_path.is_absolute() and ROOT in lef_path.parents else lef_path
    print(f"bond_pads: reading {shown}")
    try:
        bond_size = read_lef_size(lef_path, args.bond_master)
    except (OSError, DefError) as error:
        print(f"bond_pads: {error}")
        print("BOND PADS FAIL")
        return 1

    # Take the opening as the square at the abstract's origin
    # The exit metal above it reaches the I/O cell.
    opening = bond_size[0]
    if bond_size[1] < opening:
        print(f"bond_pads: {args.bond_master} is {bond_size[0]} x {bond_size[1]} um, lower than its opening")
        print("BOND PADS FAIL")
        return 1

    # Read the layout
    print(f"bond_pads: reading {def_path}")
    try:
        die, pads, bonds, pins = read_def(def_path, args.pad_cells, re.escape(args.bond_master))
    except (OSError, DefError) as error:
        print(f"bond_pads: {error}")
        print("BOND PADS FAIL")
        return 1
    print(f"bond_pads: {len(pads)} pad cells, {len(bonds)} bond pads, {len(pins)} pins")

    # Match pins, bond pads and pad cells
    rows, errors = build_table(die, pads, bonds, pins, bond_size, opening)
    for error in errors:
        print(f"bond_pads: {error}")
    if errors or not rows:
        print("BOND PADS FAIL")
        return 1
    for side, total, signal, supply, pitch in side_summary(rows):
        print(f"bond_pads: {side:5s} {total} pads, {signal} signal, {supply} supply, pitch {pitch}")

    # Write the table
    if args.out and not args.run:
        print("bond_pads: --out needs --run, the run that made the layout")
        print("BOND PADS FAIL")
        return 1
    if args.out:
        command = "python3 scripts/bond_pads.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
        write_rst(Path(args.out), rows, die, opening, command, args.run, args.def_file)
        print(f"bond_pads: wrote {args.out}")
    print("BOND PADS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
