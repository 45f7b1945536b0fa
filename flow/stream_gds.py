# GDS of the routed chip: DEF read over the LEFs, cell, SRAM, pad and bond pad layouts merged
#
# klayout -zz -r stream_gds.py -rd def_file=D -rd lef_files="A B" -rd gds_files="C D"
#   -rd tech_file=T.lyt -rd map_file=M.map -rd top=feg_chip -rd output_file=O.gds
import re
import sys

import pya

# The SRAM layouts hold empty placeholder cells of the bit-cell kit.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# metal layers whose pin shapes (datatype 2) must also stand on the drawing datatype
PIN_LAYERS = [8, 10, 30, 50, 67, 126, 134]
PIN_DATATYPE = 2
DRAWING_DATATYPE = 0

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
# LEF paths are given whole, since the technology file would take them relative to the DEF.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False


# KLayout exits with 0 on sys.exit with a message, so the message is printed and 1 given.
def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{def_file} has no cell {top}")

# Leaf cells come from their own layouts: drop what the LEF views drew.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.fullmatch(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

# pin shapes onto the drawing layer
copied = 0
for number in PIN_LAYERS:
    pins = merged.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = merged.layer(number, DRAWING_DATATYPE)
    shapes = merged_top.shapes(pins)
    copied += shapes.size()
    merged_top.shapes(drawing).insert(shapes)
print(f"stream: {copied} pin shapes of the top cell copied to the drawing layers")

if errors:
    fail(f"{errors} errors")

save = pya.SaveLayoutOptions()
save.write_context_info = False
merged.write(output_file, save)
print(f"stream: wrote {output_file}")
