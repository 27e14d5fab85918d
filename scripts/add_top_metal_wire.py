#!/usr/bin/env python3
# TopMetal1 wire on a signal net, in a copy of a routed DEF
import argparse
import re
import sys

LAYER = "TopMetal1"


def main():
    parser = argparse.ArgumentParser(description="Copy a routed DEF and add one TopMetal1 wire to a signal net.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--length", type=float, default=20.0, help="wire length in um")
    arguments = parser.parse_args()

    units = None
    section = None
    statement = []
    added = None
    with open(arguments.def_file) as source, open(arguments.out, "w") as copy:
        for line in source:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            if fields[:1] == ["NETS"]:
                section = "NETS"
            elif fields[:2] == ["END", "NETS"]:
                section = None
            elif section == "NETS" and added is None:
                statement.append(line)
                if not fields or fields[-1] != ";":
                    continue
                text = "".join(statement)
                statement = []
                start = re.search(r"\+ ROUTED \S+ \( (-?\d+) (-?\d+)", text)
                signal = "+ USE SIGNAL" in text
                if start and signal and units:
                    # Run the wire up from the net's first routed point
                    x, y = int(start.group(1)), int(start.group(2))
                    end = y + round(arguments.length * units)
                    net = text.split()[1]
                    text = text.rstrip()[:-1].rstrip() + f"\n      NEW {LAYER} ( {x} {y} ) ( {x} {end} ) ;\n"
                    added = (net, x / units, y / units, end / units)
                copy.write(text)
                continue
            copy.write(line)

    if added is None:
        print(f"add_top_metal_wire: no routed signal net in {arguments.def_file}")
        return 1
    net, x, y, end = added
    print(f"add_top_metal_wire: net {net} gets a {LAYER} wire from ({x:.3f} {y:.3f}) to ({x:.3f} {end:.3f}) "
          f"in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
