#!/usr/bin/env python3
"""Write the pad table of feg_chip (reStructuredText) from its DEF and the kit's pad LEF."""

import argparse
import hashlib
import os
import re
import sys

# the same pad cells as the lead-order check
from check_pads import PAD_MASTER

INPUT_PAD = re.compile(r"^sg13g2_IOPadIn$")
OUTPUT_PAD = re.compile(r"^sg13g2_IOPadOut(\d+)mA$")
# supply pad cell: (supply, the cell's pin that its bond pad feeds)
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("core", "vdd"),
    "sg13g2_IOPadVss": ("core", "vss"),
    "sg13g2_IOPadIOVdd": ("I/O", "iovdd"),
    "sg13g2_IOPadIOVss": ("I/O", "iovss"),
}
PIN_DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}
SIDES = ("south", "east", "north", "west")
ROTATED = {"W", "E", "FW", "FE"}


class ParseError(Exception):
    pass


# LEF

def read_lef_macros(paths):
    """Return {macro: (class, width, height)} in um."""
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
        name = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = [None, None, None]
                elif name and words[0] == "CLASS" and macros[name][0] is None:
                    macros[name][0] = words[1].rstrip(";")
                elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macros[name][1] = float(words[1])
                    macros[name][2] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, values in macros.items():
        if values[1] is None:
            raise ParseError(f"LEF macro {name} has no SIZE")
    return {name: tuple(values) for name, values in macros.items()}


# DEF

def statements(lines, first, whole):
    """Yield the token list of each '- ...;' statement, starting with the line first.

    Unless whole is set, a statement is cut at its first option, so routed nets stay small.
    """
    tokens = first.split()
    ended = bool(tokens) and tokens[-1].endswith(";")
    for line in lines:
        if ended:
            yield tokens
            tokens = []
        words = line.split()
        if words[:1] == ["END"]:
            if tokens:
                raise ParseError(f"statement '{' '.join(tokens[:3])} ...' has no end")
            return
        ended = bool(words) and words[-1].endswith(";")
        if whole or "+" not in tokens:
            tokens.extend(words)
        elif ended:
            tokens.append(";")
    raise ParseError("file ends inside a section")


def connections(tokens):
    """Return the (instance, pin) pairs of a net statement, up to its first option."""
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ParseError(f"net {tokens[1]}: cannot read its connections")
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return pairs


def placement(tokens):
    """Return (x, y, orientation) of a component statement, or None if unplaced."""
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise ParseError(f"component {tokens[1]}: cannot read its location")
            return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return None


def read_def(path, wanted_masters):
    """Read what the pad table needs: units, die, components of the wanted masters, pins and nets."""
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "specialnets": {}}
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise ParseError(f"cannot read '{line.strip()}'")
                design["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise ParseError("DIEAREA is not a rectangle")
                design["die"] = tuple(numbers)
            elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                sections.add(keyword)
                first = next(handle, None)
                if first is None:
                    raise ParseError("file ends inside a section")
                if first.split()[:1] == ["END"]:
                    continue
                for tokens in statements(handle, first, keyword in ("COMPONENTS", "PINS")):
                    read_statement(design, keyword, tokens, wanted_masters)
    for needed in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if needed not in sections:
            raise ParseError(f"no {needed} section")
    if design["units"] is None or design["die"] is None:
        raise ParseError("no UNITS or DIEAREA")
    return design


def read_statement(design, section, tokens, wanted_masters):
    if tokens[0] != "-" or len(tokens) < 3:
        raise ParseError(f"cannot read {section} statement '{' '.join(tokens[:4])}'")
    try:
        read_fields(design, section, tokens, wanted_masters)
    except (IndexError, ValueError):
        raise ParseError(f"cannot read {section} statement '{' '.join(tokens[:4])} ...'")


def read_fields(design, section, tokens, wanted_masters):
    name = tokens[1]
    if section == "COMPONENTS":
        master = tokens[2]
        if master in wanted_masters or PAD_MASTER.match(master):
            design["components"][name] = (master, placement(tokens))
    elif section == "PINS":
        fields = {}
        for index, token in enumerate(tokens[:-1]):
            if token == "+" and tokens[index + 1] in ("NET", "DIRECTION", "USE"):
                fields[tokens[index + 1]] = tokens[index + 2]
        design["pins"][name] = fields
    else:
        design[section.lower()][name] = connections(tokens)


# pads

def classify(master):
    """Return (kind, direction, drive_ma, supply, rail_pin) of a pad cell."""
    if INPUT_PAD.match(master):
        return "signal", "in", None, None, "pad"
    match = OUTPUT_PAD.match(master)
    if match:
        return "signal", "out", int(match.group(1)), None, "pad"
    if master in SUPPLY_PADS:
        supply, pin = SUPPLY_PADS[master]
        return "supply", "supply", None, supply, pin
    raise ParseError(f"unknown pad cell {master}")


def outline(master, location, macros, units):
    if master not in macros:
        raise ParseError(f"no LEF macro for {master}")
    _, width, height = macros[master]
    x, y, orientation = location
    if orientation in ROTATED:
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


def side_of(box, die):
    gaps = {
        "south": box[1] - die[1],
        "east": die[2] - box[2],
        "north": die[3] - box[3],
        "west": box[0] - die[0],
    }
    nearest = min(gaps.values())
    sides = [side for side, gap in gaps.items() if gap == nearest]
    if len(sides) != 1:
        return None
    return sides[0]


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def bond_pad_of(name, side, box, bond_boxes):
    """Return the bond pad on the pad's centre line, between the pad and its die edge."""
    x, y = centre(box)
    found = []
    for bond, bond_box in bond_boxes.items():
        bond_x, bond_y = centre(bond_box)
        if side == "south" and bond_x == x and bond_y < box[1]:
            found.append(bond)
        elif side == "north" and bond_x == x and bond_y > box[3]:
            found.append(bond)
        elif side == "west" and bond_y == y and bond_x < box[0]:
            found.append(bond)
        elif side == "east" and bond_y == y and bond_x > box[2]:
            found.append(bond)
    if len(found) != 1:
        raise ParseError(f"pad {name} has {len(found)} bond pads on its centre line, not one")
    return found[0]


def index_nets(nets):
    """Return {(instance, pin): [net, ...]}."""
    index = {}
    for net, pairs in nets.items():
        for pair in pairs:
            index.setdefault(pair, []).append(net)
    return index


def net_of(instance, pin, index):
    """Return the nets that join instance/pin, by name or else by a '*' connection."""
    return index.get((instance, pin)) or index.get(("*", pin), [])


def pad_rows(design, macros, bond_masters):
    units = design["units"]
    die = design["die"]
    # the router may write the pad nets as special nets, so both sections count
    net_index = index_nets({**design["nets"], **design["specialnets"]})

    pads = {}
    bond_boxes = {}
    for name, (master, location) in design["components"].items():
        if master in bond_masters:
            if location is None:
                raise ParseError(f"bond pad {name} is not placed")
            bond_boxes[name] = outline(master, location, macros, units)
        elif PAD_MASTER.match(master):
            if location is None:
                raise ParseError(f"pad {name} is not placed")
            pads[name] = (master, outline(master, location, macros, units))
    if not pads:
        raise ParseError("no pad cells")

    rows = []
    used_bonds = set()
    served_nets = set()
    for name, (master, box) in pads.items():
        kind, direction, drive, supply, rail_pin = classify(master)
        side = side_of(box, die)
        if side is None:
            raise ParseError(f"pad {name} is equally near two die edges")
        bond = bond_pad_of(name, side, box, bond_boxes)
        used_bonds.add(bond)

        # the net on the bond pad must be the one on the pad cell's own pad or rail pin
        bond_nets = net_of(bond, "pad", net_index)
        cell_nets = net_of(name, rail_pin, net_index)
        if not bond_nets or not cell_nets:
            raise ParseError(f"pad {name} ({master}) has no net on its {rail_pin} pin or bond pad")
        if len(cell_nets) != 1 or bond_nets != cell_nets:
            raise ParseError(f"pad {name}: bond pad on {bond_nets}, {rail_pin} pin on {cell_nets}")
        net = cell_nets[0]

        pins = [pin for pin, fields in design["pins"].items() if fields.get("NET") == net]
        if len(pins) != 1:
            raise ParseError(f"pad {name}: net {net} reaches {len(pins)} chip pins, not one")
        pin_direction = design["pins"][pins[0]].get("DIRECTION")
        if kind == "signal" and pin_direction != PIN_DIRECTIONS[direction]:
            raise ParseError(f"pad {name} is an {direction}put cell on pin {pins[0]} of direction {pin_direction}")
        served_nets.add(net)

        rows.append({
            "name": name, "master": master, "side": side, "signal": pins[0], "direction": direction,
            "drive": drive, "supply": supply, "bond": centre(bond_boxes[bond]),
        })

    spare_bonds = sorted(set(bond_boxes) - used_bonds)
    if spare_bonds:
        raise ParseError(f"bond pad {spare_bonds[0]} belongs to no pad cell")
    for pin, fields in sorted(design["pins"].items()):
        if fields.get("NET") not in served_nets:
            raise ParseError(f"chip pin {pin} is reached by no pad")
    return rows


def ring_order(rows):
    """Counter-clockwise from the south-west corner."""
    keys = {
        "south": lambda row: row["bond"][0],
        "east": lambda row: row["bond"][1],
        "north": lambda row: -row["bond"][0],
        "west": lambda row: -row["bond"][1],
    }
    ordered = []
    for side in SIDES:
        ordered += sorted((row for row in rows if row["side"] == side), key=keys[side])
    return ordered


# output

def micrometres(value, units):
    return f"{value / units:,.2f}"


def write_table(rows, design, def_path, digest, out_path, title):
    die = design["die"]
    units = design["units"]
    signal_count = sum(1 for row in rows if row["direction"] != "supply")
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    currents = sorted({row["drive"] for row in rows if row["drive"]})
    drives = " or ".join(str(current) for current in currents) + " mA"

    lines = [
        f".. Generated by scripts/pad_table.py (make pad-table) from {def_path}, sha256 {digest[:12]}.",
        ".. Do not edit by hand. Run make pad-table again after the layout changes.",
        "",
        title,
        "=" * len(title),
        "",
        f"The die is {micrometres(die[2] - die[0], units)} by {micrometres(die[3] - die[1], units)} um "
        f"and carries {len(rows)} pads, {signal_count} for signals and {len(rows) - signal_count} for supplies. "
        f"The south edge holds {counts['south']} of them, the east {counts['east']}, "
        f"the north {counts['north']} and the west {counts['west']}. "
        "A pad's place is counted counter-clockwise from the south-west corner: along the south edge "
        "from west to east, up the east edge, back along the north edge and down the west edge. "
        "It is the pad's place in the ring and not a lead number of the package.",
        "",
        "x and y give the centre of the pad's bond pad in um from the die's south-west corner, "
        "and the pad cell stands on the same centre line between the bond pad and the core. "
        f"An output pad drives the current in its cell's name ({drives}). "
        "A supply pad feeds either the core supply (VDD, VSS) or the I/O supply of the pad ring (IOVDD, IOVSS).",
        "",
    ]

    header = ["place", "side", "signal", "direction", "cell", "drive", "supply", "x (um)", "y (um)", "instance"]
    table = []
    for place, row in enumerate(rows, start=1):
        table.append([
            str(place), row["side"], row["signal"], row["direction"], row["master"],
            f"{row['drive']} mA" if row["drive"] else "",
            f"{row['supply']}, {row['signal']}" if row["supply"] else "",
            micrometres(row["bond"][0] - die[0], units),
            micrometres(row["bond"][1] - die[1], units),
            row["name"],
        ])
    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def table_line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines += [rule, table_line(header), rule]
    lines += [table_line(line) for line in table]
    lines.append(rule)
    text = "\n".join(lines) + "\n"

    temporary = out_path + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, out_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of feg_chip")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with the pad and bond pad cells (repeat for each file)")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--title", default="Pads of feg_chip", help="title of the table")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print(f"FAIL: no DEF at {args.def_file}")
        return 1
    try:
        macros = read_lef_macros(args.lef)
        bond_masters = {name for name, (cell_class, _, _) in macros.items() if cell_class == "COVER"}
        if not bond_masters:
            raise ParseError("no bond pad cell (LEF class COVER) in the LEF files")
        design = read_def(args.def_file, bond_masters)
        rows = ring_order(pad_rows(design, macros, bond_masters))
    except (ParseError, OSError) as error:
        print(f"FAIL: {args.def_file}: {error}")
        return 1

    digest = hashlib.sha256()
    with open(args.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    write_table(rows, design, args.def_file, digest.hexdigest(), args.output, args.title)
    print(f"PASS: {len(rows)} pads from {args.def_file} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
