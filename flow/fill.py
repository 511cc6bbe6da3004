# Activ, GatPoly and Metal1 to Metal5 fill inside the seal ring
#   klayout -b -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds
#
# The kit's own fill scripts take hours for Activ and GatPoly on this die
# and also fill inside cells, and their metal fill leaves the logic of the
# centre band below the 25% local minimum. Here Activ and GatPoly go
# outside every cell's outline, and the metal layers get bars and squares
# in whatever room is left between the wires, tile by tile.
import pya

# The margin covers the filler spacing to a cell's own NWell, GatPoly,
# Cont and pSD (AFil.c, AFil.d, GFil.d, GFil.e: at most 1.1 um).
MARGIN = 2.0
SEAL_INSIDE = 36.4

# Metal filler: squares of 1 um (MFil.a1), 0.42 um apart and from drawn
# metal (MFil.b and MFil.c), 1 um from TRANS, on ten grids shifted by parts
# of a pitch, each taking what the earlier ones left.
#
# A tile that the squares leave under 35% coverage is filled again with
# bars of 5 x 1 um along the routing direction, then 2 x 1 um, then squares
# (MFil.a2 allows 5 um). Bars fill the channels between the wires better,
# since the squares lose 0.42 of every 1.42 um along a channel. They are
# kept to the sparse tiles because on open ground they cover 65% against
# the squares' 50%, which takes Metal4 past its 60% global maximum (Mn.k).
METALS = [(8, "Metal1", "horizontal"), (10, "Metal2", "vertical"), (30, "Metal3", "horizontal"),
          (50, "Metal4", "vertical"), (67, "Metal5", "horizontal")]
PATTERNS = [[(1.0, 1.0)], [(5.0, 1.0), (2.0, 1.0), (1.0, 1.0)]]
TARGET = 0.35
GAP = 0.42
CLEARANCE = 0.42
TILE = 100.0
SHIFTS = [(0.0, 0.0), (0.5, 0.5), (0.5, 0.0), (0.0, 0.5), (0.25, 0.25), (0.75, 0.75), (0.25, 0.75), (0.75, 0.25), (0.125, 0.625), (0.625, 0.125)]

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def shapes_of(layer, datatype, box):
    """Every shape of a layer that touches a box, flattened."""
    index = layout.find_layer(layer, datatype)
    region = pya.Region()
    if index is not None:
        iterator = pya.RecursiveShapeIterator(layout, top, index, box)
        region.insert(iterator)
    return region


die = top.bbox()
inside = pya.Region(die.enlarged(-microns(SEAL_INSIDE + MARGIN), -microns(SEAL_INSIDE + MARGIN)))

# cell outlines and the seal ring, whose corners reach further in than its sides
cells = pya.Region()
seal = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_", "RM_IHPSG13", "bondpad")):
        cells.insert(instance.bbox())
    elif instance.cell.name.startswith("sealring"):
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == 0:
                seal.insert(pya.RecursiveShapeIterator(layout, instance.cell, index), instance.cplx_trans)
cells.merge()
seal.merge()
free = inside - cells.sized(microns(MARGIN)) - seal.sized(microns(MARGIN))
print("free area for Activ and GatPoly fill %.3f mm2" % (free.area() * dbu * dbu * 1e-6))

# Activ:filler squares of 3.4 um, 1.6 um apart
activ = layout.create_cell("photinia_activ_fill")
activ.shapes(layout.layer(1, 22)).insert(pya.Box(microns(0.8), microns(0.8), microns(4.2), microns(4.2)))
step = microns(5.0)
top.fill_region(free, activ.cell_index(), pya.Box(0, 0, step, step),
                pya.Vector(step, 0), pya.Vector(0, step), die.p1, None, pya.Vector(), None, die)

# GatPoly:filler bars of 5 x 1.4 um, 2 um apart along a row and 1.1 um
# between rows
poly = layout.create_cell("photinia_gatpoly_fill")
poly.shapes(layout.layer(5, 22)).insert(pya.Box(microns(1.0), microns(0.55), microns(6.0), microns(1.95)))
top.fill_region(free, poly.cell_index(), pya.Box(0, 0, microns(7.0), microns(2.5)),
                pya.Vector(microns(7.0), 0), pya.Vector(0, microns(2.5)), die.p1, None, pya.Vector(), None, die)

# metal, tile by tile
metal_inside = pya.Region(die.enlarged(-microns(SEAL_INSIDE + 1.0), -microns(SEAL_INSIDE + 1.0))) - seal.sized(microns(1.0))
tiles = int(die.width() / microns(TILE)) + 1

# The passes fill a cell in a small layout of their own and the shapes go
# into the chip's top cell once a layer is done. Listing or adding
# instances in the chip's layout makes KLayout update its whole hierarchy,
# which takes a tenth of a second each time.
sketch = pya.Layout()
sketch.dbu = dbu
batch = sketch.create_cell("batch")

for layer, name, direction in METALS:
    if "metals" in globals() and name not in metals.split(","):
        continue
    fill_layer = layout.layer(layer, 22)
    sketch_layer = sketch.layer(layer, 22)
    chip_cells = {}
    patterns = []
    for sizes in PATTERNS:
        shapes = []
        for length, breadth in sizes:
            width, height = (length, breadth) if direction == "horizontal" else (breadth, length)
            cell_name = "photinia_%s_fill_%gx%g" % (name.lower(), width, height)
            cell = sketch.cell(cell_name)
            if cell is None:
                cell = sketch.create_cell(cell_name)
                cell.shapes(sketch_layer).insert(pya.Box(0, 0, microns(width), microns(height)))
                chip_cell = layout.create_cell(cell_name)
                chip_cell.shapes(fill_layer).insert(pya.Box(0, 0, microns(width), microns(height)))
                chip_cells[cell.cell_index()] = chip_cell.cell_index()
            shapes.append((cell, microns(width), microns(height)))
        patterns.append(shapes)

    arrays = []
    barred = 0
    for column in range(tiles):
        for row in range(tiles):
            box = pya.Box(die.left + column * microns(TILE), die.bottom + row * microns(TILE),
                          die.left + (column + 1) * microns(TILE), die.bottom + (row + 1) * microns(TILE)) & die
            if box.empty():
                continue
            reach = box.enlarged(microns(2.0), microns(2.0))
            drawn = shapes_of(layer, 0, reach)
            blocked = (drawn + shapes_of(layer, 2, reach)).sized(microns(CLEARANCE))
            blocked += shapes_of(layer, 23, reach) + shapes_of(layer, 24, reach) + shapes_of(160, 0, reach)
            blocked += shapes_of(26, 0, reach).sized(microns(1.0))
            free = (metal_inside & pya.Region(box.enlarged(-microns(GAP / 2), -microns(GAP / 2)))) - blocked
            covered = (drawn & pya.Region(box)).area()

            # Each pass, on a grid shifted by part of a pitch, places what
            # fits in the room, and its shapes grown by the gap come off the
            # room before the next one. KLayout's own remainder of a fill
            # drops every piece in which nothing landed, so it is not used.
            # Every grid stays on the 5 nm drawing grid.
            best = None
            for pattern in patterns:
                room = free.dup()
                placed = []
                filled = 0
                for cell, width, height in pattern:
                    # Pieces too narrow for a 1 um square are dropped. The
                    # opening is taken at 0.99 um, so gaps of exactly 1 um stay.
                    room = room.sized(-microns(0.495)).sized(microns(0.495))
                    step_x = width + microns(GAP)
                    step_y = height + microns(GAP)
                    for shift in SHIFTS:
                        origin = die.p1 + pya.Vector(5 * round(shift[0] * step_x / 5), 5 * round(shift[1] * step_y / 5))
                        batch.fill_region(room, cell.cell_index(), pya.Box(0, 0, width, height),
                                          pya.Vector(step_x, 0), pya.Vector(0, step_y), origin, None,
                                          pya.Vector(), None, box)
                        landed = pya.Region(pya.RecursiveShapeIterator(sketch, batch, sketch_layer))
                        filled += landed.area()
                        room -= landed.sized(microns(GAP))
                        placed += [instance.cell_inst for instance in batch.each_inst()]
                        batch.clear_insts()
                if best is None or filled > best[0]:
                    best = (filled, placed, pattern)
                if covered + filled >= TARGET * box.area():
                    break
            filled, placed, pattern = best
            if pattern is not patterns[0]:
                barred += 1
            for array in placed:
                array.cell_index = chip_cells[array.cell_index]
                arrays.append(array)
    for array in arrays:
        top.insert(array)
    print("%s filled: %d fill shapes, bars in %d tiles" % (name, sum(array.size() for array in arrays), barred))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
