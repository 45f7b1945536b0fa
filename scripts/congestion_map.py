#!/usr/bin/env python3
"""Congested gcells of a global route by direction and floorplan region, with the router's per-layer overflow."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from cell_changes import CellError, check_masters, layout_regions, print_table, read_def, read_lefs

VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"\tsrcs:((?: net:\S+)*)$")
COMMENT = re.compile(r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BBOX = re.compile(rf"\tbbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")
TABLE_HEADER = re.compile(r"Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total \w+$")
TABLE_ROW = re.compile(r"(\S+)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")
TABLE_RULE = re.compile(r"-{20,}$")
DIRECTIONS = ("Horizontal", "Vertical")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of a global route")
    parser.add_argument("--log", help="log of the stage, for the per-layer table of a verbose global route")
    parser.add_argument("--def", dest="def_file", help="DEF whose SRAM placements give the regions")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the size of every master placed, and the row site (repeat)")
    args = parser.parse_args()
    if bool(args.def_file) != bool(args.lef):
        parser.error("--def and --lef go together")
    return args


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CellError(f"cannot read {path}: {error.strerror}")


def read_report(path):
    lines = [line.rstrip() for line in read_lines(path)]
    spots = []
    index = 0
    while index < len(lines):
        violation = VIOLATION.match(lines[index])
        if not violation:
            raise CellError(f"{path}:{index + 1}: unparsed line: {lines[index][:100]}")
        block = lines[index + 1:index + 4]
        if len(block) < 3:
            raise CellError(f"{path}:{index + 1}: the last violation ends after {len(block)} of its 3 lines")
        matches = [pattern.match(line) for pattern, line in zip((SOURCES, COMMENT, BBOX), block)]
        for offset, (match, line) in enumerate(zip(matches, block), 2):
            if not match:
                raise CellError(f"{path}:{index + offset}: unparsed line: {line[:100]}")
        sources, comment, bbox = matches
        spots.append({
            "direction": violation.group(1),
            "nets": [token[len("net:"):] for token in sources.group(1).split()],
            "capacity": int(comment.group(1)),
            "usage": int(comment.group(2)),
            "congestion": int(comment.group(3)),
            "box": tuple(float(bbox.group(number)) for number in range(1, 5)),
            "layer": bbox.group(5),
        })
        index += 4
    return spots


def read_log(path):
    lines = read_lines(path)
    tables = []
    index = 0
    while index < len(lines):
        if not TABLE_HEADER.match(lines[index].strip()):
            index += 1
            continue
        start = index + 1
        index += 1
        if index == len(lines) or not TABLE_RULE.match(lines[index].strip()):
            raise CellError(f"{path}:{index + 1}: the layer table at line {start} has no rule under its header")
        index += 1
        layers = []
        while index < len(lines) and not TABLE_RULE.match(lines[index].strip()):
            row = TABLE_ROW.match(lines[index].strip())
            if not row:
                raise CellError(f"{path}:{index + 1}: unparsed line in the layer table: {lines[index].strip()}")
            layers.append(table_row(row))
            index += 1
        total = TABLE_ROW.match(lines[index + 1].strip()) if index + 1 < len(lines) else None
        if total is None or total.group(1) != "Total":
            raise CellError(f"{path}:{index + 2}: the layer table at line {start} has no Total row")
        total = table_row(total)
        if not layers:
            raise CellError(f"{path}:{start}: the layer table lists no layer")
        for column in ("resource", "demand", "overflow"):
            if sum(layer[column] for layer in layers) != total[column]:
                raise CellError(f"{path}:{index + 2}: the Total {column} is not the sum of the layers'")
        tables.append({"line": start, "layers": layers, "total": total})
        index += 2
    if not tables:
        raise CellError(f"{path}: no per-layer resource and overflow table (the global route must run with "
                        f"-verbose)")
    return tables


def table_row(match):
    return {"layer": match.group(1), "resource": int(match.group(2)), "demand": int(match.group(3)),
            "usage": match.group(4), "max_h": int(match.group(5)), "max_v": int(match.group(6)),
            "overflow": int(match.group(7))}


def print_log_tables(path, tables):
    chosen = [("first", tables[0]), ("last", tables[-1])] if len(tables) > 1 else [("only", tables[0])]
    print(f"Per-layer overflow in {path}: {len(tables)} table{'s' if len(tables) > 1 else ''} of a verbose "
          f"global route")
    for label, table in chosen:
        print(f"{label} table, line {table['line']}")
        rows = [[row["layer"], f"{row['resource']:,}", f"{row['demand']:,}", f"{row['usage']}%", row["max_h"],
                 row["max_v"], f"{row['overflow']:,}"] for row in table["layers"] + [table["total"]]]
        print_table(["layer", "resource", "demand", "usage", "max H", "max V", "overflow"], rows)
    print()


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def place_spots(spots, layout):
    srams = [(f"over {unit}", box) for macros in layout["rows"].values() for unit, box, _ in macros]
    for spot in spots:
        box = spot["box"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        spot["region"] = next((name for name, region in layout["regions"] + srams if inside(centre, region)),
                              "outside the core")
        spot["strips"] = [name for name, strip in layout["strips"] if inside(centre, strip)]


def net_prefix(name):
    name = re.sub(r"\[\d+\]", "", name.replace("\\", ""))
    return re.sub(r"\d+", "N", name)


def tally(spots, names, key):
    counts = {name: {direction: [0, 0, 0] for direction in DIRECTIONS} for name in names}
    for spot in spots:
        for name in key(spot):
            entry = counts.setdefault(name, {direction: [0, 0, 0] for direction in DIRECTIONS})
            figures = entry[spot["direction"]]
            figures[0] += 1
            figures[1] += spot["usage"] - spot["capacity"]
            figures[2] += spot["congestion"]
    return counts


def tally_rows(counts):
    rows = []
    for name, entry in counts.items():
        horizontal, vertical = entry["Horizontal"], entry["Vertical"]
        rows.append([name, f"{horizontal[0]:,}", f"{horizontal[1]:+,}", f"{vertical[0]:,}", f"{vertical[1]:+,}",
                     f"{horizontal[0] + vertical[0]:,}", f"{horizontal[1] + vertical[1]:+,}",
                     f"{horizontal[2] + vertical[2]:,}"])
    return rows


def print_columns(header, rows, alignment):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) if align == "l" else value.rjust(width)
                        for value, width, align in zip(row, widths, alignment)).rstrip())


def main():
    args = parse_args()
    try:
        spots = read_report(args.report)
        tables = read_log(args.log) if args.log else None
        layout = None
        if args.def_file:
            masters, sites = read_lefs(args.lef)
            design = read_def(args.def_file)
            check_masters(design, masters)
            layout = layout_regions(design, masters, sites)
        if not spots and (tables is None or tables[-1]["total"]["overflow"]):
            raise CellError(f"{args.report} lists no congested gcell, and no log table shows a route without "
                            f"overflow")

        if tables:
            print_log_tables(args.log, tables)

        total = sum(spot["congestion"] for spot in spots)
        line = f"Congested gcells in {args.report}: {len(spots):,}, congestion figures adding up to {total:,}"
        if tables and len(tables) > 1:
            line += (f" (overflow in the log's first table {tables[0]['total']['overflow']:,}, "
                     f"in its last {tables[-1]['total']['overflow']:,})")
        elif tables:
            line += f" (overflow in the log's table {tables[0]['total']['overflow']:,})"
        print(line)
        layers = Counter(spot["layer"] for spot in spots)
        within = sum(1 for spot in spots if spot["usage"] <= spot["capacity"])
        print(f"Over is usage less capacity as the report gives them, and {within:,} of the gcells show a usage "
              f"within their capacity. A gcell belongs to the region that holds its centre. Report layers: "
              + ", ".join(f"{layer} ({count:,})" for layer, count in sorted(layers.items())))
        header = ["region", "H gcells", "H over", "V gcells", "V over", "gcells", "over", "congestion"]
        if layout:
            place_spots(spots, layout)
            names = [name for name, _ in layout["regions"]]
            extras = [f"over {unit}" for macros in layout["rows"].values() for unit, _, _ in macros]
            extras.append("outside the core")
        else:
            for spot in spots:
                spot["region"] = "all (no DEF given)"
                spot["strips"] = []
            names = []
            extras = []
        counts = tally(spots, names + extras, lambda spot: [spot["region"]])
        for name in extras:
            if not any(counts[name][direction][0] for direction in DIRECTIONS):
                del counts[name]
        rows = tally_rows(counts)
        rows += tally_rows(tally(spots, ["total"], lambda spot: ["total"]))
        print_table(header, rows)

        if layout:
            print()
            print("Pin strips (overlapping the regions above)")
            strips = [name for name, _ in layout["strips"]]
            print_table(["strip"] + header[1:], tally_rows(tally(spots, strips, lambda spot: spot["strips"])))

        print()
        print("Ten worst gcells")
        worst = sorted(range(len(spots)), key=lambda index: (
            -(spots[index]["usage"] - spots[index]["capacity"]), -spots[index]["congestion"], index))[:10]
        rows = []
        for rank, index in enumerate(worst, 1):
            spot = spots[index]
            box = spot["box"]
            prefixes = Counter(net_prefix(net) for net in spot["nets"]).most_common(3)
            place = spot["region"] + "".join(f", {strip}" for strip in spot["strips"])
            gcell = f"({box[0]:.1f}, {box[1]:.1f})-({box[2]:.1f}, {box[3]:.1f})"
            nets = f"{len(spot['nets'])}: " + ", ".join(f"{prefix} ({count})" for prefix, count in prefixes)
            rows.append([str(rank), spot["direction"][0], gcell, str(spot["capacity"]), str(spot["usage"]),
                         f"{spot['usage'] - spot['capacity']:+}", str(spot["congestion"]), place, nets])
        print_columns(["rank", "dir", "gcell (um)", "capacity", "usage", "over", "congestion", "region",
                       "nets: most frequent"], rows, "rllrrrrll")
    except CellError as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
