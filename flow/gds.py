# GDS merge, fill and seal ring
import os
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


def setting(name, default=None):
    value = globals().get(name) or os.environ.get(name.upper())
    if value is None and default is None:
        fail(f"Error: give -rd {name}=... or {name.upper()}")
    return value if value is not None else default


project_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
layout_dir = setting("layout_dir", os.path.join(project_dir, "build", "layout"))
def_file = setting("def_file", os.path.join(layout_dir, "final_pads.def"))
gds_file = setting("gds_file", os.path.join(layout_dir, "final.gds"))
platform_dir = setting("platform_dir", os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2"))
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")


def flow_setting(name):
    """Read one number from the flow's settings (a 'set NAME VALUE' line)."""
    with open(os.path.join(project_dir, "flow", "settings.tcl")) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "set" and words[1] == name:
                return float(words[2])
    fail(f"Error: flow/settings.tcl sets no {name}")


bondpad_exit = flow_setting("bondpad_exit")
started = time.time()


def report(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


# Views of the kit
macro_masters = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]
lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_io.lef"),
    os.path.join(project_dir, "flow", "bondpad_70x77.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", f"{master}.lef") for master in macro_masters]
cell_gds_files = [
    os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit_dir, "sg13g2_io", "gds", "sg13g2_io.gds"),
] + [os.path.join(kit_dir, "sg13g2_sram", "gds", f"{master}.gds") for master in macro_masters]

# Read the routed design
# The LEF files are given by full path, because the technology file
# would look for them beside the DEF and drop the vias without them.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
report(f"Read {def_file}: top cell {top.name}")

# Fill the cells from the kit's layouts
# Each library is read on its own and copied under the cell that the DEF
# made, so that cells of the same name in two libraries stay apart.
missing = {layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_ghost_cell()}

# Draw the bond pad from the kit's cell
# A plain TopMetal2 pad with its passivation opening. The flow platform's
# pad stacks Metal2 to TopMetal2 with vias under the opening, where the kit
# allows no TopVia2 (Pad.kR). The I/O cell's pad pin has every metal up to
# TopMetal2, so the pad joins it on TopMetal2 alone.
kit_library = pya.Library.library_by_name("SG13_dev")
if kit_library is None:
    fail("Error: the kit's SG13_dev library is not loaded; run KLayout with -n sg13g2 and KLAYOUT_PATH set")
bond_name = "bondpad_70x77"
bond_size = 70.0
centre = int(round(bond_size / 2 / layout.dbu))
exit_length = int(round(bondpad_exit / layout.dbu))
if bond_name in missing:
    declaration = kit_library.layout().pcell_declaration("bondpad")
    variant = layout.add_pcell_variant(kit_library, declaration.id(), {
        "shape": "square",
        "diameter": f"{bond_size}u",
        "stack": "nil",
        "topMetal": "TM2",
        "padType": "bondpad",
        "addFillerEx": "nil",
    })
    bond = layout.cell(bond_name)
    bond.ghost_cell = False
    bond.insert(pya.CellInstArray(variant, pya.Trans(pya.Point(centre, centre))))

    # Put floating plates under the pad on Metal2 to TopMetal1
    # They keep the global Metal2 density over the kit's 35%, which the
    # platform pad's stack had given (32.6% without them, run 011). They
    # stay 2 um inside the pad, clear of the I/O cell's pad pin, so that
    # no lower metal leaves the pad (Pad.fR) and no via joins them.
    plate_inset = int(round(2.0 / layout.dbu))
    plate = pya.Box(plate_inset, plate_inset, 2 * centre - plate_inset, 2 * centre - plate_inset)
    for number in (10, 30, 50, 67, 126):
        bond.shapes(layout.layer(number, 0)).insert(plate)

    # Draw the exit metal to the I/O cell
    # The bond pad's abstract (flow/bondpad_70x77.lef) is bondpad_exit
    # (flow/settings.tcl) taller than the opening, and its top edge meets
    # the I/O cell's pad pin. A TopMetal2 strip of the pin's width fills
    # that part, so that the metal leaving the opening runs that far (Pad.fR).
    bond.shapes(layout.layer(134, 0)).insert(pya.Box(0, 2 * centre, 2 * centre, 2 * centre + exit_length))
    missing.discard(bond_name)
    report(f"Bond pad {bond_name}: the kit's square {bond_size:.0f} um pad on TopMetal2, {layout.cell(variant).dbbox()},"
           f" exit strip {bondpad_exit:.1f} um")
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    for name in sorted(missing):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.copy_tree(source)
        missing.discard(name)
    report(f"Merged {os.path.basename(path)}")
if missing:
    fail(f"Error: no layout for {' '.join(sorted(missing))}")

die = top.dbbox()
report(f"Die {die.width():.1f} x {die.height():.1f} um")


# Fill in tiles
# Fill squares stand on one grid across all tiles, so that squares of
# neighbouring tiles keep their space. They keep clear of the drawn
# shapes of their layer and of every macro and pad, whose own layouts
# set their density. The layer numbers, sizes and spaces are the kit's
# fill rules (filler datatype 22).
def layer_index(number, datatype):
    return layout.layer(number, datatype)


def outlines(masters):
    region = pya.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(masters):
            region.insert(instance.bbox())
    return region


core_box = pya.Box(top.bbox())
block_region = outlines(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"))
seal_margin = int(float(setting("seal_margin", "75")) / layout.dbu)
fill_area = pya.Region(core_box.enlarged(-seal_margin, -seal_margin))
cell_region = outlines(("sg13g2_",)) - block_region

# Check that each bond pad's exit strip ends on an I/O cell's edge across
# its whole width, which holds only if the pad faces its cell as the bond
# pad's abstract assumes.
io_outlines = outlines(("sg13g2_IOPad",))
strip_local = pya.Box(0, 2 * centre, 2 * centre, 2 * centre + exit_length)
strips = 0
for instance in top.each_inst():
    if not instance.cell.name.startswith("bondpad"):
        continue
    strip = pya.Region(strip_local.transformed(instance.trans))
    reach = (strip.sized(1) & io_outlines).bbox()
    if reach.empty() or min(reach.width(), reach.height()) < 1 or max(reach.width(), reach.height()) < 2 * centre:
        fail(f"Error: the exit strip of the bond pad at {instance.dbbox().center()} does not meet an I/O cell")
    strips += 1
report(f"Exit strips of {strips} bond pads meet their I/O cells")

fill_rules = [
    # layer, number, width, height, step x, step y, offset y, keep-out, kept out of the cell rows
    ("Metal1", 8, 5.0, 2.0, 5.5, 3.78, 0.89, 0.42, False),
    ("Metal2", 10, 2.0, 5.0, 2.5, 5.5, 0.0, 0.42, False),
    ("Metal3", 30, 5.0, 2.0, 5.5, 2.5, 0.0, 0.42, False),
    ("Metal4", 50, 2.0, 5.0, 2.5, 5.5, 0.0, 0.42, False),
    ("Metal5", 67, 5.0, 2.0, 5.5, 2.5, 0.0, 0.42, False),
    ("TopMetal1", 126, 10.0, 5.0, 13.0, 8.0, 0.0, 4.9, False),
    ("TopMetal2", 134, 5.0, 10.0, 8.0, 13.0, 0.0, 4.9, False),
    ("Activ", 1, 4.5, 4.5, 5.0, 9.6, 0.0, 1.1, True),
    ("GatPoly", 5, 5.0, 2.46, 5.8, 9.6, 5.82, 1.1, True),
]
# Metal squares stand 0.5 um apart (the kit's least fill spacing is 0.42
# um), are long along the layer's routing direction (Metal1, 3 and 5 run in x,
# Metal2 and 4 in y) and are fitted to each gap between the wires: with the kit's own pattern (1.2 um
# apart, on one grid) the chip missed the global Metal1 and Metal2
# densities of 35% and the 25% of 800 um windows over the routed core on
# Metal2 to Metal5 (run 004). The steps in y of Metal1 to Metal5 are not
# used. Activ and GatPoly fill keep out of the cell rows, whose outlines
# hold all of their front-end layers and NWell. Outside them they share
# the ground in bands 9.6 um high: a row of 4.5 um Activ squares 0.5 um
# apart, then a row of GatPoly bars 1.3 um clear of it (the kit's 1.1 um
# and the corner allowance), which gives about 42% Activ and 22% GatPoly
# there. With 3.4 um squares in 8 um bands the chip's Activ density was
# 33.9% against the kit's 35% (run 007). GatPoly
# fill also keeps clear of the Activ fill, which it would otherwise cross
# as a gate.
# Macros and pads are kept out with the same margin, because their own
# shapes reach their outlines. The front-end keep-outs grow by 0.2 um, the
# metal ones by 0.01 um: a grown region keeps its right-angled corners,
# and the margin of 0.2 um had kept most gaps between the wires unfilled.
filler_datatype = 22
metal_fill_small = (2.0, 1.0)
# The kit's least spacing between fill squares (MnFil.b)
space_rule = int(0.42 / layout.dbu)
# The kit's manufacturing grid; the fitted squares are snapped to it
manufacturing_grid = int(round(0.005 / layout.dbu))
corner_allowance = 0.2
metal_allowance = 0.01
tile = int(float(setting("fill_tile", "200")) / layout.dbu)


def drawn_shapes(number, datatype):
    shapes = top.begin_shapes_rec(layer_index(number, datatype))
    shapes.unselect_cells("RM_IHPSG13*")
    shapes.unselect_cells("sg13g2_IOPad*")
    shapes.unselect_cells("bondpad*")
    return pya.Region(shapes)


def fill_metal(window, layer, sizes, space):
    """Fill one window of a metal layer with squares of each size in turn.

    Each pass fits a grid of squares to every free polygon of its own,
    snapped to the manufacturing grid, and
    the next pass fills what is left after the squares so far, grown by the
    fill spacing, are taken out. Squares that still stand closer than the
    spacing to another, as where two free polygons meet at a corner, are
    dropped. The squares go into the top cell as plain shapes.
    """
    placed = pya.Region()
    remaining = window
    for width, height in sizes:
        square = pya.Box(0, 0, int(width / layout.dbu), int(height / layout.dbu))
        scratch = layout.create_cell("FILL_SCRATCH")
        fill_cell = layout.create_cell("FILL_SQUARE")
        fill_cell.shapes(layer).insert(square)
        scratch.fill_region(remaining, fill_cell.cell_index(), square,
                            pya.Vector(square.width() + space, 0), pya.Vector(0, square.height() + space),
                            None, None, pya.Vector(0, 0), None)
        fill_index = fill_cell.cell_index()
        scratch.flatten(True)
        # on the kit's 5 nm grid: each square moves at most 2.5 nm, which the
        # keep-out's extra 0.01 um and the 0.5 um spacing absorb
        squares = pya.Region(scratch.shapes(layer)).snapped(manufacturing_grid, manufacturing_grid)
        layout.delete_cell(scratch.cell_index())
        if layout.is_valid_cell_index(fill_index):
            layout.delete_cell(fill_index)
        placed += squares
        remaining = remaining - squares.sized(space)
    placed.merged_semantics = False
    close = placed.space_check(space_rule, False, pya.Metrics.Euclidian)
    if not close.is_empty():
        placed = placed.not_interacting(close.polygons(1))
    top.shapes(layer).insert(placed)
    return placed.count()


for name, number, width, height, step_x, step_y, offset_y, keep_out, out_of_rows in fill_rules:
    allowance = metal_allowance if name.startswith("Metal") else corner_allowance
    margin = int((keep_out + allowance) / layout.dbu)
    blocked = drawn_shapes(number, 0).sized(margin) + block_region.sized(margin)
    if out_of_rows:
        blocked += cell_region.sized(margin)
    if name == "GatPoly":
        blocked += drawn_shapes(1, filler_datatype).sized(margin)
    free = fill_area - blocked
    target = top.shapes(layer_index(number, filler_datatype))
    square = pya.Box(0, 0, int(width / layout.dbu), int(height / layout.dbu))
    pitch_x = int(step_x / layout.dbu)
    pitch_y = int(step_y / layout.dbu)
    origin_y = core_box.bottom + int(offset_y / layout.dbu)
    placed = 0
    if name.startswith("Metal"):
        # Metal1 to Metal5: squares fitted to the gaps between the wires,
        # first of the layer's size, then of 2 x 2 um and of 1 x 1 um, the
        # kit's least fill width; each tile keeps half the spacing from its
        # edges, so that squares of neighbouring tiles keep it too
        space = pitch_x - square.width()
        half = space // 2 + 1
        sizes = [(width, height)] + [(size, size) for size in metal_fill_small]
        for x in range(core_box.left, core_box.right, tile):
            for y in range(core_box.bottom, core_box.top, tile):
                window = free & pya.Region(pya.Box(x + half, y + half, x + tile - half, y + tile - half))
                if not window.is_empty():
                    placed += fill_metal(window, layer_index(number, filler_datatype), sizes, space)
        report(f"{name}: {placed} fill squares")
        continue
    for x in range(core_box.left, core_box.right, tile):
        for y in range(core_box.bottom, core_box.top, tile):
            window = free & pya.Region(pya.Box(x, y, x + tile, y + tile))
            if window.is_empty():
                continue
            first_x = core_box.left + -(-(x - core_box.left) // pitch_x) * pitch_x
            first_y = origin_y + -(-(y - origin_y) // pitch_y) * pitch_y
            grid = pya.Region()
            for grid_x in range(first_x, x + tile, pitch_x):
                for grid_y in range(first_y, y + tile, pitch_y):
                    grid.insert(square.moved(grid_x, grid_y))
            squares = grid.inside(window)
            target.insert(squares)
            placed += squares.count()
    report(f"{name}: {placed} fill squares")

# Add the seal ring
# The kit's seal ring cell adds its edge box on every side, so it is
# asked for the die less two edge boxes. Its length runs along x.
library = kit_library
declaration = library.layout().pcell_declaration("sealring")
edge_box = next(float(p.default.rstrip("u")) for p in declaration.get_parameters() if p.name == "edgeBox")
seal_length = die.width() - 2 * edge_box
seal_width = die.height() - 2 * edge_box
seal = layout.add_pcell_variant(library, declaration.id(), {"l": f"{seal_length}u", "w": f"{seal_width}u"})
top.insert(pya.CellInstArray(seal, pya.Trans(pya.Point(0, 0))))
report(f"Seal ring {seal_length:.1f} x {seal_width:.1f} um, drawn over {layout.cell(seal).dbbox()}")

# Flatten the seal ring into the top cell
# Sign-off compares the cells of the GDS with the database, so the added
# layers go in as plain shapes of the top cell, and only the top cell's
# hierarchy is written.
for instance in [instance for instance in top.each_inst() if instance.cell_index == seal]:
    instance.flatten()

# Flatten the bond pads the same way
# The sign-off database leaves them out, so they too are shapes of the top cell.
bond_pads = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("bondpad")]
for instance in bond_pads:
    instance.flatten()
report(f"Flattened {len(bond_pads)} bond pads into the top cell")

# Write
save = pya.SaveLayoutOptions()
save.write_context_info = False

# Leave the write time out of the library header, so that a rebuild of the
# same layout gives the same file.
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_file, save)
report(f"Saved {gds_file}")
