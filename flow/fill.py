# =============================================================================
# fill.py
# Tiled density fill of every layer inside the seal ring
# =============================================================================

# Runs in KLayout's batch mode with -rd input=GDS -rd output=GDS.  The kit's
# fill scripts do not finish on a die of this size, so each layer gets tiles
# here, with the kit's fill rules for size and spacing.  Activ and GatPoly
# keep clear of every instance, the lower metals of the macros and pads, and
# every layer of the seal ring.

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Cells that are left out of the shapes read below: their outlines are
# keep-outs on every layer they use, which saves reading their insides
BLOCKED_CELLS = ("RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad_*")
store = db.DeepShapeStore()


def shapes(layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shape_iter = top.begin_shapes_rec(index)
    for pattern in BLOCKED_CELLS:
        shape_iter.unselect_cells(pattern)
    return db.Region(shape_iter, store)


def fill(region, layer, width, height, step_x, step_y, name):
    tile = layout.create_cell(name)
    tile.shapes(layout.layer(layer, 22)).insert(db.Box(0, 0, um(width), um(height)))
    left = db.Region()
    untouched = db.Region()
    top.fill_region(region.flatten(), tile.cell_index(), db.Box(0, 0, um(step_x), um(step_y)),
                    None, left, db.Vector(), untouched)
    print("fill %-22s %9d tiles" % (name, len(list(tile.each_parent_inst()))), flush=True)
    return left + untouched


# Between routes the free area is a lace of narrow strips, which one raster
# fills poorly, so these squares are placed in repeated passes, each with
# its own origin.  Passes can still meet closer than the rule, so the
# squares become plain shapes and any pair under 0.42 um apart is dropped.
def fill_narrow(region, layer, size, space, name):
    tile = layout.create_cell(name)
    index = layout.layer(layer, 22)
    tile.shapes(index).insert(db.Box(0, 0, um(size), um(size)))
    left = db.Region()
    top.fill_region_multi(region.flatten(), tile.cell_index(), db.Box(0, 0, um(size), um(size)),
                          db.Vector(um(size + space), 0), db.Vector(0, um(size + space)),
                          db.Vector(um(space), um(space)), left, db.Box())
    squares = db.Region()
    square = db.Box(0, 0, um(size), um(size))
    for instance in top.each_inst():
        if instance.cell_index == tile.cell_index():
            for trans in instance.cell_inst.each_trans():
                squares.insert(square.transformed(trans))
    layout.delete_cell(tile.cell_index())
    faults = squares.space_check(um(0.42)).polygons()
    squares -= squares.interacting(faults)
    top.shapes(index).insert(squares)
    print("fill %-22s %9d squares" % (name, squares.count()), flush=True)
    return left


# Where the routes leave only strips too narrow for squares, the strips
# themselves are the fill: parts under 1 um wide are opened away and the
# rest is cut into pieces of at most 4 um with 0.5 um gaps
def fill_strips(region, layer, name):
    width = um(0.5)
    strips = region.sized(-width, -width, 2).sized(width, width, 2)
    bounds = strips.bbox()
    grid = db.Region()
    pitch = um(4.5)
    for x in range(bounds.left, bounds.right, pitch):
        grid.insert(db.Box(x, bounds.bottom, x + um(4.0), bounds.top))
    pieces = strips & grid
    grid = db.Region()
    for y in range(bounds.bottom, bounds.top, pitch):
        grid.insert(db.Box(bounds.left, y, bounds.right, y + um(4.0)))
    pieces = (pieces & grid).sized(-width, -width, 2).sized(width, width, 2)
    pieces.merge()
    faults = pieces.space_check(um(0.42)).polygons() + pieces.width_check(um(1.0)).polygons()
    pieces -= pieces.interacting(faults)
    top.shapes(layout.layer(layer, 22)).insert(pieces)
    print("fill %-22s %9d pieces" % (name, pieces.count()), flush=True)


# -----------------------------------------------------------------------------
# Fill area and blocked areas
# -----------------------------------------------------------------------------

seal_index = layout.find_layer(39, 0)
seal = db.Region(top.begin_shapes_rec(seal_index))
inside = seal.holes().sized(-um(5.0))
chip_area = seal.bbox().area()

every_cell = db.Region()
large_cells = db.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("sealring"):
        continue
    every_cell.insert(instance.bbox())
    if not cell.name.startswith("sg13g2_") or cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        large_cells.insert(instance.bbox())
every_cell.merge()
large_cells.merge()

# -----------------------------------------------------------------------------
# Activ and GatPoly (AFil, GFil)
# -----------------------------------------------------------------------------

# Outside every cell outline the only device shapes are the fill's own, so
# the keep-outs to drawn Activ, GatPoly, Cont and NWell (1.1 um at most) are
# kept by the outlines alone.  Each Activ square lies under a GatPoly square
# that encloses it by 0.3 um, past the 0.18 um end cap: Activ alone left
# GatPoly at 12% of the chip against the 15% minimum.
device_area = inside - every_cell.sized(um(1.1))
stack = layout.create_cell("volans_fill_activ_gatpoly")
stack.shapes(layout.layer(5, 22)).insert(db.Box(0, 0, um(4.0), um(4.0)))
stack.shapes(layout.layer(1, 22)).insert(db.Box(um(0.3), um(0.3), um(3.7), um(3.7)))
top.fill_region(device_area.dup().merged(), stack.cell_index(), db.Box(0, 0, um(5.0), um(5.0)),
                None, db.Region(), db.Vector(), None)
print("fill %-22s %9d tiles" % ("volans_fill_activ_gatpoly", len(list(stack.each_parent_inst()))), flush=True)

gatpoly_fill = db.Region(top.begin_shapes_rec(layout.find_layer(5, 22)))
fill(device_area - gatpoly_fill.sized(um(0.8)), 5, 5.0, 1.4, 6.4, 2.8, "volans_fill_gatpoly")

# -----------------------------------------------------------------------------
# Metal1 to Metal5 (MFil): 4 um squares, then 1.6 um squares in what is left
# -----------------------------------------------------------------------------

# The 0.5 um keep-out lets the small squares sit between the rails of fill
# cells, which holds Metal1 over its least density.  The smaller squares go
# between the routes, where the core's 800 um windows were under 25% with
# one raster of 1.6 um squares.  Metal5 is read in the macros, which have none, but
# not in the pads, whose outlines are kept clear.
pad_cells = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")):
        pad_cells.insert(instance.bbox())
pad_cells.merge()

for number, layer in ((1, 8), (2, 10), (3, 30), (4, 50), (5, 67)):
    blocked = shapes(layer).sized(um(0.5)) + shapes(layer, 2).sized(um(0.5)) + shapes(layer, 23)
    if layer != 67:
        blocked += large_cells.sized(um(0.5))
    else:
        blocked += pad_cells.sized(um(0.5))
    area = inside - blocked
    left = fill(area, layer, 4.0, 4.0, 5.2, 5.2, "volans_fill_metal%d" % number)
    if layer in (10, 30, 50):
        placed = db.Region(top.begin_shapes_rec(layout.find_layer(layer, 22)))
        fill_strips(left - placed.sized(um(0.5)), layer, "volans_fill_metal%d_strips" % number)
    else:
        placed = db.Region(top.begin_shapes_rec(layout.find_layer(layer, 22)))
        left = fill_narrow(left - placed.sized(um(0.5)), layer, 1.6, 0.5, "volans_fill_metal%d_medium" % number)
        placed = db.Region(top.begin_shapes_rec(layout.find_layer(layer, 22)))
        fill_narrow(left - placed.sized(um(0.5)), layer, 1.0, 0.5, "volans_fill_metal%d_small" % number)

# -----------------------------------------------------------------------------
# TopMetal1 and TopMetal2 (TM1Fil, TM2Fil)
# -----------------------------------------------------------------------------

for number, layer in ((1, 126), (2, 134)):
    blocked = shapes(layer).sized(um(3.0)) + shapes(layer, 2).sized(um(3.0)) + shapes(layer, 23)
    blocked += large_cells.sized(um(3.0))
    fill(inside - blocked, layer, 5.0, 10.0, 8.0, 13.0, "volans_fill_topmetal%d" % number)

layout.write(output)
