# No-fill markers over the SRAM, pad and bond pad instances of the finished chip
#
# klayout -zz -r fill_keepout.py -rd input=I.gds -rd output=O.gds -rd top=feg_chip
import os
import re
import sys

import pya


# KLayout exits with 0 on sys.exit with a message, so the message is printed and 1 given.
def fail(message):
    print(f"fill_keepout: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("input", "output", "top"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
if not os.path.isfile(input):
    fail(f"no input file {input}")
layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{input} has no cell {top}")
grid = int(round(0.005 / layout.dbu))

# The kit's SRAMs and I/O cells and the platform's bond pad are finished layouts, and no fill
# may go into their free gaps. The standard cells' sg13g2_fill_* cells do not match.
HARD_CELLS = re.compile(r"RM_IHPSG13_\w+|sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad_\w+")

# Metal layers
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
DRAWING, PIN, NOFILL = 0, 2, 23


def drawn_metals(cell):
    numbers = []
    for name, number in METALS:
        for datatype in (DRAWING, PIN):
            index = layout.find_layer(number, datatype)
            if index is not None and not cell.bbox(index).empty():
                numbers.append(number)
                break
    return numbers


# Outlines by layer
outlines = {number: pya.Region() for name, number in METALS}
drawn = {}
instance_count = 0
for instance in top_cell.each_inst():
    cell = layout.cell(instance.cell_index)
    if not HARD_CELLS.fullmatch(cell.name):
        continue
    if cell.cell_index() not in drawn:
        drawn[cell.cell_index()] = drawn_metals(cell)
        if not drawn[cell.cell_index()]:
            fail(f"cell {cell.name} draws no metal")
    for trans in instance.cell_inst.each_cplx_trans():
        box = cell.bbox().transformed(trans)
        if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
            fail(f"outline {box} of {cell.name} is off the 5 nm grid")
        for number in drawn[cell.cell_index()]:
            outlines[number].insert(box)
        instance_count += 1
if instance_count == 0:
    fail(f"{top} has no SRAM, pad or bond pad instance")
names = sorted(layout.cell(index).name for index in drawn)
print(f"fill_keepout: {instance_count} instances of {len(names)} cells: {' '.join(names)}")

# Markers
for name, number in METALS:
    region = outlines[number].merged()
    top_cell.shapes(layout.layer(number, NOFILL)).insert(region)
    print(f"fill_keepout: {name} {number}/{NOFILL} {region.count()} polygons, "
          f"{region.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.write_context_info = False
layout.write(output, options)
print(f"fill_keepout: wrote {output}")
