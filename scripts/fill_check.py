# Metal fill on the grid and apart
# Run in KLayout: klayout -b -r scripts/fill_check.py -rd gds=FILE
# Every Metal1 to Metal5 fill square (datatype 22) must stand on the kit's
# 5 nm grid and at least 0.42 um from every other fill square (MnFil.b).
# The sign-off decks check both, but take an hour or more on this die; this
# check takes a minute. It fails on a missing file or layer.
import sys
import time

import pya


def fail(message):
    """Stop with an error and a non-zero status.

    KLayout ends a script that calls sys.exit with a message with status 0
    and prints nothing, so the message goes to stderr and the status is 1.
    """
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


GRID_NM = 5
SPACE_NM = 420
LAYERS = (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))

start = time.time()
path = globals().get("gds")
if not path:
    fail("Error: give -rd gds=FILE")
layout = pya.Layout()
layout.read(path)
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"Error: database unit {layout.dbu} um, expected 0.001")
top = layout.top_cell()
failures = 0
for name, number in LAYERS:
    fill = pya.Region(top.shapes(layout.layer(number, 22)))
    if fill.is_empty():
        print(f"FAIL {name}: no fill")
        failures += 1
        continue
    off_grid = sum(1 for polygon in fill.each()
                   if any(point.x % GRID_NM or point.y % GRID_NM for point in polygon.each_point_hull()))
    fill.merged_semantics = False
    close = fill.space_check(SPACE_NM, False, pya.Metrics.Euclidian).size()
    verdict = "PASS" if off_grid == 0 and close == 0 else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} {name}: {fill.count()} fill squares, {off_grid} off the 5 nm grid, "
          f"{close} pairs closer than 0.42 um")
print(f"fill: {time.time() - start:.0f} s")
if failures:
    print("FILL CHECK FAIL")
    sys.exit(1)
print("FILL CHECK PASS")
