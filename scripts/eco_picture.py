#!/usr/bin/env python3
"""Map of a functional ECO's cells on the die."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)


def read_def(path):
    text = Path(path).read_text()
    die = [int(value) for value in DIE.search(text).groups()]
    units = int(UNITS.search(text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {name: (master, int(x), int(y)) for name, master, x, y in COMPONENT.findall(body)}
    return die, units, cells


def macro_size(master):
    lef = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef" / f"{master}.lef"
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text()).groups()
    return float(width), float(height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--size", type=int, default=560)
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    # Read both layouts
    die, units, start = read_def(args.start)
    _, _, final = read_def(args.final)
    fill = re.compile(r"^FILLER_|^sg13g2_fill|^sg13g2_Filler")
    added = [cell for name, cell in final.items() if name not in start and not fill.match(name)]
    removed = [cell for name, cell in start.items() if name not in final and not fill.match(name)]
    macros = [cell for cell in final.values() if cell[0].startswith("RM_IHPSG13_")]
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed")
    if not added:
        sys.exit("eco_picture: no added cells found")

    # Draw the die, the macros and the changed cells
    scale = args.size / max(die[2] - die[0], die[3] - die[1])

    def point(x, y):
        return (x - die[0]) * scale, args.size - (y - die[1]) * scale

    commands = ["fill '#202020' rectangle 0,0 %d,%d" % (args.size, args.size)]
    commands.append("fill '#404040' stroke '#808080' rectangle %.1f,%.1f %.1f,%.1f" % (*point(die[0], die[3]), *point(die[2], die[1])))
    for master, x, y in macros:
        width, height = macro_size(master)
        x0, y0 = point(x, y)
        x1, y1 = point(x + width * units, y + height * units)
        commands.append("fill '#6a7f3a' stroke none rectangle %.1f,%.1f %.1f,%.1f" % (x0, y1, x1, y0))
    for colour, cells in (("'#3c8cff'", removed), ("'#ff4040'", added)):
        for _, x, y in cells:
            x0, y0 = point(x, y)
            commands.append("fill %s stroke none circle %.1f,%.1f %.1f,%.1f" % (colour, x0, y0, x0 + 2.5, y0))
    draw = Path(args.out).with_suffix(".mvg")
    draw.write_text("viewbox 0 0 %d %d\n" % (args.size, args.size) + "\n".join(commands) + "\n")
    subprocess.run(["magick", "-size", f"{args.size}x{args.size}", f"mvg:{draw}", "-colors", "64", args.out], check=True)
    draw.unlink()
    print(f"eco_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
