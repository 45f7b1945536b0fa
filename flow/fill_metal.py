# Metal1 to Metal5 fill of the finished chip, as flat filler shapes in the top cell
#
# klayout -zz -r fill_metal.py -rd input=I.gds -rd output=O.gds -rd top=feg_chip [-rd workers=4]
import array
import os
import shutil
import sys
import tempfile
import time
import traceback

import pya

start = time.time()


# KLayout exits with 0 on sys.exit with a message, so the message is printed and 1 given.
def fail(message):
    print(f"fill_metal: {message}", file=sys.stderr)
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
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Rules
# MFil.b is 0.42 in the layout rules and 0.6 in the kit's rule values, so fill keeps 0.6.
# A filler shape is at least 1 um wide (MFil.a1), at most 5 um on either side (MFil.a2), and
# covers at least 4 um2 (MFil_a of the kit's rule values).
GRID = um(0.005)
CLEARANCE = um(0.42)
SPACE = um(0.6)
TRANS_CLEARANCE = um(1.0)
MIN_WIDTH = um(1.0)
MAX_SIZE = um(5.0)
MIN_AREA = 4.0 / (dbu * dbu)

# Layers
# Routes run on tracks of the given pitch from the die origin, so the channels between them
# have their centres on a half-pitch grid. Horizontal layers are filled in a mirrored frame.
LAYERS = [
    ("Metal1", 8, False, 0.42),
    ("Metal2", 10, True, 0.48),
    ("Metal3", 30, False, 0.42),
    ("Metal4", 50, True, 0.48),
    ("Metal5", 67, False, 0.42),
]
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
MIRROR = pya.Trans.M45

# Density targets, with margin to MFil.h/k (25 to 75%) and Mn.j/k (35 to 60%)
WINDOW_MIN, WINDOW_MAX = 0.28, 0.70
GLOBAL_MIN, GLOBAL_MAX = 0.38, 0.55
WINDOW = um(800.0)
WINDOW_STEP = um(400.0)
TILE = um(200.0)
WORKERS = int(globals().get("workers", 4))


def layer_indexes(number, datatypes):
    found = [layout.find_layer(number, datatype) for datatype in datatypes]
    return [index for index in found if index is not None]


def region_in(indexes, box):
    if not indexes:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, top_cell, indexes, box, False))


def chip_region(number, datatype):
    return region_in(layer_indexes(number, [datatype]), top_cell.bbox())


# Fill frame
edge_seal = layout.find_layer(39, 0)
if edge_seal is None:
    fail(f"{top} has no seal ring (39/0)")
frame = chip_region(39, 0).merged().holes()
if frame.is_empty():
    fail(f"the seal ring of {top} encloses nothing")
frame = frame.sized(-CLEARANCE)

# Chip-wide exclusions: TRANS (MFil.d) and NoMetFiller
exclusion = chip_region(26, 0).sized(TRANS_CLEARANCE) + chip_region(160, 0).sized(CLEARANCE)
exclusion.merge()

# Density windows
# As in the density deck: 800 um windows stepped by 400 um from the lower left of the die, and
# one more row and column flush with the top and right edges.
die = top_cell.bbox()


def window_starts(low, high):
    starts = list(range(low, high - WINDOW + 1, WINDOW_STEP))
    if not starts:
        return [low]
    if starts[-1] + WINDOW < high:
        starts.append(high - WINDOW)
    return starts


x_starts = window_starts(die.left, die.right)
y_starts = window_starts(die.bottom, die.top)
x_cuts = sorted({die.left, die.right} | {x for s in x_starts for x in (s, min(s + WINDOW, die.right))})
y_cuts = sorted({die.bottom, die.top} | {y for s in y_starts for y in (s, min(s + WINDOW, die.top))})
tiles = [pya.Box(x, y, min(x + TILE, die.right), min(y + TILE, die.top))
         for y in range(die.bottom, die.top, TILE) for x in range(die.left, die.right, TILE)]


def channel_classes(pitch):
    # Strip widths of the channels between routes some tracks apart, widest first. Up to
    # 2.9 um the strip centres of a class lie on the half-track grid, so every channel of that
    # width is hit. A strip is 10 nm narrower than its channel, since a channel of exactly the
    # strip width leaves no centre region. Wider strips sit on a two-track grid, which saves
    # time and little fill.
    track = um(pitch)
    classes = []
    for width in (um(4.4), um(3.4)):
        step = 2 * track
        period = -(-(width + SPACE) // step) * step
        classes.append((width, period, step, MAX_SIZE, SPACE))
    step = track // 2
    for tracks in range(20, 4, -1):
        width = tracks * track - um(0.2) - 2 * CLEARANCE - 2 * GRID
        if MIN_WIDTH <= width <= um(2.9):
            period = -(-(width + SPACE) // step) * step
            classes.append((width, period, step, MAX_SIZE, SPACE))
    return classes


# Open areas, where a square of OPEN_SIZE fits, take 3 um blocks 1.2 um apart (51%).
OPEN_SIZE = um(6.0)
BLOCKS = [(um(3.0), um(4.2), um(4.2), um(3.0), um(1.2))]

# Fill stops at 48% per tile. The core stays below it, and the pad ring and the open margin
# would otherwise take the global density of Metal4 and Metal5 to 58 to 60% (Mn.k).
TILE_CAP = 0.48


def split(low, high, length, gap, shortest):
    # equal pieces of at most length along [low, high], gap apart, centred in the interval
    low += -low % GRID
    high -= high % GRID
    span = high - low
    if span < shortest:
        return []
    count = -(-(span + gap) // (length + gap))
    piece = (span - (count - 1) * gap) // count
    piece -= piece % GRID
    if piece < shortest:
        count -= 1
        piece = length
    if count <= 0:
        return []
    used = count * piece + (count - 1) * gap
    offset = (span - used) // 2
    offset -= offset % GRID
    return [(low + offset + i * (piece + gap), low + offset + i * (piece + gap) + piece)
            for i in range(count)]


def fill_columns(allowed, bounds, classes):
    # Vertical strips: each class places strips of one width centred on lines of its grid,
    # one phase of the grid after the other, without the centres that earlier phases block.
    placed = []
    for width, period, step, length, gap in classes:
        half = width // 2
        shortest = max(MIN_WIDTH, int(-(-MIN_AREA // width)))
        shortest += -shortest % GRID
        centres = allowed.sized(-half, 0, 2)
        if centres.is_empty():
            continue
        lines = pya.Edges()
        for x in range(bounds.left - bounds.left % step, bounds.right + 1, step):
            lines.insert(pya.Edge(x, bounds.bottom, x, bounds.top))
        phases = {}
        for edge in lines.inside_part(centres).each():
            phases.setdefault((edge.x1 % period) // step, []).append(edge)
        blocked = pya.Region()
        strips = []
        for phase in sorted(phases):
            pieces = []
            for edge in pya.Edges(phases[phase]).outside_part(blocked).each():
                low, high = sorted((edge.y1, edge.y2))
                for bottom, top in split(low, high, length, gap, shortest):
                    pieces.append(pya.Box(edge.x1 - half, bottom, edge.x1 + half, top))
            if pieces:
                strips += pieces
                blocked.insert([piece.enlarged(half + SPACE - 1, gap - 1) for piece in pieces])
        if strips:
            allowed -= pya.Region([strip.enlarged(SPACE, SPACE) for strip in strips])
            placed += strips
    return placed


def thin(boxes, excess):
    # Drops boxes evenly along the sorted list until about excess area is gone.
    total = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    if excess <= 0 or total == 0:
        return boxes
    ratio = max(0.0, 1.0 - excess / total)
    kept = []
    budget = 0.0
    for box in boxes:
        area = (box[2] - box[0]) * (box[3] - box[1])
        budget += ratio * area
        if budget >= area / 2:
            budget -= area
            kept.append(box)
    return kept


def fill_tile(tile):
    # Fill of one tile for every layer, with the tile's metal area per density cell.
    interior = tile.enlarged(-SPACE // 2, -SPACE // 2)
    search = tile.enlarged(TRANS_CLEARANCE + SPACE, TRANS_CLEARANCE + SPACE)
    cells = []
    for i in range(len(x_cuts) - 1):
        for j in range(len(y_cuts) - 1):
            cell = pya.Box(x_cuts[i], y_cuts[j], x_cuts[i + 1], y_cuts[j + 1]) & tile
            if not cell.empty() and cell.area() > 0:
                cells.append((i, j, cell))
    usable = frame & pya.Region(interior)
    local_exclusion = exclusion & pya.Region(search)
    result = []
    for name, number, vertical, pitch in LAYERS:
        drawn = region_in(layer_indexes(number, [DRAWING]), search).merged()
        other = region_in(layer_indexes(number, [PIN, NOFILL, SLIT]), search)
        filler = region_in(layer_indexes(number, [FILLER]), search)
        slit = region_in(layer_indexes(number, [SLIT]), search)
        blockage = drawn.sized(CLEARANCE) + other.sized(CLEARANCE) + filler.sized(SPACE)
        legal = usable - blockage - local_exclusion
        allowed = legal.dup()
        bounds = interior
        if not vertical:
            allowed.transform(MIRROR)
            bounds = interior.transformed(MIRROR)
        open_area = allowed.sized(-OPEN_SIZE // 2).sized(OPEN_SIZE // 2) & allowed
        boxes = fill_columns(open_area, bounds, BLOCKS)
        allowed -= pya.Region([box.enlarged(SPACE, SPACE) for box in boxes])
        boxes += fill_columns(allowed, bounds, channel_classes(pitch))
        fill = pya.Region(boxes)
        if not vertical:
            fill.transform(MIRROR)

        # Every shape is checked again against the clearances and the other fill.
        fill = fill.inside(legal)
        crowded = fill.space_check(SPACE).polygons(1)
        if not crowded.is_empty():
            fill -= fill.interacting(crowded)
        boxes = sorted((p.bbox().left, p.bbox().bottom, p.bbox().right, p.bbox().top)
                       for p in fill.each() if p.is_box())

        metal = drawn
        if not filler.is_empty() or not slit.is_empty():
            metal = ((drawn + filler) - slit).merged()
        base = metal.area(tile)
        placed = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        boxes = thin(boxes, base + placed - TILE_CAP * tile.area())
        areas = []
        for i, j, cell in cells:
            area = metal.area(cell)
            for box in boxes:
                area += (pya.Box(*box) & cell).area()
            areas.append((i, j, int(area)))
        result.append((boxes, areas))
    return result


# Tiles go to worker processes, which write boxes and cell areas as flat integer arrays.
def run_worker(worker, path):
    data = array.array("q")
    for index in range(worker, len(tiles), WORKERS):
        for layer, (boxes, areas) in enumerate(fill_tile(tiles[index])):
            data.extend((index, layer, len(boxes), len(areas)))
            for box in boxes:
                data.extend(box)
            for area in areas:
                data.extend(area)
    with open(path, "wb") as stream:
        data.tofile(stream)


scratch = tempfile.mkdtemp(prefix="fill_metal_")
children = []
for worker in range(WORKERS):
    path = os.path.join(scratch, f"worker{worker}.bin")
    pid = os.fork()
    if pid == 0:
        code = 0
        try:
            run_worker(worker, path)
        except Exception:
            print(f"fill_metal: worker {worker} failed", file=sys.stderr)
            traceback.print_exc()
            code = 1
        sys.stdout.flush()
        sys.stderr.flush()
        os._exit(code)
    children.append((pid, path))
worker_failed = False
for pid, path in children:
    _, status = os.waitpid(pid, 0)
    if status != 0:
        worker_failed = True
if worker_failed:
    shutil.rmtree(scratch)
    fail("a fill worker failed")
print(f"fill_metal: tiles filled in {time.time() - start:.0f} s")

# Collect in tile order, so the output does not depend on the workers' timing.
per_tile = {}
for pid, path in children:
    data = array.array("q")
    with open(path, "rb") as stream:
        data.frombytes(stream.read())
    position = 0
    while position < len(data):
        index, layer, box_count, area_count = data[position:position + 4]
        position += 4
        boxes = data[position:position + 4 * box_count]
        position += 4 * box_count
        areas = data[position:position + 3 * area_count]
        position += 3 * area_count
        per_tile[(index, layer)] = (boxes, areas)
shutil.rmtree(scratch)

cell_area = {}
for layer, (name, number, vertical, pitch) in enumerate(LAYERS):
    shapes = top_cell.shapes(layout.layer(number, FILLER))
    count = 0
    for index in range(len(tiles)):
        boxes, areas = per_tile[(index, layer)]
        for k in range(0, len(boxes), 4):
            shapes.insert(pya.Box(boxes[k], boxes[k + 1], boxes[k + 2], boxes[k + 3]))
        count += len(boxes) // 4
        for k in range(0, len(areas), 3):
            key = (layer, areas[k], areas[k + 1])
            cell_area[key] = cell_area.get(key, 0) + areas[k + 2]
    print(f"fill_metal: {name} {count} filler shapes")

# Densities
failed = False
for layer, (name, number, vertical, pitch) in enumerate(LAYERS):
    total = sum(area for (index, i, j), area in cell_area.items() if index == layer)
    density = total / die.area()
    windows = []
    for x in x_starts:
        for y in y_starts:
            window = pya.Box(x, y, x + WINDOW, y + WINDOW) & die
            inside = [(i, j) for i in range(len(x_cuts) - 1) for j in range(len(y_cuts) - 1)
                      if window.left <= x_cuts[i] and x_cuts[i + 1] <= window.right
                      and window.bottom <= y_cuts[j] and y_cuts[j + 1] <= window.top]
            area = sum(cell_area.get((layer, i, j), 0) for i, j in inside)
            windows.append((area / window.area(), x * dbu, y * dbu))
    low = min(windows)
    high = max(windows)
    print(f"fill_metal: {name} global {density:.2%}, windows {low[0]:.2%} at ({low[1]:.0f}, "
          f"{low[2]:.0f}) to {high[0]:.2%} at ({high[1]:.0f}, {high[2]:.0f})")
    if not GLOBAL_MIN <= density <= GLOBAL_MAX:
        print(f"fill_metal: {name} global density off {GLOBAL_MIN:.0%} to {GLOBAL_MAX:.0%}")
        failed = True
    for value, x, y in windows:
        if not WINDOW_MIN <= value <= WINDOW_MAX:
            print(f"fill_metal: {name} window at ({x:.0f}, {y:.0f}) {value:.2%} off "
                  f"{WINDOW_MIN:.0%} to {WINDOW_MAX:.0%}")
            failed = True
if failed:
    fail("density off target, no output written")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.write_context_info = False
layout.write(output, options)
print(f"fill_metal: wrote {output} in {time.time() - start:.0f} s")
