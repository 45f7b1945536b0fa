#!/usr/bin/env python3
"""Cells that each layout stage adds, removes or resizes, by kind, from the stages' DEFs."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}

# Kinds of the cells that the router makes, by the leaf of the instance name
ROUTER_NAMES = [
    ("clock buffers and inverters", re.compile(r"clkbuf_|clkload\d|clk_trunk\d|clk_out_leaf$")),
    ("hold buffers", re.compile(r"hold\d")),
    ("repair buffers and clones",
     re.compile(r"(rebuffer|split|clone|wire|fanout|load_slew|max_cap|input|output|place)\d")),
    ("logic rebuilt by setup repair", re.compile(r"remap\d")),
    ("antenna diodes", re.compile(r"ANTENNA")),
    ("fill cells", re.compile(r"FILLER")),
    ("tap and endcap cells", re.compile(r"TAP|PHY")),
]
NETLIST_NAME = re.compile(r"_\d+_$")
KINDS = [kind for kind, _ in ROUTER_NAMES] + ["clock gates", "logic", "other", "SRAMs", "pad ring"]
MACRO_KINDS = ("SRAMs", "pad ring")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"UNPLACED", "SOURCE", "WEIGHT", "REGION", "EEQMASTER", "PROPERTY", "HALO",
                     "ROUTEHALO", "MASKSHIFT"}
PUNCTUATION = {"-", "+", ";", "(", ")"}
# LEF blocks that end with END and their own name, or with END and the keyword
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "SITE"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK", "NOISETABLE",
                  "CORRECTIONTABLE", "IRDROP", "ARRAY", "BEGINEXT"}


class CellError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="DEF", help="DEF of each stage, in stage order")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with the size of every master placed, and the row site (repeat)")
    return parser.parse_args()


def lef_tokens(line):
    return line.partition("#")[0].replace(";", " ; ").split()


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CellError(f"cannot read {path}: {error.strerror}")
        index = 0
        while index < len(lines):
            tokens = lef_tokens(lines[index])
            index += 1
            if not tokens or tokens[-1] == ";":
                continue
            keyword = tokens[0]
            if keyword in NAMED_BLOCKS and len(tokens) > 1:
                end = ["END", tokens[1]]
            elif keyword in KEYWORD_BLOCKS:
                end = ["END", keyword]
            else:
                continue
            block_start = index
            while index < len(lines) and lef_tokens(lines[index])[:2] != end:
                index += 1
            if index == len(lines):
                raise CellError(f"{path}:{block_start}: {keyword} {tokens[1:2]} has no {' '.join(end)}")
            body = [lef_tokens(line) for line in lines[block_start:index]]
            index += 1
            if keyword == "MACRO":
                masters[tokens[1]] = macro_outline(path, block_start, tokens[1], body)
            elif keyword == "SITE":
                for words in body:
                    if words[:1] == ["SIZE"]:
                        try:
                            sites[tokens[1]] = (float(words[1]), float(words[3]))
                        except (IndexError, ValueError):
                            raise CellError(f"{path}:{block_start}: SITE {tokens[1]} has an unreadable SIZE")
    return masters, sites


def macro_outline(path, line, name, body):
    # CLASS and SIZE count only at the macro's own level, not inside a PIN, PORT or OBS.
    depth = 0
    outline = {"class": "", "size": None}
    for words in body:
        if not words:
            continue
        if words[0] in ("PIN", "OBS", "PORT") and words[-1] != ";":
            depth += 1
        elif words[0] == "END":
            depth -= 1
        elif depth == 0 and words[0] == "CLASS":
            outline["class"] = " ".join(words[1:-1])
        elif depth == 0 and words[0] == "SIZE":
            try:
                outline["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise CellError(f"{path}:{line}: MACRO {name} has an unreadable SIZE")
    if outline["size"] is None:
        raise CellError(f"{path}:{line}: MACRO {name} has no SIZE")
    return outline


def parse_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        return None
    if tokens[1] in PUNCTUATION or tokens[2] in PUNCTUATION:
        return None
    place = None
    index = 3
    last = len(tokens) - 1
    while index < last:
        if tokens[index] != "+" or index + 1 == last:
            return None
        keyword = tokens[index + 1]
        if keyword in PLACEMENTS:
            group = tokens[index + 2:index + 7]
            if len(group) != 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTATIONS:
                return None
            try:
                place = (int(group[1]), int(group[2]), group[4])
            except ValueError:
                return None
            index += 7
        elif keyword in COMPONENT_OPTIONS:
            index += 2
            while index < last and tokens[index] != "+":
                index += 1
        else:
            return None
    return tokens[1], tokens[2], place


def parse_row(tokens):
    # ROW name site x y orientation [DO n BY m [STEP dx dy]] ;
    try:
        x, y = int(tokens[3]), int(tokens[4])
        columns = rows = 1
        step_x = step_y = 0
        if tokens[6:7] == ["DO"]:
            columns, rows = int(tokens[7]), int(tokens[9])
            if tokens[10:11] == ["STEP"]:
                step_x, step_y = int(tokens[11]), int(tokens[12])
    except (IndexError, ValueError):
        return None
    if tokens[-1] != ";" or tokens[5] not in ORIENTATIONS:
        return None
    return tokens[2], x, y, columns, rows, step_x, step_y


def def_number(path, number, tokens, index):
    try:
        return int(tokens[index])
    except (IndexError, ValueError):
        raise CellError(f"{path}:{number}: unparsable line: {' '.join(tokens)}")


def read_def(path):
    units = None
    rows = []
    cells = {}
    expected = None
    statement = []
    start = 0
    finished = False
    try:
        handle = open(path)
    except OSError as error:
        raise CellError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            for position, token in enumerate(tokens):
                if token.startswith("#"):
                    tokens = tokens[:position]
                    break
            if not tokens:
                continue
            if expected is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = def_number(path, number, tokens, 3)
                elif tokens[0] == "ROW":
                    row = parse_row(tokens)
                    if row is None:
                        raise CellError(f"{path}:{number}: unparsable ROW: {line.strip()}")
                    rows.append(row)
                elif tokens[0] == "COMPONENTS":
                    expected = def_number(path, number, tokens, 1)
                continue
            if tokens[:2] == ["END", "COMPONENTS"] and not statement:
                finished = True
                break
            if not statement:
                start = number
            statement += tokens
            if statement[-1] != ";":
                continue
            component = parse_component(statement)
            if component is None:
                raise CellError(f"{path}:{start}: unparsable line in COMPONENTS: {' '.join(statement)}")
            name, master, place = component
            if name in cells:
                raise CellError(f"{path}:{start}: instance {name} appears twice")
            cells[name] = (master, place)
            statement = []

    # The rows are read ahead of COMPONENTS, where the writers put them.
    if units is None:
        raise CellError(f"{path}: no UNITS DISTANCE MICRONS")
    if expected is None:
        raise CellError(f"{path}: no COMPONENTS section")
    if not finished:
        raise CellError(f"{path}: COMPONENTS ends without END COMPONENTS")
    if len(cells) != expected:
        raise CellError(f"{path}: COMPONENTS announces {expected} cells and holds {len(cells)}")
    if not rows:
        raise CellError(f"{path}: no ROW ahead of COMPONENTS")
    return {"path": path, "units": units, "rows": rows, "cells": cells}


def check_masters(design, masters):
    missing = Counter(master for master, _ in design["cells"].values() if master not in masters)
    if missing:
        listed = ", ".join(f"{master} ({count})" for master, count in missing.most_common(8))
        raise CellError(f"{design['path']}: {sum(missing.values())} cells have a master in none of the LEFs: "
                        f"{listed}")


def kind_of(name, master, masters):
    lef_class = masters[master]["class"]
    if lef_class.startswith("BLOCK"):
        return "SRAMs"
    if lef_class.startswith(("PAD", "COVER")):
        return "pad ring"
    if lef_class == "CORE SPACER":
        return "fill cells"
    if lef_class == "CORE ANTENNACELL":
        return "antenna diodes"
    if lef_class.startswith("ENDCAP") or lef_class == "CORE WELLTAP":
        return "tap and endcap cells"
    if master in CLOCK_GATES:
        return "clock gates"
    leaf = re.split(r"[./]", name)[-1]
    for kind, pattern in ROUTER_NAMES:
        if pattern.match(leaf):
            return kind
    if leaf != name or NETLIST_NAME.match(name):
        return "logic"
    return "other"


def name_prefix(name):
    return re.match(r"\D*", name).group(0) or name


def area(master, masters):
    width, height = masters[master]["size"]
    return width * height


def core_box(design, sites):
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        if site not in sites:
            raise CellError(f"{design['path']}: row site {site} is in none of the LEFs")
        width, height = sites[site]
        units = design["units"]
        boxes.append((x / units, y / units,
                      x / units + (columns - 1) * step_x / units + width,
                      y / units + (rows - 1) * step_y / units + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlap(cell, box, masters, units):
    master, place = cell
    width, height = masters[master]["size"]
    if place is None:
        return width * height
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / units, y / units
    dx = min(left + width, box[2]) - max(left, box[0])
    dy = min(bottom + height, box[3]) - max(bottom, box[1])
    return max(dx, 0.0) * max(dy, 0.0)


def summary(design, masters, sites):
    box = core_box(design, sites)
    core = (box[2] - box[0]) * (box[3] - box[1])
    cells = fill = macros = blocked = 0.0
    for name, cell in design["cells"].items():
        kind = kind_of(name, cell[0], masters)
        size = area(cell[0], masters)
        if kind in MACRO_KINDS:
            macros += size if kind == "SRAMs" else 0.0
            blocked += overlap(cell, box, masters, design["units"])
        elif kind == "fill cells":
            fill += size
        else:
            cells += size
    return {"cells": cells, "fill": fill, "srams": macros, "core": core,
            "utilization": (cells + macros) / core, "free": cells / (core - blocked)}


def print_table(header, rows, left=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column < left else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


def compare(before, after, masters):
    added = defaultdict(list)
    removed = defaultdict(list)
    resized = defaultdict(list)
    delta = defaultdict(float)
    for name, (master, _) in after["cells"].items():
        kind = kind_of(name, master, masters)
        if name not in before["cells"]:
            added[kind].append(name)
            delta[kind] += area(master, masters)
        elif before["cells"][name][0] != master:
            resized[kind].append(name)
            delta[kind] += area(master, masters) - area(before["cells"][name][0], masters)
    for name, (master, _) in before["cells"].items():
        if name not in after["cells"]:
            kind = kind_of(name, master, masters)
            removed[kind].append(name)
            delta[kind] -= area(master, masters)
    count = Counter(kind_of(name, master, masters) for name, (master, _) in after["cells"].items())

    print(f"{before['path']} -> {after['path']}")
    rows = []
    for kind in KINDS:
        if added[kind] or removed[kind] or resized[kind] or count[kind]:
            rows.append([kind, f"{len(added[kind]):,}", f"{len(removed[kind]):,}", f"{len(resized[kind]):,}",
                         f"{delta[kind]:+,.1f}", f"{count[kind]:,}"])
    rows.append(["total", f"{sum(map(len, added.values())):,}", f"{sum(map(len, removed.values())):,}",
                 f"{sum(map(len, resized.values())):,}", f"{sum(delta.values()):+,.1f}",
                 f"{len(after['cells']):,}"])
    print_table(["kind", "added", "removed", "resized", "area (um2)", "cells after"], rows)

    others = Counter()
    for change, names in (("added", added), ("removed", removed), ("resized", resized)):
        for name in names["other"]:
            others[name_prefix(name), change] += 1
    if others:
        print("other, by name prefix: " + ", ".join(
            f"{prefix} ({number} {change})" for (prefix, change), number in sorted(others.items())))
    print()


def main():
    args = parse_args()
    try:
        if len(args.defs) < 2:
            raise CellError("needs the DEFs of two stages or more, in stage order")
        masters, sites = read_lefs(args.lef)
        designs = []
        for path in args.defs:
            design = read_def(path)
            check_masters(design, masters)
            designs.append(design)
        for before, after in zip(designs, designs[1:]):
            compare(before, after, masters)

        # Utilization as the floorplan takes it: cells and SRAMs over the whole core. The second
        # figure leaves the SRAMs (and any pad inside the rows) out of the core instead.
        print("The core is the ROW extent, and the standard cells leave out the fill cells.")
        rows = []
        other_prefixes = []
        for design in designs:
            figures = summary(design, masters, sites)
            others = Counter(name_prefix(name) for name, (master, _) in design["cells"].items()
                             if kind_of(name, master, masters) == "other")
            other_prefixes.append(others)
            rows.append([design["path"], f"{figures['cells']:,.1f}", f"{figures['fill']:,.1f}",
                         f"{figures['srams']:,.1f}", f"{figures['core']:,.1f}",
                         f"{100 * figures['utilization']:.1f}%", f"{100 * figures['free']:.1f}%",
                         f"{sum(others.values()):,}"])
        print_table(["DEF", "std cells (um2)", "fill (um2)", "SRAMs (um2)", "core (um2)",
                     "(cells+SRAMs)/core", "cells/(core-SRAMs)", "other"], rows)
        for design, others in zip(designs, other_prefixes):
            if others:
                print(f"other in {design['path']}: " + ", ".join(
                    f"{prefix} ({number})" for prefix, number in sorted(others.items())))
    except CellError as error:
        print(f"cell_changes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
