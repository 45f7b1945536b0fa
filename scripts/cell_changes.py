#!/usr/bin/env python3
"""Cells that each layout stage adds, removes or resizes, and each DEF's utilization by region and cell groups."""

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
ROUTER_PATTERNS = dict(ROUTER_NAMES)

# Cell groups, in the order printed, with how each is found
GROUPS = [
    ("logic", "netlist names (_N_ and module paths) and remapN from setup repair"),
    ("flip-flops", "masters sg13g2_*df* (plain and scan flops) and latches sg13g2_dlh*, sg13g2_dll*"),
    ("clock tree buffers and inverters", "names clkbuf_*, clkload*, clk_trunk*, clk_out_leaf"),
    ("clock gates from synthesis", "masters sg13g2_slgcp_1, sg13g2_lgcp_1 without a copy suffix"),
    ("clock gate copies", "clock gate masters named *_copyN (tree stage) or *_splitN (ECO)"),
    ("clock balance delays", "names clk_balanceN (ECO)"),
    ("other cells on clock nets", "buffers, inverters, delay cells, muxes and gates traced back from every "
                                  "CLK, A_CLK and latch gate pin, with no clock name"),
    ("repair buffers", "names rebufferN, fanoutN, load_slewN, max_capN, splitN, cloneN, wireN, inputN, "
                       "outputN, placeN"),
    ("hold buffers", "names holdN"),
    ("tie cells", "masters sg13g2_tiehi, sg13g2_tielo"),
    ("antenna diodes", "LEF class CORE ANTENNACELL"),
    ("fill", "LEF class CORE SPACER (fill and decap cells)"),
    ("taps and endcaps", "LEF class ENDCAP and CORE WELLTAP"),
    ("SRAMs", "LEF class BLOCK"),
    ("pad ring", "LEF class PAD and COVER (pads, corners, pad fillers, bond pads)"),
    ("other", "none of the above"),
]
CLOCK_GROUPS = ("clock tree buffers and inverters", "clock gates from synthesis", "clock gate copies",
                "clock balance delays", "other cells on clock nets")
FLIP_FLOPS = re.compile(r"sg13g2_(s?df|dl[hl])")
TIE_CELLS = {"sg13g2_tiehi", "sg13g2_tielo"}
GATE_COPY = re.compile(r"_(copy|split)\d+$")
BALANCE_NAME = re.compile(r"clk_balance\d")
# Inputs that a clock passes through, by master
CLOCK_PASS = [
    (re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+$"), ("A",)),
    (re.compile(r"sg13g2_mux2_\d+$"), ("A0", "A1")),
    (re.compile(r"sg13g2_s?lgcp_\d+$"), ("CLK",)),
]

SRAM_MASTER = re.compile(r"RM_IHPSG13_1P_")
MACRO_HALO = 10.0
PIN_STRIP_DEPTH = 30.0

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
    parser.add_argument("defs", nargs="+", metavar="DEF",
                        help="DEF of each stage, in stage order (1_floorplan's too, whose cells are unplaced)")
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
    outline = {"class": "", "size": None, "outputs": set(), "pin_side": None}
    pin = None
    signal_heights = []
    for words in body:
        if not words:
            continue
        if words[0] in ("PIN", "OBS", "PORT") and words[-1] != ";":
            depth += 1
            if words[0] == "PIN" and depth == 1 and len(words) > 1:
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "heights": []}
        elif words[0] == "END":
            depth -= 1
            if depth == 0 and pin is not None:
                if pin["direction"] == "OUTPUT":
                    outline["outputs"].add(pin["name"])
                if pin["use"] == "SIGNAL":
                    signal_heights += pin["heights"]
                pin = None
        elif pin is not None and depth == 1 and words[0] in ("DIRECTION", "USE") and len(words) > 1:
            pin[words[0].lower()] = words[1]
        elif pin is not None and depth == 2 and words[0] == "RECT":
            try:
                y0, y1 = float(words[-4]), float(words[-2])
            except (IndexError, ValueError):
                raise CellError(f"{path}:{line}: MACRO {name} pin {pin['name']} has an unreadable RECT")
            pin["heights"].append((y0 + y1) / 2)
        elif depth == 0 and words[0] == "CLASS":
            outline["class"] = " ".join(words[1:-1])
        elif depth == 0 and words[0] == "SIZE":
            try:
                outline["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise CellError(f"{path}:{line}: MACRO {name} has an unreadable SIZE")
    if outline["size"] is None:
        raise CellError(f"{path}:{line}: MACRO {name} has no SIZE")
    middle = outline["size"][1] / 2
    low = sum(1 for height in signal_heights if height < middle)
    if signal_heights and low in (0, len(signal_heights)):
        outline["pin_side"] = "bottom" if low else "top"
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


def read_nets(path):
    net_of = {}
    expected = None
    found = 0
    name = None
    connecting = False
    try:
        handle = open(path)
    except OSError as error:
        raise CellError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if expected is None:
                if line.startswith("NETS "):
                    expected = def_number(path, number, line.split(), 1)
                continue
            if name is not None and not connecting:
                if line.rstrip().endswith(";"):
                    name = None
                continue
            tokens = line.split()
            if not tokens:
                continue
            if name is None:
                if tokens[:2] == ["END", "NETS"]:
                    break
                if tokens[0] != "-" or len(tokens) < 2:
                    raise CellError(f"{path}:{number}: unparsable line in NETS: {line.strip()}")
                name = tokens[1]
                connecting = True
                found += 1
                tokens = tokens[2:]
            # connections up to the first +
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    group = tokens[index:index + 4]
                    if group[3:4] == [")"]:
                        index += 4
                    elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                        index += 6
                    else:
                        raise CellError(f"{path}:{number}: unparsable connection in net {name}: {line.strip()}")
                    if group[1] != "PIN":
                        net_of[group[1], group[2]] = name
                elif token == "+":
                    connecting = False
                    if tokens[-1] == ";":
                        name = None
                    break
                elif token == ";" and index == len(tokens) - 1:
                    name = None
                    break
                else:
                    raise CellError(f"{path}:{number}: unparsable connection in net {name}: {line.strip()}")
        else:
            if expected is None:
                raise CellError(f"{path}: no NETS section")
            raise CellError(f"{path}: NETS ends without END NETS")
    if found != expected:
        raise CellError(f"{path}: NETS announces {expected} nets and holds {found}")
    return net_of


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


def placed_box(cell, masters, units):
    master, place = cell
    width, height = masters[master]["size"]
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return tuple(round(value, 4) for value in (x / units, y / units, x / units + width, y / units + height))


def box_overlap(first, second):
    dx = min(first[2], second[2]) - max(first[0], second[0])
    dy = min(first[3], second[3]) - max(first[1], second[1])
    return max(dx, 0.0) * max(dy, 0.0)


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(cell, box, masters, units):
    if cell[1] is None:
        return area(cell[0], masters)
    return box_overlap(placed_box(cell, masters, units), box)


def union_area(boxes):
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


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
    return {"cells": cells, "fill": fill, "srams": macros, "core": core, "blocked": blocked,
            "utilization": (cells + macros) / core, "free": cells / (core - blocked)}


def unit_name(name):
    parts = [part for part in name.split(".") if part not in ("u_core", "u_sram", "u_macro")]
    return ".".join(parts) or name


def sram_rows(design, masters):
    rows = {"north": [], "south": []}
    units = design["units"]
    for name, cell in sorted(design["cells"].items()):
        master, place = cell
        if not SRAM_MASTER.match(master):
            continue
        outline = masters[master]
        if not outline["class"].startswith("BLOCK"):
            raise CellError(f"{design['path']}: SRAM master {master} is of LEF class {outline['class']!r}")
        if place is None:
            raise CellError(f"{design['path']}: SRAM {name} is not placed")
        if place[2] not in ("N", "S", "FN", "FS"):
            raise CellError(f"{design['path']}: SRAM {name} is turned to {place[2]}, and its pin edge is not "
                            f"horizontal")
        if outline["pin_side"] is None:
            raise CellError(f"{master}: signal pins lie on both halves of the macro, or there are none")
        # pins facing south make the north row
        flipped = place[2] in ("S", "FS")
        row = "north" if (outline["pin_side"] == "bottom") != flipped else "south"
        rows[row].append((unit_name(name), placed_box(cell, masters, units), place[2]))
    for row, macros in rows.items():
        if not macros:
            raise CellError(f"{design['path']}: no SRAM of the {row} row (RM_IHPSG13_1P_* facing "
                            f"{'south' if row == 'north' else 'north'})")
        macros.sort(key=lambda macro: macro[1][0])
    return rows["north"], rows["south"]


def band_regions(row, macros, low, high, left, right):
    regions = []
    under = []
    if macros[0][1][0] > left:
        regions.append((f"{row} side west", (left, low, macros[0][1][0], high)))
    gaps = len(macros) - 1
    for index, (unit, box, _) in enumerate(macros):
        if index:
            previous_unit, previous = macros[index - 1][:2]
            if box[0] < previous[2]:
                raise CellError(f"{row} row: {previous_unit} and {unit} overlap")
            if box[0] > previous[2]:
                # North channels start at the higher bottom edge and south gaps at the lower, as the
                # blockages in flow/macros.tcl do.
                if row == "north":
                    gap_low = max(previous[1], box[1])
                    kind = "channel"
                else:
                    gap_low = min(previous[1], box[1])
                    kind = "side gap" if index in (1, gaps) else ("centre gap" if gaps == 3 else "gap")
                regions.append((f"{row} {kind} {previous_unit}|{unit}", (previous[2], gap_low, box[0], high)))
                if gap_low > low:
                    under.append(((previous[2], low, box[0], gap_low), []))
        if box[1] > low:
            under.append(((box[0], low, box[2], box[1]), [unit]))
        if box[3] < high:
            regions.append((f"{row} above {unit}", (box[0], box[3], box[2], high)))
    if macros[-1][1][2] < right:
        regions.append((f"{row} side east", (macros[-1][1][2], low, right, high)))

    # areas under neighbouring macros
    merged = []
    for box, units in under:
        if merged and merged[-1][0][2] == box[0] and merged[-1][0][1::2] == box[1::2]:
            last_box, last_units = merged[-1]
            merged[-1] = ((last_box[0], last_box[1], box[2], last_box[3]), last_units + units)
        else:
            merged.append((box, units))
    regions += [(f"{row} under {'+'.join(units)}", box) for box, units in merged]
    return sorted(regions, key=lambda region: (region[1][0], region[1][1]))


def layout_regions(design, masters, sites, halo=MACRO_HALO, depth=PIN_STRIP_DEPTH):
    core = tuple(round(value, 4) for value in core_box(design, sites))
    left, bottom, right, top = core
    north, south = sram_rows(design, masters)
    for unit, box, _ in north + south:
        if box[0] < left or box[1] < bottom or box[2] > right or box[3] > top:
            raise CellError(f"{design['path']}: SRAM {unit} reaches out of the core")
    pin_edge = south[0][1][3]
    uneven = [unit for unit, box, _ in south if abs(box[3] - pin_edge) > 1e-6]
    if uneven:
        raise CellError(f"{design['path']}: the south pin edges are not level ({', '.join(uneven)})")
    spine_top = min(box[1] for _, box, _ in north)
    band_top = min(box[1] for _, box, _ in south)
    if not bottom <= band_top < pin_edge < spine_top <= top:
        raise CellError(f"{design['path']}: the SRAM rows leave no spine between y {pin_edge:.2f} and "
                        f"{spine_top:.2f}")

    regions = [("spine", (left, pin_edge, right, spine_top))]
    regions += band_regions("north", north, spine_top, top, left, right)
    regions += band_regions("south", south, band_top, pin_edge, left, right)
    if band_top > bottom:
        regions.append(("port band", (left, bottom, right, band_top)))
    strips = [(f"pin strip {unit}", (box[0], box[1] - halo - depth, box[2], box[1])) for unit, box, _ in north]
    strips += [(f"pin strip {unit}", (box[0], box[3], box[2], box[3] + halo + depth)) for unit, box, _ in south]
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, box, _ in north + south]

    # The regions must tile the core, so the macro boxes are the only gaps.
    for index, (name, box) in enumerate(regions):
        for other, other_box in regions[index + 1:]:
            if box_overlap(box, other_box) > 0:
                raise CellError(f"{design['path']}: regions {name} and {other} overlap")
    covered = sum(box_area(box) for _, box in regions) + sum(box_area(box) for _, box, _ in north + south)
    if abs(covered - box_area(core)) > 1e-3:
        raise CellError(f"{design['path']}: the regions and SRAMs cover {covered:,.1f} of the core's "
                        f"{box_area(core):,.1f} um2")
    return {"core": core, "regions": regions, "strips": strips, "keepouts": keepouts,
            "rows": {"north": north, "south": south}}


def free_area(box, keepouts):
    clipped = [(max(keep[0], box[0]), max(keep[1], box[1]), min(keep[2], box[2]), min(keep[3], box[3]))
               for keep in keepouts if box_overlap(keep, box) > 0]
    return box_area(box) - union_area(clipped)


def region_cells(design, masters, boxes, strips):
    units = design["units"]
    inside = [0.0] * len(boxes)
    in_strips = [0.0] * len(strips)
    unplaced = outside = taps = 0.0
    for name, cell in design["cells"].items():
        kind = kind_of(name, cell[0], masters)
        if kind in MACRO_KINDS or kind == "fill cells":
            continue
        size = area(cell[0], masters)
        if kind == "tap and endcap cells":
            taps += size
            continue
        if cell[1] is None:
            unplaced += size
            continue
        cell_box = placed_box(cell, masters, units)
        placed = 0.0
        for index, box in enumerate(boxes):
            if cell_box[3] > box[1] and cell_box[1] < box[3]:
                share = box_overlap(cell_box, box)
                inside[index] += share
                placed += share
        for index, box in enumerate(strips):
            in_strips[index] += box_overlap(cell_box, box)
        outside += size - placed
    return inside, in_strips, unplaced, outside, taps


def region_tables(design, masters, sites):
    layout = layout_regions(design, masters, sites)
    figures = summary(design, masters, sites)
    regions, strips, keepouts = layout["regions"], layout["strips"], layout["keepouts"]
    inside, in_strips, unplaced, outside, taps = region_cells(design, masters, [box for _, box in regions],
                                                              [box for _, box in strips])
    accounted = sum(inside) + unplaced + outside + taps
    if abs(accounted - figures["cells"]) > 0.01 * max(1.0, len(design["cells"]) / 1000):
        raise CellError(f"{design['path']}: the regions hold {accounted:,.1f} um2 of cells and the core "
                        f"{figures['cells']:,.1f}")

    rows = []
    free_total = 0.0
    for (name, box), cells in zip(regions, inside):
        free = free_area(box, keepouts)
        free_total += free
        rows.append(region_row(name, box, free, cells))
    if outside > 0.005:
        rows.append(["outside the regions", "", "", "", "", "", "", f"{outside:,.1f}", ""])
    if unplaced:
        rows.append(["unplaced (whole core only)", "", "", "", "", "", "", f"{unplaced:,.1f}", ""])
    core = layout["core"]
    rows.append(region_row("core, SRAMs as cells", core, figures["core"], figures["cells"] + figures["srams"]))
    rows.append(region_row("core less SRAMs", core, figures["core"] - figures["blocked"], figures["cells"]))
    rows.append(region_row("core less SRAMs and halos", core, free_total, figures["cells"]))
    strip_rows = [region_row(name, box, free_area(box, keepouts), cells)
                  for (name, box), cells in zip(strips, in_strips)]
    row_text = "; ".join(f"{row} row {' '.join(unit + ' ' + orientation for unit, _, orientation in macros)}"
                         for row, macros in layout["rows"].items())
    return {"rows": rows, "strips": strip_rows, "taps": taps, "row_text": row_text}


def print_regions(design, tables):
    header = ["region", "x0", "y0", "x1", "y1", "area (um2)", "free (um2)", "cells (um2)", "utilization"]
    print()
    print(f"Regions of {design['path']} ({tables['row_text']})")
    print(f"Free area is the region less every SRAM and its {MACRO_HALO:g} um halo. Standard cells are counted "
          f"by their overlap with the region, fill and taps left out.")
    print_table(header, tables["rows"])
    if tables["taps"]:
        print(f"taps and endcaps, counted in the core's figures and in no region: {tables['taps']:,.1f} um2")
    print()
    print(f"Pin strips of {design['path']}: {MACRO_HALO:g} um halo and {PIN_STRIP_DEPTH:g} um in front of "
          f"every pin edge, overlapping the regions above")
    print_table(header, tables["strips"])


def region_row(name, box, free, cells):
    return [name] + [f"{value:.2f}" for value in box] + [
        f"{box_area(box):,.1f}", f"{free:,.1f}", f"{cells:,.1f}", f"{100 * cells / free:.1f}%" if free > 0 else "-"]


def name_pattern(name):
    return re.sub(r"\d+", "N", re.split(r"[./]", name)[-1])


def clock_network(design, masters, net_of):
    cells = design["cells"]
    driver = {}
    sinks = []
    for (inst, pin), net in net_of.items():
        if inst not in cells:
            raise CellError(f"{design['path']}: net {net} reaches {inst}, which is no component")
        master = cells[inst][0]
        if pin in masters[master]["outputs"]:
            driver[net] = inst
        elif pin in ("CLK", "A_CLK", "GATE_N") or (pin == "GATE" and master.startswith("sg13g2_dlh")):
            sinks.append(net)
    # back from every clock pin
    network = set()
    seen = set()
    work = list(sinks)
    while work:
        net = work.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        inst = driver[net]
        master = cells[inst][0]
        for pattern, pins in CLOCK_PASS:
            if pattern.match(master):
                network.add(inst)
                work += [net_of[inst, pin] for pin in pins if (inst, pin) in net_of]
                break
    return network, len(sinks)


def group_of(name, master, masters, clock_cells):
    lef_class = masters[master]["class"]
    leaf = re.split(r"[./]", name)[-1]
    if lef_class.startswith("BLOCK"):
        return "SRAMs"
    if lef_class.startswith(("PAD", "COVER")):
        return "pad ring"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE ANTENNACELL":
        return "antenna diodes"
    if lef_class.startswith("ENDCAP") or lef_class == "CORE WELLTAP":
        return "taps and endcaps"
    if master in TIE_CELLS:
        return "tie cells"
    if master in CLOCK_GATES:
        return "clock gate copies" if GATE_COPY.search(leaf) else "clock gates from synthesis"
    if BALANCE_NAME.match(leaf):
        return "clock balance delays"
    if ROUTER_PATTERNS["clock buffers and inverters"].match(leaf):
        return "clock tree buffers and inverters"
    if name in clock_cells:
        return "other cells on clock nets"
    if FLIP_FLOPS.match(master):
        return "flip-flops"
    if ROUTER_PATTERNS["hold buffers"].match(leaf):
        return "hold buffers"
    if ROUTER_PATTERNS["repair buffers and clones"].match(leaf):
        return "repair buffers"
    if ROUTER_PATTERNS["logic rebuilt by setup repair"].match(leaf) or leaf != name or NETLIST_NAME.match(name):
        return "logic"
    return "other"


def count_groups(design, masters):
    net_of = read_nets(design["path"])
    clock_cells, sinks = clock_network(design, masters, net_of)
    count = Counter()
    sizes = defaultdict(float)
    names = defaultdict(Counter)
    for name, (master, _) in design["cells"].items():
        group = group_of(name, master, masters, clock_cells)
        count[group] += 1
        sizes[group] += area(master, masters)
        if group in ("other cells on clock nets", "other"):
            names[group][name_pattern(name)] += 1
    named = [name for name, (master, _) in design["cells"].items()
             if group_of(name, master, masters, set()) in CLOCK_GROUPS and name not in clock_cells]
    unreached = ", ".join(f"{pattern} ({number})" for pattern, number in
                          sorted(Counter(map(name_pattern, named)).items())) or "none"
    notes = [f"{design['path']}: {sinks:,} clock pins traced back through {len(clock_cells):,} cells; "
             f"cells with a clock name that no clock pin reaches: {unreached}"]
    for group, found in names.items():
        notes.append(f"{design['path']}: {group} by name: " +
                     ", ".join(f"{pattern} ({number})" for pattern, number in sorted(found.items())))
    return count, sizes, notes


def print_groups(designs, groups):
    labels = [re.sub(r"\.def$", "", design["path"].rsplit("/", 1)[-1]) for design in designs]
    if len(set(labels)) < len(labels):
        labels = [design["path"] for design in designs]
    counts = [(count, sizes) for count, sizes, _ in groups]
    print()
    print("Cell groups (area from the LEF sizes)")
    header = ["group"] + [f"{label} {column}" for label in labels for column in ("cells", "um2")]
    rows = []
    for group, _ in GROUPS:
        if group == CLOCK_GROUPS[0]:
            rows.append(["clock network"] + [value for count, sizes in counts for value in (
                f"{sum(count[name] for name in CLOCK_GROUPS):,}",
                f"{sum(sizes[name] for name in CLOCK_GROUPS):,.1f}")])
        if any(count[group] for count, _ in counts) or group not in ("taps and endcaps", "other"):
            title = f"  {group}" if group in CLOCK_GROUPS else group
            rows.append([title] + [value for count, sizes in counts
                                   for value in (f"{count[group]:,}", f"{sizes[group]:,.1f}")])
    rows.append(["total"] + [value for count, sizes in counts
                             for value in (f"{sum(count.values()):,}", f"{sum(sizes.values()):,.1f}")])
    print_table(header, rows)
    print("How each group is found. A cell goes to the first that it fits in the order SRAMs, pad ring, fill, "
          "antenna diodes, taps, tie cells, clock network, flip-flops, hold buffers, repair buffers, logic:")
    for group, rule in GROUPS:
        print(f"  {group}: {rule}")
    for _, _, notes in groups:
        for note in notes:
            print(note)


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
        masters, sites = read_lefs(args.lef)
        designs = []
        for path in args.defs:
            design = read_def(path)
            check_masters(design, masters)
            designs.append(design)
        region_figures = [region_tables(design, masters, sites) for design in designs]
        groups = [count_groups(design, masters) for design in designs]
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

        for design, tables in zip(designs, region_figures):
            print_regions(design, tables)
        print_groups(designs, groups)
    except CellError as error:
        print(f"cell_changes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
