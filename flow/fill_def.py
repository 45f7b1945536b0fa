# Copy of a routed DEF with the metal fill of the final GDS added to a supply net as special wires
#
# python3 fill_def.py --gds 6_final.gds --def 6_final.def --output fill.def [--top feg_chip] [--net VSS]
import argparse
import os
import re
import sys

import klayout.db as db

FILL_DATATYPE = 22
FILL_LAYERS = {
    8: "Metal1",
    10: "Metal2",
    30: "Metal3",
    50: "Metal4",
    67: "Metal5",
    126: "TopMetal1",
    134: "TopMetal2",
}


def fail(message):
    print(f"fill_def: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", default="feg_chip")
parser.add_argument("--net", default="VSS")
arguments = parser.parse_args()
for path in (arguments.gds, arguments.def_file):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Fill shapes
options = db.LoadLayoutOptions()
layer_map = db.LayerMap()
for index, number in enumerate(FILL_LAYERS):
    layer_map.map(db.LayerInfo(number, FILL_DATATYPE), index, db.LayerInfo(number, FILL_DATATYPE))
options.layer_map = layer_map
options.create_other_layers = False
layout = db.Layout()
layout.read(arguments.gds, options)
top_cell = layout.cell(arguments.top)
if top_cell is None:
    fail(f"{arguments.gds} has no cell {arguments.top}")


# The kit's filler places its TopMetal1 and TopMetal2 fill as arrays of a one-box cell, so the
# fill is taken through the hierarchy.
def fill_boxes(number):
    layer = layout.find_layer(number, FILL_DATATYPE)
    if layer is None:
        return
    shapes = top_cell.begin_shapes_rec(layer)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_box():
            box = shape.box
        elif shape.is_polygon() and shape.polygon.is_box():
            box = shape.polygon.bbox()
        else:
            fail(f"{FILL_LAYERS[number]} fill shape {shape} in {layout.cell(shapes.cell_index()).name} is not a box")
        yield box.transformed(shapes.trans())
        shapes.next()


# A box becomes a wire along its long side, with the narrow side as width. Special wires get
# no end extension, so the wire covers the box exactly. The width must be even in DEF units to
# keep the centre line on the grid. Where only the long side is even, the wire runs across.
def wire_of(box, scale):
    left, bottom, right, top = (value * scale for value in (box.left, box.bottom, box.right, box.top))
    if any(value != int(value) for value in (left, bottom, right, top)):
        fail(f"fill box {box} is off the DEF grid")
    left, bottom, right, top = int(left), int(bottom), int(right), int(top)
    width = right - left
    height = top - bottom
    vertical = [(width, (left + right) // 2, bottom, (left + right) // 2, top)] if width % 2 == 0 else []
    horizontal = [(height, left, (bottom + top) // 2, right, (bottom + top) // 2)] if height % 2 == 0 else []
    choices = vertical + horizontal if width <= height else horizontal + vertical
    if not choices:
        fail(f"fill box {box} has odd sides in DEF units")
    return choices[0], (left, bottom, right, top)


def write_fill(output, units, die):
    scale = units * layout.dbu
    first = True
    for number, name in FILL_LAYERS.items():
        count = 0
        area = 0
        for box in fill_boxes(number):
            (width, x1, y1, x2, y2), edges = wire_of(box, scale)
            if not (die[0] <= edges[0] and edges[2] <= die[2] and die[1] <= edges[1] and edges[3] <= die[3]):
                fail(f"{name} fill box {box} lies outside the die")
            output.write(f"      {'+ ROUTED' if first else 'NEW'} {name} {width} ( {x1} {y1} ) ( {x2} {y2} )\n")
            first = False
            count += 1
            area += (edges[2] - edges[0]) * (edges[3] - edges[1])
        print(f"fill_def: {name} {count} shapes, {area / units / units:.0f} um2")


# DEF copy
units = None
die = None
section = None
inside_net = False
added = False
output_name = arguments.output
try:
    with open(arguments.def_file) as source, open(output_name, "w") as output:
        for line in source:
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["SPECIALNETS"]:
                    section = "SPECIALNETS"
                output.write(line)
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                section = "done"
                if not added:
                    fail(f"{arguments.def_file} has no special net {arguments.net}")
            elif section == "SPECIALNETS" and words[:1] == ["-"]:
                inside_net = len(words) > 1 and words[1] == arguments.net
            if inside_net and ";" in line:
                if units is None or die is None:
                    fail(f"{arguments.def_file} has no UNITS or DIEAREA before SPECIALNETS")
                end = line.index(";")
                output.write(line[:end].rstrip() + "\n")
                write_fill(output, units, die)
                output.write("      " + line[end:].lstrip())
                inside_net = False
                added = True
                continue
            output.write(line)
    if not added:
        fail(f"{arguments.def_file} has no SPECIALNETS section")
except BaseException:
    if os.path.exists(output_name):
        os.remove(output_name)
    raise
print(f"fill_def: wrote {output_name}")
