# Activ, GatPoly and Metal1 to Metal5 fill inside the seal ring
#   klayout -b -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds
#
# The kit's own fill scripts take hours for Activ and GatPoly on this die
# and also fill inside cells, and their metal fill leaves the logic of the
# centre band below the 25% local minimum. Here Activ and GatPoly go
# outside every cell's outline, and the metal layers get squares of 1 um
# in whatever room is left between the wires, tile by tile.
import pya

# The margin covers the filler spacing to a cell's own NWell, GatPoly,
# Cont and pSD (AFil.c, AFil.d, GFil.d, GFil.e: at most 1.1 um).
MARGIN = 2.0
SEAL_INSIDE = 36.4

# Metal filler: squares of 1 um (M2Fil.a1), 0.42 um apart and from drawn
# metal (MFil.b and MFil.c), 1 um from TRANS, on ten grids shifted by parts
# of a pitch, each taking what the earlier ones left.
METALS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
SHAPES = [(1.0, 1.0)]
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
for layer, name in METALS:
    if "metals" in globals() and name not in metals.split(","):
        continue
    shapes = []
    for width, height in SHAPES:
        cell = layout.create_cell("photinia_%s_fill_%gx%g" % (name.lower(), width, height))
        cell.shapes(layout.layer(layer, 22)).insert(pya.Box(0, 0, microns(width), microns(height)))
        shapes.append((cell, microns(width), microns(height)))
    for column in range(tiles):
        for row in range(tiles):
            box = pya.Box(die.left + column * microns(TILE), die.bottom + row * microns(TILE),
                          die.left + (column + 1) * microns(TILE), die.bottom + (row + 1) * microns(TILE)) & die
            if box.empty():
                continue
            reach = box.enlarged(microns(2.0), microns(2.0))
            blocked = (shapes_of(layer, 0, reach) + shapes_of(layer, 2, reach)).sized(microns(CLEARANCE))
            blocked += shapes_of(layer, 23, reach) + shapes_of(layer, 24, reach) + shapes_of(160, 0, reach)
            blocked += shapes_of(26, 0, reach).sized(microns(1.0))
            room = (metal_inside & pya.Region(box.enlarged(-microns(GAP / 2), -microns(GAP / 2)))) - blocked

            # Each pass, on a grid shifted by part of a pitch, takes what the
            # earlier ones left. Every grid stays on the 5 nm drawing grid.
            for cell, width, height in shapes:
                step_x = width + microns(GAP)
                step_y = height + microns(GAP)
                for shift in SHIFTS:
                    left = pya.Region()
                    origin = die.p1 + pya.Vector(5 * round(shift[0] * step_x / 5), 5 * round(shift[1] * step_y / 5))
                    top.fill_region(room, cell.cell_index(), pya.Box(0, 0, width, height),
                                    pya.Vector(step_x, 0), pya.Vector(0, step_y), origin, left,
                                    pya.Vector(microns(GAP), microns(GAP)), None, box)
                    room = left
    print("%s filled" % name)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
