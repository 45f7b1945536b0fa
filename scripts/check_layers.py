#!/usr/bin/env python3
"""Signal and clock wiring of the routed chip on the signal layers, with the pad pins above counted."""

import argparse
import bisect
import os
import re
import sys
from collections import Counter, defaultdict

PASS, VIOLATION, UNREADABLE = 0, 1, 2
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRE_KEYWORDS = WIRE_KEYWORDS | {"SHIELD"}
SUPPLY_USES = {"POWER", "GROUND"}
# net options that this check reads past, with the number of words that follow the keyword
NET_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "SHIELDNET": 1, "XTALK": 1,
               "FIXEDBUMP": 0, "FREQUENCY": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
# LEF blocks that end with END and their own name, or with END and the keyword
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "SITE"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "NOISETABLE", "CORRECTIONTABLE", "IRDROP"}
OPENERS = NAMED_BLOCKS | KEYWORD_BLOCKS | {"PIN", "PORT", "OBS", "END"}
LISTED = 40


class Unreadable(Exception):
    pass


def parse_args():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    platform_lef = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 pass, 1 a signal or clock wire or via outside the signal layers, "
               "2 a file or section that can't be read, or a line of NETS that can't be parsed.")
    parser.add_argument("def_file", nargs="?", default="build/pnr/final.def", metavar="DEF",
                        help="routed DEF (default: %(default)s)")
    parser.add_argument("--tech-lef", default=os.path.join(platform_lef, "sg13g2_tech.lef"),
                        help="technology LEF with the layers and vias (default: %(default)s)")
    parser.add_argument("--pad-lef", action="append",
                        help="LEF of the pad and bond pad cells (repeat; default: the kit's I/O LEF "
                             "and the platform's bondpad_70x70.lef)")
    parser.add_argument("--bottom-layer", default="Metal1")
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()
    if not args.pad_lef:
        args.pad_lef = [os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_io", "lef", "sg13g2_io.lef"),
                        os.path.join(platform_lef, "bondpad_70x70.lef")]
    return args


def lef_statements(path):
    """Statements of a LEF file as (line, words), without comments; a block opener stands alone."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    words = []
    start = 0
    for number, line in enumerate(lines, 1):
        for token in LEF_TOKEN.findall(line.partition("#")[0]):
            if not words:
                start = number
                # keywords are case-insensitive in LEF (the kit writes "Via" and "ViaRULE")
                token = token.upper()
            if token == ";":
                yield start, words
                words = []
            else:
                words.append(token)
        # block openers and END lines carry no semicolon
        if words and start == number and words[0] in OPENERS:
            yield start, words
            words = []
    if words:
        raise Unreadable(f"{path}:{start}: statement without ';'")


def read_tech_lef(path):
    """Layers in order with their types, and each via's layers."""
    layers = {}
    vias = {}
    block = None
    for line, words in lef_statements(path):
        if block is None:
            if words[0] == "LAYER" and len(words) == 2:
                block = ("LAYER", words[1])
                layers[words[1]] = None
            elif words[0] == "VIA" and len(words) >= 2:
                block = ("VIA", words[1])
                vias[words[1]] = []
            elif words[0] in NAMED_BLOCKS and len(words) >= 2:
                block = (words[0], words[1])
            elif words[0] in KEYWORD_BLOCKS:
                block = (words[0], words[0])
            continue
        kind, name = block
        if words[0] == "END" and words[1:2] == [name]:
            block = None
        elif kind == "LAYER" and words[0] == "TYPE" and layers[name] is None:
            layers[name] = words[1]
        elif kind == "VIA" and words[0] == "LAYER" and len(words) == 2:
            vias[name].append(words[1])
        elif kind == "VIA" and words[0] == "LAYERS":
            vias[name] += words[1:4]
    if block is not None:
        raise Unreadable(f"{path}: {block[0]} {block[1]} has no END")
    if not any(kind == "ROUTING" for kind in layers.values()):
        raise Unreadable(f"{path}: no routing layer")
    return list(layers.items()), {name: set(names) for name, names in vias.items()}


def read_pad_lefs(paths):
    """Pin shapes of every macro, as {master: {pin: Counter(layer)}}."""
    masters = {}
    for path in paths:
        depth = []
        master = pin = layer = None
        for line, words in lef_statements(path):
            keyword = words[0]
            if keyword == "MACRO" and not depth:
                master = words[1]
                masters[master] = defaultdict(Counter)
                depth = ["MACRO"]
            elif not depth:
                continue
            elif keyword == "PIN" and depth == ["MACRO"]:
                pin = words[1]
                depth.append("PIN")
            elif keyword in ("PORT", "OBS"):
                depth.append(keyword)
                layer = None
            elif keyword == "END":
                depth.pop()
            elif depth[-1] == "PORT" and depth[-2] == "PIN" and keyword == "LAYER":
                layer = words[1]
            elif depth[-1] == "PORT" and depth[-2] == "PIN" and keyword in ("RECT", "POLYGON", "PATH"):
                if layer is None:
                    raise Unreadable(f"{path}:{line}: {master} pin {pin} has a shape before its LAYER")
                masters[master][pin][layer] += 1
        if depth:
            raise Unreadable(f"{path}: MACRO {master} has no END")
    if not masters:
        raise Unreadable(f"no MACRO in {', '.join(paths)}")
    return masters


class Statement:
    """Words of one DEF statement, with the line that each word came from."""

    def __init__(self):
        self.words = []
        self.starts = []
        self.lines = []

    def add(self, number, words):
        self.starts.append(len(self.words))
        self.lines.append(number)
        self.words += words

    def line(self, index):
        return self.lines[max(0, bisect.bisect_right(self.starts, index) - 1)]


def def_statements(path, wanted):
    """(section, header words, Statement) for each statement in the wanted sections."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    section = None
    statement = Statement()
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.partition("#")[0].split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted and len(words) >= 2:
                    section = words[0]
                    yield section, words, None
                continue
            if words[:2] == ["END", section]:
                if statement.words:
                    raise Unreadable(f"{path}:{statement.lines[0]}: statement in {section} has no ';'")
                yield section, words, "END"
                section = None
                continue
            while ";" in words:
                cut = words.index(";") + 1
                statement.add(number, words[:cut])
                yield section, None, statement
                statement = Statement()
                words = words[cut:]
            if words:
                statement.add(number, words)
    if section is not None:
        raise Unreadable(f"{path}: {section} has no END {section}")


class Layers:
    """The signal layers and what lies outside them."""

    def __init__(self, stack, vias, bottom, top):
        names = [name for name, _ in stack]
        routing = [name for name, kind in stack if kind == "ROUTING"]
        for name in (bottom, top):
            if name not in routing:
                raise Unreadable(f"{name} is no routing layer of the technology LEF")
        low, high = names.index(bottom), names.index(top)
        self.kinds = dict(stack)
        self.order = {name: index for index, name in enumerate(names)}
        self.allowed = {name for name in names[low:high + 1] if self.kinds[name] in ("ROUTING", "CUT")}
        self.top_index = high
        self.vias = dict(vias)
        self.bottom, self.top = bottom, top

    def above(self, layer):
        return self.order.get(layer, -1) > self.top_index

    def via_outside(self, via):
        return sorted(self.vias[via] - self.allowed, key=lambda name: self.order.get(name, 0))

    def add_def_vias(self, vias):
        for name, layers in vias.items():
            unknown = layers - set(self.kinds)
            if unknown:
                raise Unreadable(f"via {name} of the DEF names unknown layers {' '.join(sorted(unknown))}")
            self.vias[name] = layers


def parse_def_via(statement):
    words = statement.words
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise Unreadable(f"line {statement.line(0)}: unparsable via definition")
    layers = set()
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "LAYERS":
                layers.update(words[index + 2:index + 5])
            elif keyword in ("RECT", "POLYGON"):
                layers.add(words[index + 2])
    if not layers:
        raise Unreadable(f"line {statement.line(0)}: via {words[1]} has no layers")
    return words[1], layers


class NetReader:
    """Reads one NETS statement: its connections, USE and every wire, patch and via."""

    def __init__(self, layers, path):
        self.layers = layers
        self.path = path

    def fail(self, statement, index, text):
        raise Unreadable(f"{self.path}:{statement.line(index)}: {text}")

    def read(self, statement):
        try:
            return self.read_net(statement)
        except IndexError:
            self.fail(statement, len(statement.words) - 1, "net ends before its wiring does")

    def read_net(self, statement):
        words = statement.words
        if len(words) < 3 or words[0] != "-" or words[1] in ("(", "+", ";") or words[-1] != ";":
            self.fail(statement, 0, "unparsable net in NETS")
        net = {"name": words[1], "use": "SIGNAL", "pins": [], "segments": Counter(), "vias": Counter(),
               "patches": Counter(), "outside": []}
        index = 2
        while words[index] == "(":
            try:
                close = words.index(")", index)
            except ValueError:
                self.fail(statement, index, f"net {net['name']}: connection without ')'")
            inner = words[index + 1:close]
            if len(inner) not in (2, 4) or (len(inner) == 4 and inner[2:] != ["+", "SYNTHESIZED"]):
                self.fail(statement, index, f"net {net['name']}: unparsable connection {' '.join(inner)}")
            net["pins"].append((inner[0], inner[1]))
            index = close + 1
        while words[index] != ";":
            if words[index] != "+" or index + 1 >= len(words) - 1:
                self.fail(statement, index, f"net {net['name']}: unexpected '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword == "USE":
                net["use"] = words[index]
                index += 1
            elif keyword in WIRE_KEYWORDS:
                index = self.read_wiring(statement, index, net)
            elif keyword in NET_OPTIONS:
                index += NET_OPTIONS[keyword]
            elif keyword == "PROPERTY":
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                # SUBNET, VPIN and MUSTJOIN can carry wiring of their own, which this check does not read.
                self.fail(statement, index - 1, f"net {net['name']}: option {keyword} is not read by this check")
        return net

    def read_wiring(self, statement, index, net):
        words = statement.words
        while True:
            layer = words[index]
            if self.layers.kinds.get(layer) != "ROUTING":
                self.fail(statement, index, f"net {net['name']}: '{layer}' is no routing layer of the technology LEF")
            self.judge_layer(statement, index, net, layer)
            index += 1
            if words[index] == "TAPER":
                index += 1
            elif words[index] == "TAPERRULE":
                index += 2
            if words[index] == "STYLE":
                index += 2
            last_point = False
            while True:
                word = words[index]
                if word == "(":
                    point = words[index + 1:index + 5]
                    size = point.index(")") if ")" in point else -1
                    if size not in (2, 3) or not all(value == "*" or NUMBER.match(value) for value in point[:size]):
                        self.fail(statement, index, f"net {net['name']}: unparsable point")
                    if last_point:
                        net["segments"][layer] += 1
                    last_point = True
                    index += size + 2
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    box = words[index + 1:index + 7]
                    if len(box) != 6 or box[0] != "(" or box[5] != ")" or not all(NUMBER.match(v) for v in box[1:5]):
                        self.fail(statement, index, f"net {net['name']}: unparsable RECT")
                    net["patches"][layer] += 1
                    index += 7
                elif word == "VIRTUAL":
                    index += 5
                elif word == "NEW":
                    index += 1
                    break
                elif word in ("+", ";"):
                    return index
                elif word in self.layers.vias:
                    net["vias"][word] += 1
                    outside = self.layers.via_outside(word)
                    if outside:
                        net["outside"].append((f"via {word} ({' '.join(outside)})", statement.line(index)))
                    routing = [name for name in self.layers.vias[word] if self.layers.kinds.get(name) == "ROUTING"]
                    if layer in routing and len(routing) == 2:
                        layer = routing[1 - routing.index(layer)]
                    index += 1
                    if words[index] in ORIENTATIONS:
                        index += 1
                else:
                    self.fail(statement, index, f"net {net['name']}: '{word}' is no via of the DEF or the technology LEF")

    def judge_layer(self, statement, index, net, layer):
        if layer not in self.layers.allowed:
            net["outside"].append((f"wire on {layer}", statement.line(index)))


def pin_layers(statement, layers):
    words = statement.words
    found = set()
    for index, word in enumerate(words[:-2]):
        if word == "+" and words[index + 1] in ("LAYER", "POLYGON"):
            found.add(words[index + 2])
        elif word == "+" and words[index + 1] == "VIA" and words[index + 2] in layers.vias:
            found.update(layers.vias[words[index + 2]])
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    return words[1], use, found


def special_net(statement, layers):
    """Name, USE, connections and the layers of the wiring of one SPECIALNETS statement."""
    words = statement.words
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.append(tuple(words[index + 1:index + 3]))
        index = close + 1
    use = None
    shapes = Counter()
    for position in range(index, len(words) - 1):
        word, following = words[position], words[position + 1]
        if word == "USE" and words[position - 1] == "+":
            use = following
        elif word in SPECIAL_WIRE_KEYWORDS | {"NEW"} and following in layers.kinds:
            shapes[following] += 1
        elif word in ("RECT", "POLYGON") and following in layers.kinds:
            shapes[following] += 1
        elif word in layers.vias and words[position - 1] not in ("VIA", "+"):
            for name in layers.vias[word]:
                shapes[name] += 1
    return words[1], use, pins, shapes


def pad_pins_above(pins, components, pad_masters, layers):
    """Pad and bond pad pins among the connections, with their shapes above the top layer."""
    found = []
    for instance, pin in pins:
        master = components.get(instance)
        if master not in pad_masters:
            continue
        shapes = {layer: count for layer, count in pad_masters[master].get(pin, {}).items() if layers.above(layer)}
        if shapes:
            found.append((instance, pin, master, shapes))
    return found


def layer_sum(counter, layers):
    items = sorted(counter.items(), key=lambda item: layers.order.get(item[0], 0))
    return ", ".join(f"{name} {count:,}" for name, count in items) or "none"


def check(args):
    for path in [args.def_file, args.tech_lef] + args.pad_lef:
        if not os.path.isfile(path):
            raise Unreadable(f"no such file: {path}")
    stack, tech_vias = read_tech_lef(args.tech_lef)
    layers = Layers(stack, tech_vias, args.bottom_layer, args.top_layer)
    pad_masters = read_pad_lefs(args.pad_lef)

    components = {}
    def_vias = {}
    pins = []
    specials = []
    nets = Counter()
    uses = Counter()
    segments, vias, patches = Counter(), Counter(), Counter()
    unrouted = []
    outside = []
    pad_pins = []
    seen = set()
    reader = NetReader(layers, args.def_file)

    wanted = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
    for section, header, statement in def_statements(args.def_file, wanted):
        if statement is None:
            seen.add(section)
            continue
        if statement == "END":
            if section == "VIAS":
                layers.add_def_vias(def_vias)
            continue
        if section == "VIAS":
            name, via_layers = parse_def_via(statement)
            def_vias[name] = via_layers
        elif section == "COMPONENTS":
            if len(statement.words) < 3 or statement.words[0] != "-":
                raise Unreadable(f"{args.def_file}:{statement.line(0)}: unparsable component")
            components[statement.words[1]] = statement.words[2]
        elif section == "PINS":
            pins.append(pin_layers(statement, layers))
        elif section == "SPECIALNETS":
            specials.append(special_net(statement, layers))
        elif section == "NETS":
            net = reader.read(statement)
            if net["use"] in SUPPLY_USES:
                nets["supply"] += 1
                continue
            nets["judged"] += 1
            uses[net["use"]] += 1
            segments.update(net["segments"])
            vias.update(net["vias"])
            patches.update(net["patches"])
            if not net["segments"] and not net["vias"] and not net["patches"]:
                unrouted.append(net["name"])
            for what, line in net["outside"]:
                outside.append((net["name"], what, line))
            for found in pad_pins_above(net["pins"], components, pad_masters, layers):
                pad_pins.append(("NETS", net["name"]) + found)

    for section in ("NETS", "COMPONENTS"):
        if section not in seen:
            raise Unreadable(f"{args.def_file}: no {section} section")
    if not segments and not vias:
        raise Unreadable(f"{args.def_file}: no routed wiring in NETS, so this is no routed DEF")

    print(f"layer check of {args.def_file}: signal and clock wiring on {layers.bottom} to {layers.top}")
    print()
    print(f"NETS: {nets['judged']:,} signal and clock nets judged "
          f"({', '.join(f'USE {use} {count:,}' for use, count in sorted(uses.items()))}), "
          f"{len(unrouted):,} of them without wiring; {nets['supply']:,} supply nets not judged")
    if 0 < len(unrouted) <= LISTED:
        print(f"  without wiring: {' '.join(unrouted)}")
    print(f"  wire segments: {layer_sum(segments, layers)}")
    print(f"  patches: {layer_sum(patches, layers)}")
    cut_counts = Counter()
    for name, count in vias.items():
        cuts = [layer for layer in layers.vias[name] if layers.kinds.get(layer) == "CUT"]
        cut_counts["+".join(cuts) or name] += count
    print(f"  vias by cut layer: {layer_sum(cut_counts, layers)} ({len(vias)} via masters)")

    # Signal nets between a port, its pad and its bond pad are kept with the supply nets in SPECIALNETS.
    supply = [entry for entry in specials if entry[1] in SUPPLY_USES]
    special_signals = [entry for entry in specials if entry[1] not in SUPPLY_USES]
    special_shapes = Counter()
    for name, use, connections, shapes in special_signals:
        special_shapes.update(shapes)
        for found in pad_pins_above(connections, components, pad_masters, layers):
            pad_pins.append(("SPECIALNETS", name) + found)

    print()
    shape_total = Counter()
    for _, _, _, _, _, shapes in pad_pins:
        shape_total.update(shapes)
    print(f"pad and bond pad pins above {layers.top} (counted, not failed): {len(pad_pins)} pins on "
          f"{len({entry[1] for entry in pad_pins})} nets, shapes {layer_sum(shape_total, layers)}")
    by_net = defaultdict(list)
    for section, net, instance, pin, master, shapes in pad_pins:
        by_net[(section, net)].append(f"{instance}/{pin} ({master}: {' '.join(sorted(shapes, key=layers.order.get))})")
    for (section, net), entries in sorted(by_net.items()):
        print(f"  {net} [{section}]: {', '.join(entries)}")

    print()
    upper_pins = [(name, use, found) for name, use, found in pins if any(layers.above(layer) for layer in found)]
    upper_uses = Counter("supply" if use in SUPPLY_USES else "signal" for _, use, _ in upper_pins)
    upper_layers = Counter(layer for _, _, found in upper_pins for layer in found if layers.above(layer))
    print(f"top-level pins above {layers.top} (counted): {len(upper_pins)} of {len(pins)} in PINS "
          f"({upper_uses['signal']} signal, {upper_uses['supply']} supply), {layer_sum(upper_layers, layers)}")

    print()
    print(f"SPECIALNETS: out of scope. The {len(supply)} supply nets are not read; the {len(special_signals)} "
          f"signal nets listed there (ports to pads and bond pads) are counted only, with wiring "
          f"{layer_sum(special_shapes, layers)}")

    print()
    if outside:
        by_net = defaultdict(list)
        for net, what, line in outside:
            by_net[net].append((what, line))
        print(f"FAIL: {len(outside)} signal or clock wires or vias outside {layers.bottom} to {layers.top} "
              f"on {len(by_net)} nets")
        for net, entries in list(by_net.items())[:LISTED]:
            kinds = Counter(what for what, _ in entries)
            print(f"  {net}: {', '.join(f'{what} x{count}' for what, count in kinds.items())} "
                  f"(line {entries[0][1]})")
        if len(by_net) > LISTED:
            print(f"  and {len(by_net) - LISTED} more nets")
        return VIOLATION
    print(f"PASS: every signal and clock wire and via of NETS lies on {layers.bottom} to {layers.top}")
    return PASS


def main():
    args = parse_args()
    try:
        return check(args)
    except Unreadable as error:
        print(f"layer check: {error}", file=sys.stderr)
        print("FAIL: the layer check could not run", file=sys.stderr)
        return UNREADABLE


if __name__ == "__main__":
    sys.exit(main())
