#!/usr/bin/env python3
"""Check the power grid's DC currents against the technology's electromigration limits."""

import argparse
import csv
import math
import sys
import time
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
# The solver merges grid nodes that lie within half its node pitch (10 um at most) in x and
# in y, so either end of a via row can lie up to 5 um from the cuts that the row stands for.
VIA_REACH = 5.0
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the chip")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF with the limits, and the LEF of every cell and macro placed (repeat)")
    parser.add_argument("--current", action="append", required=True, metavar="NET=CSV",
                        help="current file that the IR drop analysis wrote for NET (repeat)")
    parser.add_argument("--top", type=int, default=0, metavar="N",
                        help="also list the N worst wires and vias of each net")
    return parser.parse_args()


def open_file(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def skip_block(lines, index, name):
    while index < len(lines) and lines[index][0].split()[:2] != ["END", name]:
        index += 1
    return index + 1


def read_lefs(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        with open_file(path) as handle:
            lines = [line.partition("#") for line in handle.read().splitlines()]
        index = 0
        while index < len(lines):
            words = lines[index][0].split()
            index += 1
            if not words or words[0] == "END":
                continue
            if words[0] == "LAYER":
                layer = layers.setdefault(words[1], {"type": None, "limit": None, "note": ""})
                end = skip_block(lines, index, words[1])
                for text, _, comment in lines[index:end]:
                    fields = text.replace(";", " ").split()
                    if fields[:1] == ["TYPE"]:
                        layer["type"] = fields[1]
                    elif fields[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                        try:
                            layer["limit"] = float(fields[2])
                        except (IndexError, ValueError):
                            raise CheckError(f"{path}: {words[1]}: only a single DCCURRENTDENSITY AVERAGE value "
                                             f"is supported, not '{text.strip()}'")
                        layer["note"] = comment.strip()
                index = end
            elif words[0].upper() in ("VIA", "MACRO"):
                end = skip_block(lines, index, words[1])
                shapes = defaultdict(list)
                macro = {"class": "", "size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": shapes}
                pin = layer = None
                for text, _, _ in lines[index:end]:
                    fields = text.replace(";", " ").split()
                    key = fields[0] if fields else ""
                    if key in ("PIN", "OBS"):
                        pin = fields[-1]
                    elif key == "END" and fields[1:] == [pin]:
                        pin = None
                    elif key == "LAYER":
                        layer = fields[1]
                    elif key == "RECT":
                        shapes[pin].append((layer, *[float(value) for value in fields[-4:]]))
                    elif key in ("POLYGON", "VIA") and pin:
                        shapes[pin].append(("unsupported " + key, 0, 0, 0, 0))
                    elif key in ("CLASS", "SIZE", "ORIGIN") and pin is None:
                        macro[key.lower()] = fields[1] if key == "CLASS" else (float(fields[1]), float(fields[-1]))
                if words[0].upper() == "VIA":
                    vias[words[1]] = shapes[None]
                else:
                    macros[words[1]] = macro
                index = end
            elif not lines[index - 1][0].rstrip().endswith(";"):
                index = skip_block(lines, index, words[1] if len(words) > 1 else words[0])

    # cut layer between each pair of routing layers
    stack = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]
    cuts = {}
    for below, cut, above in zip(stack, stack[1:], stack[2:]):
        if layers[cut]["type"] == "CUT":
            cuts[below, above] = cuts[above, below] = cut
    return layers, cuts, vias, macros


def statements(handle, section):
    words = []
    for line in handle:
        fields = line.split()
        if fields[:2] == ["END", section]:
            return
        words.extend(fields)
        if words and words[-1] == ";":
            yield words
            words = []
    raise CheckError(f"the DEF ends inside {section}")


def options(words):
    found = defaultdict(list)
    for position, word in enumerate(words):
        if word == "+":
            found[words[position + 1]].append(position + 2)
    return found


def pairs(words, start, count):
    values = []
    while len(values) < 2 * count:
        start = words.index("(", start)
        values += [int(words[start + 1]), int(words[start + 2])]
        start += 3
    return values


def via_shapes(words):
    found = options(words)
    if "POLYGON" in found or "PATTERN" in found:
        raise CheckError(f"via {words[1]}: POLYGON and PATTERN are not supported")
    shapes = [(words[at], *pairs(words, at, 2)) for at in found["RECT"]]
    if "VIARULE" not in found:
        return shapes

    def numbers(key, default):
        return [int(value) for value in words[found[key][0]:found[key][0] + len(default)]] if key in found else default
    cut_x, cut_y = numbers("CUTSIZE", [0, 0])
    space_x, space_y = numbers("CUTSPACING", [0, 0])
    rows, columns = numbers("ROWCOL", [1, 1])
    origin_x, origin_y = numbers("ORIGIN", [0, 0])
    enclosure = numbers("ENCLOSURE", [0, 0, 0, 0])
    offset = numbers("OFFSET", [0, 0, 0, 0])
    bottom, cut, top = words[found["LAYERS"][0]:found["LAYERS"][0] + 3]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width // 2
    low = origin_y - height // 2
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, x, y, x + cut_x, y + cut_y))
    for layer, side in ((bottom, 0), (top, 2)):
        x = left - enclosure[side] + offset[side]
        y = low - enclosure[side + 1] + offset[side + 1]
        shapes.append((layer, x, y, x + width + 2 * enclosure[side], y + height + 2 * enclosure[side + 1]))
    return shapes


def pin_shapes(words):
    shapes = []
    port = []
    for position, word in enumerate(words):
        if word in ("POLYGON", "VIA"):
            raise CheckError(f"pin {words[1]}: {word} is not supported")
        if word == "LAYER":
            port.append((words[position + 1], *pairs(words, position, 2)))
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y = pairs(words, position, 1)
            turn = ORIENTATIONS[words[words.index(")", position) + 1]]
            for layer, x0, y0, x1, y1 in port:
                (ax, ay), (bx, by) = turn(x0, y0, 0, 0), turn(x1, y1, 0, 0)
                shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by), "pin"))
            port = []
    return shapes


def special_net(words, net, via_defs, lef_vias, units):
    position = 2
    while words[position] == "(":
        owner, pin = words[position + 1:position + 3]
        if owner == "*":
            net["patterns"].add(pin)
        elif owner != "PIN":
            net["members"][owner].add(pin)
        position = words.index(")", position) + 1
    found = options(words)
    for at in found["RECT"]:
        net["shapes"].append((words[at], *pairs(words, at, 2), "special wire"))
    if "POLYGON" in found or "VIA" in found:
        raise CheckError(f"special net {words[1]}: + POLYGON and + VIA are not supported")

    # paths of ROUTED, FIXED, COVER and SHIELD wiring, each starting with its layer and width
    routed = False
    while position < len(words):
        word = words[position]
        if word == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            position += 3 if words[position + 1] == "SHIELD" else 2
        elif word == "NEW" and routed:
            position += 1
        else:
            routed = routed and word != "+"
            position += 1
            continue
        routed = True
        layer, width = words[position], int(words[position + 1])
        position += 2
        while words[position] == "+" and words[position + 1] in ("SHAPE", "MASK", "STYLE"):
            if words[position + 1] == "STYLE":
                raise CheckError(f"special net {words[1]}: + STYLE is not supported")
            position += 3
        x = y = None
        previous = None
        while words[position] not in ("NEW", "+", ";"):
            word = words[position]
            if word == "MASK":
                position += 2
                continue
            if word != "(":
                shapes = via_defs.get(word)
                if shapes is None and word in lef_vias:
                    shapes = [(name, *[round(value * units) for value in box]) for name, *box in lef_vias[word]]
                if shapes is None or words[position + 1] == "DO":
                    raise CheckError(f"special net {words[1]}: cannot read via '{word}' at ({x}, {y})")
                net["vias"].append((word, x, y, shapes))
                position += 1
                continue
            close = words.index(")", position)
            values = words[position + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            position = close + 1
            if previous and width:
                px, py, pext = previous
                ends = [(px, pext), (x, extension)] if py == y else [(py, pext), (y, extension)]
                (low, low_ext), (high, high_ext) = sorted(ends)
                half = width // 2
                if py == y:
                    net["shapes"].append((layer, low - low_ext, y - half, high + high_ext, y + half, "special wire"))
                elif px == x:
                    net["shapes"].append((layer, x - half, low - low_ext, x + half, high + high_ext, "special wire"))
                else:
                    raise CheckError(f"special net {words[1]}: diagonal wire on {layer} at ({x}, {y})")
            previous = (x, y, extension)


def read_def(path, nets, lef_vias):
    units = None
    via_defs = {}
    components = {}
    wiring = {net: {"shapes": [], "vias": [], "patterns": set(), "members": defaultdict(set)} for net in nets}
    sections = set()
    with open_file(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            if fields[:1] not in (["VIAS"], ["COMPONENTS"], ["PINS"], ["SPECIALNETS"]):
                continue
            sections.add(fields[0])
            for words in statements(handle, fields[0]):
                if fields[0] == "VIAS":
                    via_defs[words[1]] = via_shapes(words)
                elif fields[0] == "COMPONENTS":
                    for status in ("PLACED", "FIXED", "COVER"):
                        if status in words:
                            at = words.index(status)
                            components[words[1]] = (words[2], *pairs(words, at, 1), words[at + 5])
                elif fields[0] == "PINS":
                    net = words[words.index("NET") + 1] if "NET" in words else None
                    if net in nets:
                        wiring[net]["shapes"].extend(pin_shapes(words))
                elif words[1] in nets:
                    special_net(words, wiring[words[1]], via_defs, lef_vias, units)
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in sections or units is None:
            raise CheckError(f"{path}: no {section} section or no UNITS")
    for net in nets:
        if not wiring[net]["shapes"] and not wiring[net]["vias"]:
            raise CheckError(f"{path}: special net {net} has no wiring")
    return units, components, wiring


def instance_shapes(components, macros, net, units, wanted):
    shapes = []
    for name, (master, x, y, orient) in components.items():
        macro = macros.get(master)
        if macro is None:
            raise CheckError(f"instance {name}: master {master} is in no LEF given")
        width, height = macro["size"]
        span_x, span_y = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
        if not wanted(macro["class"], x, y, x + round(span_x * units), y + round(span_y * units)):
            continue
        origin_x, origin_y = macro["origin"]
        for pin in net["patterns"].union(net["members"].get(name, ())):
            for layer, x0, y0, x1, y1 in macro["pins"].get(pin, ()):
                if layer.startswith("unsupported"):
                    raise CheckError(f"{master} pin {pin}: {layer.split()[1]} is not supported")
                ax, ay = ORIENTATIONS[orient](x0 + origin_x, y0 + origin_y, width, height)
                bx, by = ORIENTATIONS[orient](x1 + origin_x, y1 + origin_y, width, height)
                shapes.append((layer, x + round(min(ax, bx) * units), y + round(min(ay, by) * units),
                               x + round(max(ax, bx) * units), y + round(max(ay, by) * units), f"{master} pin"))
    return shapes


class Index:
    def __init__(self, units):
        self.size = BUCKET * units
        self.buckets = defaultdict(list)

    def cells(self, x0, y0, x1, y1):
        return [(bx, by) for bx in range(int(min(x0, x1) // self.size), int(max(x0, x1) // self.size) + 1)
                for by in range(int(min(y0, y1) // self.size), int(max(y0, y1) // self.size) + 1)]

    def add(self, key, x0, y0, x1, y1, item):
        for cell in self.cells(x0, y0, x1, y1):
            self.buckets[(key, *cell)].append(item)

    def near(self, key, x0, y0, x1, y1):
        return {id(item): item for cell in self.cells(x0, y0, x1, y1)
                for item in self.buckets.get((key, *cell), ())}.values()


def wire_width(index, layer, x0, y0, x1, y1):
    # Along the segment, take the widest shape at each point (across the flow), and the
    # narrowest of those. A segment can cross a rail from one cell's pin into another's.
    across_x = abs(y1 - y0) > abs(x1 - x0)
    spans = []
    for _, rx0, ry0, rx1, ry1, source in index.near(layer, x0, y0, x1, y1):
        low, high = 0.0, 1.0
        for start, step, lower, upper in ((x0, x1 - x0, rx0, rx1), (y0, y1 - y0, ry0, ry1)):
            if step:
                enter, leave = sorted(((lower - start) / step, (upper - start) / step))
                low, high = max(low, enter), min(high, leave)
            elif not lower <= start <= upper:
                high = -1.0
        if low <= high:
            spans.append((low, high, rx1 - rx0 if across_x else ry1 - ry0, source))
    ends = sorted({0.0, 1.0, *(span[0] for span in spans), *(span[1] for span in spans)})
    narrowest = None
    for t in [(a + b) / 2 for a, b in zip(ends, ends[1:])]:
        widest = max(((span[2], span[3]) for span in spans if span[0] <= t <= span[1]), default=None)
        if widest is None:
            return None
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


def read_rows(path, layers, units):
    rows = []
    with open_file(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise CheckError(f"{path}: the header is not {','.join(HEADER)}")
        for number, fields in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = fields
                x0, y0, x1, y1 = (round(float(value) * units) for value in (x0, y0, x1, y1))
                current = abs(float(current))
                if not math.isfinite(current) or layer0 not in layers or layer1 not in layers:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number}: cannot read '{','.join(fields)}'")
            rows.append((number, layer0, x0, y0, layer1, x1, y1, current))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def check_net(net, rows, wiring, components, macros, layers, cuts, units, path):
    index = Index(units)
    blocks = instance_shapes(components, macros, wiring, units, lambda kind, *box: kind != "CORE")
    for shape in wiring["shapes"] + blocks:
        index.add(shape[0], *shape[1:5], shape)
    via_index = Index(units)
    vias = []
    for name, x, y, shapes in wiring["vias"]:
        boxes = [shape for shape in shapes if layers.get(shape[0], {}).get("type") == "CUT"]
        if not boxes:
            raise CheckError(f"via {name} has no cuts")
        box = (x + min(b[1] for b in boxes), y + min(b[2] for b in boxes),
               x + max(b[3] for b in boxes), y + max(b[4] for b in boxes))
        via = {"cut": boxes[0][0], "box": box, "cuts": len(boxes), "current": 0.0, "rows": 0, "peak": 0.0, "at": (x, y)}
        reach = VIA_REACH * units
        via_index.add(via["cut"], box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach, via)
        vias.append(via)
        for layer, x0, y0, x1, y1 in shapes:
            if layers.get(layer, {}).get("type") == "ROUTING":
                index.add(layer, x + x0, y + y0, x + x1, y + y1, (layer, x + x0, y + y0, x + x1, y + y1, "via metal"))

    # wires: on the net's own shapes and macros first, then on core cell pins near what is left
    wires = []
    unmatched = []
    for row in rows:
        if row[1] == row[4]:
            found = wire_width(index, row[1], *row[2:4], *row[5:7])
            (wires if found else unmatched).append((row, found))
    if unmatched:
        near = {cell for row, _ in unmatched for cell in index.cells(*row[2:4], *row[5:7])}
        for shape in instance_shapes(components, macros, wiring, units, lambda kind, *box: kind == "CORE" and
                                     any(cell in near for cell in index.cells(*box))):
            index.add(shape[0], *shape[1:5], shape)
        retry = [(row, wire_width(index, row[1], *row[2:4], *row[5:7])) for row, _ in unmatched]
        wires += [(row, found) for row, found in retry if found]
        unmatched = [(row, found) for row, found in retry if not found]

    # vias: rows summed over the via whose cuts they reach
    for row in rows:
        number, layer0, x0, y0, layer1, x1, y1, current = row
        if layer0 == layer1:
            continue
        if (layer0, layer1) not in cuts:
            raise CheckError(f"{path} line {number}: {layer0} and {layer1} are not neighbouring layers")
        best = None
        for via in via_index.near(cuts[layer0, layer1], x0, y0, x1, y1):
            left, low, right, high = via["box"]
            gap = max(left - x0, x0 - right, low - y0, y0 - high, left - x1, x1 - right, low - y1, y1 - high, 0)
            if gap <= VIA_REACH * units and (best is None or gap < best[0]):
                best = (gap, via)
        if best is None:
            unmatched.append((row, None))
            continue
        best[1]["current"] += current
        best[1]["rows"] += 1
        best[1]["peak"] = max(best[1]["peak"], current)
    if unmatched:
        lines = [f"  line {row[0]}: {row[1]} ({row[2] / units:.3f}, {row[3] / units:.3f}) to "
                 f"{row[4]} ({row[5] / units:.3f}, {row[6] / units:.3f}), {row[7]:.3e} A" for row, _ in unmatched[:5]]
        raise CheckError(f"{path}: {len(unmatched)} rows lie on no wire or via of net {net}\n" + "\n".join(lines))

    # ratios
    items = []
    for row, (width, source) in wires:
        allowed = limit(layers, row[1]) * width / units * 1e-3
        where = ((row[2] + row[5]) / 2 / units, (row[3] + row[6]) / 2 / units)
        items.append((row[1], row[7] / allowed, row[7], allowed, where, f"{width / units:g} um {source}"))
    for via in vias:
        if via["rows"]:
            allowed = limit(layers, via["cut"]) * via["cuts"] * 1e-3
            where = (via["at"][0] / units, via["at"][1] / units)
            items.append((via["cut"], via["current"] / allowed, via["current"], allowed, where,
                          f"{via['cuts']} cuts, {via['rows']} rows", via["peak"] * via["cuts"] / allowed))
    return items


def limit(layers, layer):
    if layers[layer]["limit"] is None:
        raise CheckError(f"the LEF gives no DCCURRENTDENSITY for {layer}, which carries current")
    return layers[layer]["limit"]


def describe(item):
    return (f"{item[0]} {item[1]:.3f} at ({item[4][0]:.3f}, {item[4][1]:.3f}): "
            f"{item[2] * 1e3:.4f} mA of {item[3] * 1e3:.3f} mA, {item[5]}")


def main():
    args = parse_args()
    started = time.time()
    try:
        files = dict(entry.partition("=")[::2] for entry in args.current)
        if not all(files.values()):
            raise CheckError("--current takes NET=CSV")
        layers, cuts, lef_vias, macros = read_lefs(args.lef)
        units, components, wiring = read_def(args.def_file, set(files), lef_vias)
        print(f"check_em: {args.def_file} read in {time.time() - started:.0f} s, {len(components)} instances")
        results = {}
        for net, path in files.items():
            rows = read_rows(path, layers, units)
            counts = defaultdict(int)
            for row in rows:
                counts[cuts.get((row[1], row[4]), row[1])] += 1
            results[net] = (counts, check_net(net, rows, wiring[net], components, macros, layers, cuts, units, path))
    except CheckError as error:
        print(f"check_em: ERROR: {error}", file=sys.stderr)
        print("check_em: ERROR: the check could not run", file=sys.stderr)
        return 2

    # limits
    print("\nLimits, from DCCURRENTDENSITY AVERAGE of the technology LEF:")
    used = {item[0] for _, items in results.values() for item in items}
    for name, layer in layers.items():
        if name in used:
            unit = "mA per um of width" if layer["type"] == "ROUTING" else "mA per cut"
            note = f"   (LEF comment: {layer['note']})" if layer["note"] else ""
            print(f"  {name:<10} {layer['limit']:g} {unit}{note}")
    print("The LEF states no temperature or lifetime. The kit's process specification (section 2.15,\n"
          "Maximum Current Densities) gives the same figures for 11 years at 105 C, and the via figures\n"
          "in mA per via, so cut layers are read per cut. A wire may carry its figure times its drawn width,\n"
          "and a via its figure times its cuts.")

    # table
    over = []
    print(f"\n{'net':<5}{'layer':<11}{'rows':>8}{'checked':>9}{'worst':>8}{'mA':>9}{'limit mA':>10}"
          f"  {'at (um)':<22}{'width or cuts':<34}{'over':>5}")
    for net, (counts, items) in results.items():
        by_layer = defaultdict(list)
        for item in items:
            by_layer[item[0]].append(item)
        for layer in [name for name in layers if name in counts]:
            worst = max(by_layer[layer], key=lambda item: item[1])
            failing = [item for item in by_layer[layer] if item[1] > 1.0]
            over += failing
            at = f"({worst[4][0]:.3f}, {worst[4][1]:.3f})"
            print(f"{net:<5}{layer:<11}{counts[layer]:>8}{len(by_layer[layer]):>9}{worst[1]:>8.3f}"
                  f"{worst[2] * 1e3:>9.4f}{worst[3] * 1e3:>10.3f}  {at:<22}{worst[5]:<34}{len(failing):>5}")
        for item in sorted(items, key=lambda item: -item[1])[:args.top]:
            print(f"  {net} {describe(item)}")
        single = max((item for item in items if len(item) > 6), key=lambda item: item[6], default=None)
        if single:
            print(f"  {net} worst via row taken as one cut: {single[6]:.3f} on {single[0]} at "
                  f"({single[4][0]:.3f}, {single[4][1]:.3f})")
    print("checked: rows for wires, vias for cut layers (a via's rows are summed)")
    print(f"\ncheck_em: {time.time() - started:.0f} s")
    if over:
        for item in sorted(over, key=lambda item: -item[1])[:20]:
            print(f"check_em: over the limit: {describe(item)}")
        print(f"check_em: FAIL: {len(over)} wires or vias carry more than their DC limit")
        return 1
    print("check_em: PASS: every wire and via is inside its DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
