# Antenna test layouts
# Run in KLayout: klayout -b -r tests/cases/antenna/make_gds.py -rd out=FILE -rd plate=UM
# One transistor gate (1.0 x 0.13 um) whose poly reaches a contact under a
# square Metal1 plate of the given side and no diode. A 50 um plate gives a
# Metal1 to gate area ratio of about 19,000 (the limit is 200), a 2 um plate
# about 30.
import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    """Add a box in um."""
    cell.shapes(layout.layer(*layer)).insert(pya.DBox(x1, y1, x2, y2))


out = globals().get("out")
plate = float(globals().get("plate", "50"))
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")

# draw the gate and its poly lead
box(top, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
box(top, layout, GATPOLY, 0.435, -0.5, 0.565, 1.5)
box(top, layout, GATPOLY, 0.32, 1.5, 0.68, 1.86)

# contact the poly and hang the plate on it
box(top, layout, CONT, 0.41, 1.59, 0.59, 1.77)
box(top, layout, METAL1, 0.5 - plate / 2, 1.68 - plate / 2, 0.5 + plate / 2, 1.68 + plate / 2)

layout.write(out)
print(f"antenna case: {out}, Metal1 plate {plate} um")
