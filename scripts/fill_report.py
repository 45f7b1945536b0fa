#!/usr/bin/env python3
"""Fill inside the SRAM, pad and bond pad outlines of a finished GDS, and the density of every
fill layer without and with its fill, as the kit's density deck computes it."""
import argparse
import json
import os
import re
import sys
import time
import traceback

import klayout.db as kdb

GROUPS = [
    ("SRAM", re.compile(r"RM_IHPSG13_\w+")),
    ("I/O cells", re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)")),
    ("bond pads", re.compile(r"bondpad_\w+")),
]

# Density layers: drawing and mask datatypes that count as material, and the slit that does not
LAYERS = [
    ("Activ", 1, [0, 20]),
    ("GatPoly", 5, [0]),
    ("Metal1", 8, [0]),
    ("Metal2", 10, [0]),
    ("Metal3", 30, [0]),
    ("Metal4", 50, [0]),
    ("Metal5", 67, [0]),
    ("TopMetal1", 126, [0]),
    ("TopMetal2", 134, [0]),
]
DRAWING, PIN, FILLER, SLIT = 0, 2, 22, 24
PR_BOUNDARY, SEAL_BOUNDARY = (189, 0), (39, 4)

# Limits in the kit's rule values: global minimum and maximum, window minimum and maximum
RULES = {
    "Activ": ("AFil_g", "AFil_g1", "AFil_g2", "AFil_g3"),
    "GatPoly": ("GFil_g", None, None, None),
    "Metal1": ("M1_j", "M1_k", "MFil_h", "MFil_k"),
    "TopMetal1": ("TM1_c", "TM1_d", None, None),
    "TopMetal2": ("TM2_c", "TM2_d", None, None),
}
for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
    RULES[name] = ("Mn_j", "Mn_k", "MFil_h", "MFil_k")
WINDOW_RULE = {"Activ": "AFil_g_w", "Metal": "MFil_h_w"}


class Unreadable(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 pass, 1 fill inside the outline of a cell on a layer that the cell "
               "draws (more than --max-inside), or a file, cell or layer that can't be read.")
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("--top", default="feg_chip")
    parser.add_argument("--max-inside", type=float, default=0.0, metavar="UM2",
                        help="fill allowed inside the outlines of the cells that draw its layer, "
                             "per group and layer (default: %(default)s)")
    parser.add_argument("--rules", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
        "rule_decks", "sg13g2_tech_default.json"), help="the kit's rule values (default: %(default)s)")
    parser.add_argument("--workers", type=int, default=4, help="density processes (default: %(default)s)")
    return parser.parse_args()


def read_rules(path):
    try:
        with open(path) as handle:
            values = json.load(handle)["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"rule values {path}: {error}")
    limits = {}
    for name, keys in RULES.items():
        try:
            limits[name] = [None if key is None else float(values[key]) for key in keys]
        except KeyError as error:
            raise Unreadable(f"rule values {path}: no {error}")
    try:
        windows = {group: float(values[key]) for group, key in WINDOW_RULE.items()}
    except KeyError as error:
        raise Unreadable(f"rule values {path}: no {error}")
    return limits, windows


class Chip:
    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise Unreadable(f"no file {path}")
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Unreadable(f"{path}: {error}")
        self.top = self.layout.cell(top)
        if self.top is None:
            raise Unreadable(f"{path} has no cell {top}")
        self.dbu = self.layout.dbu

    def index(self, number, datatype):
        return self.layout.find_layer(number, datatype)

    def indexes(self, number, datatypes):
        found = [self.index(number, datatype) for datatype in datatypes]
        return [index for index in found if index is not None]

    def region(self, indexes, area=None, skipped=()):
        if not indexes:
            return kdb.Region()
        if area is None:
            shapes = kdb.RecursiveShapeIterator(self.layout, self.top, indexes)
        else:
            shapes = kdb.RecursiveShapeIterator(self.layout, self.top, indexes, area, False)
        if skipped:
            shapes.unselect_cells(list(skipped))
        return kdb.Region(shapes)


# Chip area, as the deck takes it: the prBoundary, else the seal ring boundary, else the extent
def chip_area(chip):
    for name, (number, datatype) in (("prBoundary", PR_BOUNDARY), ("EdgeSeal boundary", SEAL_BOUNDARY)):
        region = chip.region(chip.indexes(number, [datatype]))
        if not region.is_empty():
            return name, region.merged()
    return "layout extent", kdb.Region(chip.top.bbox())


# Density windows, as the deck places them: a grid from the lower left, and windows flush with
# the top and right edges where the grid falls short of them. Windows that reach past the chip's
# box are dropped, as the deck drops their markers.
def window_boxes(box, size, step):
    def starts(low, high):
        length = high - low
        count = max(1 + (length - size) // step, 1)
        first = low if length >= size else low - (size - step) // 2
        return first, count, length > size + (count - 1) * step

    x0, count_x, need_right = starts(box.left, box.right)
    y0, count_y, need_top = starts(box.bottom, box.top)
    right_x = x0 + max(box.width() - size, 0)
    top_y = y0 + max(box.height() - size, 0)
    boxes = [(x0 + i * step, y0 + j * step) for i in range(count_x) for j in range(count_y)]
    if need_top:
        boxes += [(x0 + i * step, top_y) for i in range(max(2, count_x))]
    if need_right:
        boxes += [(right_x, y0 + j * step) for j in range(max(2, count_y))]
    if (need_top and box.width() > size) or (need_right and box.height() > size):
        boxes += [(right_x, top_y), (right_x, top_y + step)]
    windows = {kdb.Box(x, y, x + size, y + size) for x, y in boxes}
    return sorted((window for window in windows if box.contains(window.p1) and box.contains(window.p2)),
                  key=lambda window: (window.left, window.bottom))


def cut_cells(box, windows):
    xs = sorted({box.left, box.right} | {x for window in windows for x in (window.left, window.right)})
    ys = sorted({box.bottom, box.top} | {y for window in windows for y in (window.bottom, window.top)})
    return [kdb.Box(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(len(xs) - 1) for j in range(len(ys) - 1)]


# Material area of each layer in each cut cell, without and with fill, spread over worker
# processes that share the layout. Flat booleans over the whole chip take far longer.
def cell_areas(chip, chip_region, cells, workers):
    def work(tasks):
        areas = []
        for layer, cell in tasks:
            name, number, datatypes = LAYERS[layer]
            frame = chip_region & kdb.Region(cells[cell])
            if frame.is_empty():
                areas.append((layer, cell, 0, 0, 0))
                continue
            drawn = chip.region(chip.indexes(number, datatypes), cells[cell])
            slit = chip.region(chip.indexes(number, [SLIT]), cells[cell])
            filler = chip.region(chip.indexes(number, [FILLER]), cells[cell])
            areas.append((layer, cell, frame.area(), ((drawn - slit) & frame).area(),
                          (((drawn + filler) - slit) & frame).area()))
        return areas

    tasks = [(layer, cell) for layer in range(len(LAYERS)) for cell in range(len(cells))]
    if workers <= 1:
        return work(tasks)
    children = []
    for worker in range(workers):
        read_end, write_end = os.pipe()
        pid = os.fork()
        if pid == 0:
            os.close(read_end)
            code = 0
            try:
                with os.fdopen(write_end, "w") as stream:
                    json.dump(work(tasks[worker::workers]), stream)
            except Exception:
                traceback.print_exc()
                code = 1
            os._exit(code)
        os.close(write_end)
        children.append((pid, read_end))
    areas = []
    failed = False
    for pid, read_end in children:
        with os.fdopen(read_end) as stream:
            text = stream.read()
        _, status = os.waitpid(pid, 0)
        if status != 0 or not text:
            failed = True
            continue
        areas += json.loads(text)
    if failed:
        raise Unreadable("a density worker failed")
    return areas


def densities(chip, chip_region, sizes, workers):
    box = chip_region.bbox()
    windows = {name: window_boxes(box, size, size // 2) for name, size in sizes.items()}
    cells = cut_cells(box, [window for boxes in windows.values() for window in boxes])
    frame, before, after = {}, {}, {}
    for layer, cell, frame_area, before_area, after_area in cell_areas(chip, chip_region, cells, workers):
        frame[cell] = frame_area
        before[layer, cell] = before_area
        after[layer, cell] = after_area
    total = sum(frame.values())
    results = []
    for layer, (name, number, datatypes) in enumerate(LAYERS):
        result = {"global": (sum(before[layer, cell] for cell in frame) / total,
                             sum(after[layer, cell] for cell in frame) / total)}
        ratios = []
        for window in windows[name]:
            inside = [cell for cell in frame if window.contains(cells[cell].p1) and window.contains(cells[cell].p2)]
            area = sum(frame[cell] for cell in inside)
            if area:
                ratios.append((sum(before[layer, cell] for cell in inside) / area,
                               sum(after[layer, cell] for cell in inside) / area, window))
        if ratios:
            result["min"] = (min(ratios, key=lambda ratio: ratio[0]), min(ratios, key=lambda ratio: ratio[1]))
            result["max"] = (max(ratios, key=lambda ratio: ratio[0]), max(ratios, key=lambda ratio: ratio[1]))
        results.append(result)
    return results


# Outlines of the hard cells, by group, with the layers each cell draws
def outlines(chip):
    groups = {group: {"cells": set(), "all": kdb.Region(), "drawn": {}} for group, pattern in GROUPS}
    draws = {}
    for instance in chip.top.each_inst():
        cell = chip.layout.cell(instance.cell_index)
        group = next((group for group, pattern in GROUPS if pattern.fullmatch(cell.name)), None)
        if group is None:
            continue
        if cell.cell_index() not in draws:
            draws[cell.cell_index()] = {
                name for name, number, datatypes in LAYERS
                if any(not cell.bbox(index).empty() for index in chip.indexes(number, [DRAWING, PIN]))}
        entry = groups[group]
        entry["cells"].add(cell.cell_index())
        for trans in instance.cell_inst.each_cplx_trans():
            box = cell.bbox().transformed(trans)
            entry["all"].insert(box)
            for name in draws[cell.cell_index()]:
                entry["drawn"].setdefault(name, kdb.Region()).insert(box)
    for entry in groups.values():
        entry["all"].merge()
        for region in entry["drawn"].values():
            region.merge()
    return groups, draws


def fill_inside(chip, groups, draws):
    hard_cells = set(draws)
    rows = []
    for group, pattern in GROUPS:
        entry = groups[group]
        for name, number, datatypes in LAYERS:
            fill_index = chip.indexes(number, [FILLER])
            drawing = sum(1 for index in entry["cells"] if name in draws[index])
            area = count = checked = 0
            if not entry["all"].is_empty():
                fill = chip.region(fill_index, entry["all"], hard_cells)
                fill.merged_semantics = False
                count = fill.overlapping(entry["all"]).count()
                fill.merged_semantics = True
                area = (fill & entry["all"]).area()
                if name in entry["drawn"]:
                    checked = (fill & entry["drawn"][name]).area()
            rows.append((group, name, drawing, len(entry["cells"]), area, count, checked))
    return rows


def table(header, rows):
    rows = [list(row) + [""] * (len(header) - len(row)) for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def percent(value):
    return "" if value is None else f"{100 * value:.2f}"


def main():
    args = parse_args()
    start = time.time()
    try:
        limits, window_sizes = read_rules(args.rules)
        chip = Chip(args.gds, args.top)
        for name, number, datatypes in LAYERS:
            for datatype in (datatypes[0], FILLER):
                if chip.index(number, datatype) is None:
                    raise Unreadable(f"{args.gds} has no layer {number}/{datatype} ({name})")
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1
    um2 = chip.dbu * chip.dbu

    groups, draws = outlines(chip)
    for group, pattern in GROUPS:
        if not groups[group]["cells"]:
            print(f"FAIL: {args.top} has no instance of the group '{group}'")
            return 1
    rows = fill_inside(chip, groups, draws)
    print(f"Fill inside the cell outlines of {args.top} in {args.gds}\n")
    print(table(["group", "layer", "cells drawing it", "fill um2", "shapes", "on drawn cells um2"],
                [(group, name, f"{drawing} of {cells}", f"{area * um2:.1f}", count, f"{checked * um2:.1f}")
                 for group, name, drawing, cells, area, count, checked in rows]))

    source, chip_region = chip_area(chip)
    sizes = {name: int(round(window_sizes["Activ" if name == "Activ" else "Metal"] / chip.dbu))
             for name, number, datatypes in LAYERS}
    try:
        results = densities(chip, chip_region, sizes, args.workers)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1
    print(f"\nDensity in % of the chip area ({source}, {chip_region.area() * um2:.0f} um2), "
          "without and with fill\n")
    density_rows = []
    for (name, number, datatypes), result in zip(LAYERS, results):
        global_min, global_max, window_min, window_max = limits[name]
        row = [name, percent(result["global"][0]), percent(result["global"][1]),
               f"{percent(global_min)} to {percent(global_max) or '100'}"]
        if window_min is not None and "min" in result:
            low_before, low_after = result["min"]
            high_before, high_after = result["max"]
            where = low_after[2]
            row += [percent(low_before[0]), percent(low_after[1]),
                    f"{where.left * chip.dbu:.0f}, {where.bottom * chip.dbu:.0f}",
                    percent(high_before[0]), percent(high_after[1]),
                    f"{percent(window_min)} to {percent(window_max)}"]
        density_rows.append(row)
    print(table(["layer", "global", "global filled", "global limits", "min window", "min filled",
                 "min filled at", "max window", "max filled", "window limits"], density_rows))

    failed = [(group, name, checked * um2) for group, name, drawing, cells, area, count, checked in rows
              if checked * um2 > args.max_inside]
    print(f"\n{time.time() - start:.0f} s")
    for group, name, area in failed:
        print(f"FAIL: {area:.1f} um2 of {name} fill inside {group} outlines that draw {name}")
    if failed:
        return 1
    print(f"PASS: no fill inside the outlines of the cells that draw its layer (at most {args.max_inside:g} um2)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
