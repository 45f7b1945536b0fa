# No-fill markers along the routed wires of the listed nets of the finished chip
#
# klayout -zz -r fill_keepaway.py -rd input=I.gds -rd output=O.gds -rd top=feg_chip -rd def_file=6_final.def
#   -rd lef_file=sg13g2_tech.lef -rd nets=6_keepaway_nets.txt -rd "clock_same_layer=Metal1 1.0 Metal2 0"
#   -rd clock_adjacent_layer=0 -rd setup_same_layer=2.0 -rd setup_adjacent_layer=0.5
import math
import os
import sys

import pya


# KLayout exits with 0 on sys.exit with a message, so the message is printed and 1 given.
def fail(message):
    print(f"fill_keepaway: {message}", file=sys.stderr)
    sys.exit(1)


KINDS = ("clock", "setup")
for name in ("input", "output", "top", "def_file", "lef_file", "nets"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
for path in (input, def_file, lef_file, nets):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Metal layers, bottom to top
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
LEVEL = {name: level for level, (name, number) in enumerate(METALS)}


def distance(name, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{name} {text} is not a number")
    if value < 0:
        fail(f"{name} {value} is negative")
    return value


# Distances in microns by kind of net: on the wire's own layer by metal, and on the layers above
# and below. A same-layer distance is one number for every metal, or pairs of metal and distance
# with none on the metals not named.
distances = {}
for kind in KINDS:
    for where in ("same_layer", "adjacent_layer"):
        if f"{kind}_{where}" not in globals():
            fail(f"missing -rd {kind}_{where}=...")
    name = f"{kind}_same_layer"
    words = globals()[name].split()
    if len(words) == 1:
        same = {metal: distance(name, words[0]) for metal, number in METALS}
    else:
        if not words or len(words) % 2:
            fail(f"{name} {' '.join(words)} is not pairs of metal and distance")
        same = {metal: 0.0 for metal, number in METALS}
        for metal, text in zip(words[::2], words[1::2]):
            if metal not in LEVEL:
                fail(f"{name}: unknown metal {metal}")
            same[metal] = distance(name, text)
    name = f"{kind}_adjacent_layer"
    distances[kind] = (same, distance(name, globals()[name]))

NOFILL = 23
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

# Listed nets
listed = {}
with open(nets) as stream:
    for number, line in enumerate(stream, 1):
        words = line.split()
        if len(words) != 2 or words[0] not in KINDS:
            fail(f"{nets}:{number}: unparsed line: {line.rstrip()}")
        listed[words[1]] = words[0]
if not listed:
    fail(f"{nets} lists no net")

# Wire widths and via shapes of the technology LEF, in microns
widths = {}
vias = {}
with open(lef_file) as stream:
    layer = None
    via = None
    via_layer = None
    for line in stream:
        words = line.split("#")[0].split()
        if not words:
            continue
        key = words[0].upper()
        if via is not None:
            if key == "END" and words[1:2] == [via]:
                via = None
            elif key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                vias[via].append((via_layer, [float(value) for value in words[1:5]]))
            elif key == "POLYGON":
                fail(f"{lef_file}: via {via} has a polygon")
        elif layer is not None:
            if key == "END" and words[1:2] == [layer]:
                layer = None
            elif key == "WIDTH" and len(words) == 3 and layer not in widths:
                widths[layer] = float(words[1])
        elif key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif key == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
for name, number in METALS:
    if name not in widths:
        fail(f"{lef_file} gives no width of {name}")

# Routed wires of the listed nets
# Shapes are kept as boxes in DEF units by kind of net and layer. A wire runs half its width past
# each end point.
shapes = {kind: {name: [] for name, number in METALS} for kind in KINDS}
found = set()
counts = {"segments": 0, "patches": 0, "vias": 0}


def point_value(word, previous):
    if word == "*":
        if previous is None:
            raise ValueError("'*' without an earlier point")
        return previous
    return int(round(float(word)))


def read_path(net, tokens, index, units):
    kind_shapes = shapes[listed[net]]
    layer = tokens[index]
    if layer not in LEVEL:
        fail(f"net {net}: unknown layer {layer}")
    half = int(round(widths[layer] * units / 2))
    previous = None
    virtual = False
    index += 1
    while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f"point {' '.join(values)}")
            x = point_value(values[0], previous[0] if previous else None)
            y = point_value(values[1], previous[1] if previous else None)
            if previous is not None and not virtual:
                if x != previous[0] and y != previous[1]:
                    raise ValueError(f"diagonal segment to ( {x} {y} )")
                kind_shapes[layer].append((min(x, previous[0]) - half, min(y, previous[1]) - half,
                                           max(x, previous[0]) + half, max(y, previous[1]) + half))
                counts["segments"] += 1
            previous = (x, y)
            virtual = False
            index = close + 1
        elif token == "RECT":
            if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError("RECT without a point")
            left, bottom, right, top = (int(round(float(value))) for value in tokens[index + 2:index + 6])
            kind_shapes[layer].append((previous[0] + left, previous[1] + bottom,
                                       previous[0] + right, previous[1] + top))
            counts["patches"] += 1
            index += 7
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "MASK":
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE"):
            fail(f"net {net}: {token} is not read")
        elif token in vias:
            if previous is None:
                raise ValueError(f"via {token} without a point")
            orient = ORIENTS["N"]
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                orient = ORIENTS[tokens[index + 1]]
                index += 1
            other = layer
            for via_layer, (x1, y1, x2, y2) in vias[token]:
                if via_layer not in LEVEL:
                    continue
                corners = [orient(int(round(x * units)), int(round(y * units))) for x, y in ((x1, y1), (x2, y2))]
                xs, ys = zip(*corners)
                kind_shapes[via_layer].append((previous[0] + min(xs), previous[1] + min(ys),
                                               previous[0] + max(xs), previous[1] + max(ys)))
                if via_layer != layer:
                    other = via_layer
            # A path that goes on after a via continues on the via's other metal.
            layer = other
            half = int(round(widths[layer] * units / 2))
            counts["vias"] += 1
            index += 1
        else:
            raise ValueError(f"unknown word {token}")
    return index


def read_net(net, tokens, units):
    index = tokens.index("+") if "+" in tokens else len(tokens)
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            try:
                index = read_path(net, tokens, index + 1, units)
            except (ValueError, IndexError) as error:
                fail(f"net {net}: unparsed routing ({error})")
        elif token == "NONDEFAULTRULE":
            fail(f"net {net}: the widths of nondefault rule {tokens[index + 1]} are not read")
        else:
            index += 1


units = None
section = False
ended = False
name = None
tokens = None
with open(def_file) as stream:
    for line in stream:
        if not section:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["NETS"]:
                if units is None:
                    fail(f"{def_file} has no UNITS DISTANCE MICRONS line before NETS")
                section = True
            continue
        text = line.strip()
        if name is None:
            if text.startswith("END NETS"):
                ended = True
                break
            if not text.startswith("- "):
                fail(f"{def_file}: unparsed line in NETS: {text[:80]}")
            name = text.split()[1]
            tokens = [] if name in listed else None
        if tokens is not None:
            tokens += text.split()
        if text.endswith(";"):
            if tokens is not None:
                read_net(name, tokens[2:], units)
                found.add(name)
            name = None
            tokens = None
if not section or not ended:
    fail(f"{def_file} has no complete NETS section")
missing = sorted(set(listed) - found)
if missing:
    fail(f"{len(missing)} listed nets are not in {def_file}, first {missing[0]}")
print(f"fill_keepaway: {sum(kind == 'clock' for kind in listed.values())} clock and "
      f"{sum(kind == 'setup' for kind in listed.values())} setup nets, {counts['segments']} segments, "
      f"{counts['patches']} patches, {counts['vias']} vias")
for kind in KINDS:
    same, adjacent = distances[kind]
    layers = ", ".join(f"{metal} {value:.3f}" for metal, value in same.items())
    print(f"fill_keepaway: {kind} nets {layers} um on their own layer, {adjacent:.3f} um above and below")

# Markers
layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{input} has no cell {top}")
scale = 1.0 / (units * layout.dbu)
grid = int(round(0.005 / layout.dbu))


# Each grown box is widened outwards to the 5 nm grid.
def grown(box, distance):
    left, bottom, right, top = (int(round(value * scale)) for value in box)
    return pya.Box(math.floor((left - distance) / grid) * grid, math.floor((bottom - distance) / grid) * grid,
                   math.ceil((right + distance) / grid) * grid, math.ceil((top + distance) / grid) * grid)


markers = [pya.Region() for metal in METALS]
for kind in KINDS:
    same, adjacent = distances[kind]
    adjacent = int(round(adjacent / layout.dbu))
    for name, number in METALS:
        level = LEVEL[name]
        boxes = shapes[kind][name]
        if not boxes:
            continue
        markers[level].insert([grown(box, int(round(same[name] / layout.dbu))) for box in boxes])
        for neighbour in (level - 1, level + 1):
            if 0 <= neighbour < len(METALS):
                markers[neighbour].insert([grown(box, adjacent) for box in boxes])

for (name, number), region in zip(METALS, markers):
    if region.is_empty():
        continue
    merged = region.merged()
    pieces = merged.decompose_trapezoids_to_region(pya.Polygon.TD_simple)
    boxes = [polygon.bbox() for polygon in pieces.each() if polygon.is_box()]
    if len(boxes) != pieces.count():
        fail(f"{name}: the merged markers do not split into rectangles")
    shapes_out = top_cell.shapes(layout.layer(number, NOFILL))
    for box in boxes:
        shapes_out.insert(box)
    print(f"fill_keepaway: {name} {number}/{NOFILL} {len(boxes)} rectangles, "
          f"{merged.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.write_context_info = False
layout.write(output, options)
print(f"fill_keepaway: wrote {output}")
