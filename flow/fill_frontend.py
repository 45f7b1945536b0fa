# Activ and GatPoly fill of the finished chip, as flat filler shapes in the top cell
#
# klayout -zz -r fill_frontend.py -rd input=I.gds -rd output=O.gds -rd top=feg_chip
import os
import sys
import time

import pya

start = time.time()


# KLayout exits with 0 on sys.exit with a message, so the message is printed and 1 given.
def fail(message):
    print(f"fill_frontend: {message}", file=sys.stderr)
    sys.exit(1)


if not os.path.isfile(input):
    fail(f"no input file {input}")
layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{input} has no cell {top}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Layers that block fill when an instance holds them. Metal fill and via cells hold none,
# so their outlines stay out of the obstruction.
BLOCKING = [(1, 0), (1, 20), (1, 22), (1, 23), (5, 0), (5, 22), (5, 23), (6, 0), (7, 0), (7, 21),
            (9, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 0), (46, 21)]
blocking = [layout.find_layer(number, datatype) for number, datatype in BLOCKING]
blocking = [index for index in blocking if index is not None]
edge_seal = layout.find_layer(39, 0)
if edge_seal is None:
    fail(f"{top} has no seal ring (39/0)")

# Fill frame
# Seal.b keeps drawn Activ 4.9 um from the seal ring, and the fill keeps 5 um too.
seal_ring = pya.Region(top_cell.begin_shapes_rec(edge_seal)).merged()
frame = seal_ring.holes().sized(-um(5.0))

# Obstruction
# The seal ring cell stays out, because its outline is the whole die.
blocks = {}
for cell in layout.each_cell():
    has_blocking = any(not cell.bbox(index).empty() for index in blocking)
    blocks[cell.cell_index()] = has_blocking and cell.bbox(edge_seal).empty()
obstruction = pya.Region()
for instance in top_cell.each_inst():
    if blocks[instance.cell_index]:
        obstruction.insert(instance.bbox())
for index in blocking:
    obstruction.insert(top_cell.shapes(index))

# A 2 um margin around every outline covers all filler spacings (AFil.c/d/e/i, GFil.d/e/f).
free = frame - obstruction.sized(um(2.0))

# Fill tiles
# Each tile is a 3.8 x 4.0 um Activ filler crossed by a 4.4 x 2.0 um GatPoly filler, like a
# dummy gate with 0.3 um end caps (GFil.j asks 0.18). The 5.3 x 5.0 um pitch leaves 1.5 and
# 1.0 um between Activ fillers (AFil.b) and 0.9 um between GatPoly fillers (GFil.c asks 0.8).
TILE_WIDTH = um(4.4)
TILE_HEIGHT = um(4.0)
PITCH_X = um(5.3)
PITCH_Y = um(5.0)
area_box = free.bbox()
grid_left = area_box.left - area_box.left % PITCH_X
grid_bottom = area_box.bottom - area_box.bottom % PITCH_Y
tiles = pya.Region()
for x in range(grid_left, area_box.right - TILE_WIDTH + 1, PITCH_X):
    for y in range(grid_bottom, area_box.top - TILE_HEIGHT + 1, PITCH_Y):
        tiles.insert(pya.Box(x, y, x + TILE_WIDTH, y + TILE_HEIGHT))
tiles = tiles.inside(free)
# The explicit corner mode selects the x/y form of sized, not the (size, mode) one.
activ_fill = tiles.sized(-um(0.3), 0, 2)
gatpoly_fill = tiles.sized(0, -um(1.0), 2)
top_cell.shapes(layout.layer(1, 22)).insert(activ_fill)
top_cell.shapes(layout.layer(5, 22)).insert(gatpoly_fill)
print(f"fill_frontend: {tiles.count()} tiles in {free.area() * dbu * dbu / 1e6:.3f} mm2 free")

# Global density
# The die area is the top cell's outline, the same as the seal ring boundary (39/4) that the
# density deck divides by.
TARGETS = {"Activ": (0.36, 0.54), "GatPoly": (0.16, 1.0)}
store = pya.DeepShapeStore()
store.threads = 2
die_area = top_cell.bbox().area()
failed = False
for name, layers, fill in [("Activ", [(1, 0), (1, 20), (1, 22)], activ_fill),
                           ("GatPoly", [(5, 0), (5, 22)], gatpoly_fill)]:
    indexes = [layout.find_layer(number, datatype) for number, datatype in layers]
    shapes = pya.RecursiveShapeIterator(layout, top_cell, [i for i in indexes if i is not None])
    after = pya.Region(shapes, store).area() / die_area
    before = after - fill.area() / die_area
    low, high = TARGETS[name]
    print(f"fill_frontend: {name} density {before:.2%} before, {after:.2%} after "
          f"(target {low:.0%} to {high:.0%})")
    if not low <= after <= high:
        failed = True
if failed:
    fail("density off target, no output written")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.write_context_info = False
layout.write(output, options)
print(f"fill_frontend: wrote {output} in {time.time() - start:.0f} s")
