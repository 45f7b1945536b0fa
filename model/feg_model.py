"""Reference model of the fillmap edge generator.

The model reads the 64-bit input records of one or more pages, steps every
edge through the two edge lists exactly as the edge stepper orders them,
and resolves the visible stack of every pixel row. Its output is the
canonical form of the output stream, in which each span carries its stack's
levels instead of a stack ID, so it can be compared with any legal ID
assignment of the hardware.
"""

import heapq
import os
import re

HASH_SLOTS = 1024
LEVEL_COUNT = 1024
XG_BITS = 24

# input record kinds, bits [63:58]
KIND_PAGE_START = 0x01
KIND_LEVEL = 0x02
KIND_GROUP = 0x03
KIND_PAGE_END = 0x04

# level operations
OP_OVER = 0
OP_COPY = 1
OP_MULTIPLY = 2
OP_XOR = 3
OP_CLIP = 4

# output marker kinds
MARK_GROUP_END = 0
MARK_BAND_END = 1
MARK_PAGE_END = 2
MARK_ABORT = 3

FINGERPRINT_BITS = 53
FINGERPRINT_MASK = (1 << FINGERPRINT_BITS) - 1
FINGERPRINT_SEED = 0x1F3D5B79


class ModelError(Exception):
    pass


# sizes shared with the RTL

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "feg_pkg.sv")


def package_size(name, path=PACKAGE):
    """An integer localparam of the RTL package, so the model runs at the RTL's setting."""
    pattern = re.compile(r"^\s*localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, re.MULTILINE)
    with open(path) as handle:
        found = pattern.findall(handle.read())
    if len(found) != 1:
        raise ModelError("%s holds %d definitions of %s" % (path, len(found), name))
    return int(found[0])


LEVEL_DEPTH = package_size("LEVEL_DEPTH")
SORT_WINDOW = package_size("SORT_WINDOW")
SHALLOW_SLOPE = package_size("SHALLOW_SLOPE")
SIDE_EDGES = package_size("SIDE_EDGES")


# input record encoders

def page_start_record(width, height, band):
    if not (1 <= width <= 16383 and 1 <= height <= 4095 and 1 <= band <= 255):
        raise ModelError("PAGE_START field out of range")
    return (KIND_PAGE_START << 58) | (band << 26) | (height << 14) | width


def level_record(level, word):
    if not (0 <= level < LEVEL_COUNT and 0 <= word < (1 << 23)):
        raise ModelError("LEVEL field out of range")
    return (KIND_LEVEL << 58) | (level << 32) | word


def group_record(group):
    return (KIND_GROUP << 58) | (group & 0xFFF)


def page_end_record():
    return KIND_PAGE_END << 58


def edge_record(level, direction, offset, rows, x0, slope):
    if not (0 <= level < LEVEL_COUNT and 0 <= offset <= 3 and 1 <= rows <= 2047):
        raise ModelError("EDGE field out of range")
    if not (0 <= x0 < (1 << 22) and -(1 << 15) <= slope < (1 << 15)):
        raise ModelError("EDGE x0 or slope out of range")
    positive = 1 if direction > 0 else 0
    return ((3 << 62) | (level << 52) | (positive << 51) | (offset << 49)
            | (rows << 38) | (x0 << 16) | (slope & 0xFFFF))


def level_word(rule=0, operation=OP_OVER, opacity=255, clip=None):
    word = (rule & 1) | ((operation & 7) << 1) | ((opacity & 0xFF) << 4)
    if clip is not None:
        word |= ((clip & 0x3FF) << 12) | (1 << 22)
    return word


# level attributes

def level_operation(word):
    return (word >> 1) & 7


def is_clip(word):
    return level_operation(word) == OP_CLIP


def is_opaque(word):
    operation = level_operation(word)
    if operation == OP_COPY:
        return True
    over = operation == OP_OVER or operation >= 5
    return over and ((word >> 4) & 0xFF) == 255


def clip_link(word):
    if (word >> 22) & 1:
        return (word >> 12) & 0x3FF
    return None


def is_inside(word, winding):
    if word & 1:
        return winding % 2 == 1
    return winding != 0


# record decoder

class Edge:
    __slots__ = ("level", "direction", "offset", "rows", "x0", "slope")

    def __init__(self, level, direction, offset, rows, x0, slope):
        self.level = level
        self.direction = direction
        self.offset = offset
        self.rows = rows
        self.x0 = x0
        self.slope = slope

    def xg(self):
        return self.x0 - self.offset * self.slope


def decode(word):
    """Return (kind, fields) for one record, or ("error", None)."""
    if word >> 62 == 3:
        slope = word & 0xFFFF
        if slope & 0x8000:
            slope -= 0x10000
        edge = Edge(level=(word >> 52) & 0x3FF,
                    direction=1 if (word >> 51) & 1 else -1,
                    offset=(word >> 49) & 3,
                    rows=(word >> 38) & 0x7FF,
                    x0=(word >> 16) & 0x3FFFFF,
                    slope=slope)
        return "edge", edge
    kind = word >> 58
    if kind == KIND_PAGE_START:
        return "page_start", (word & 0x3FFF, (word >> 14) & 0xFFF, (word >> 26) & 0xFF)
    if kind == KIND_LEVEL:
        return "level", ((word >> 32) & 0x3FF, word & 0x7FFFFF)
    if kind == KIND_GROUP:
        return "group", word & 0xFFF
    if kind == KIND_PAGE_END:
        return "page_end", None
    return "error", None


# crossings

def crossing(top, slope, width):
    """Pixel range (xl, xr) touched by a line from top to top + slope."""
    bottom = top + slope
    low = min(top, bottom)
    high = max(top, bottom)
    left = low >> 8
    right = max(left, -((-high) >> 8) - 1)
    left = min(max(left, 0), width - 1)
    right = min(max(right, 0), width - 1)
    return left, right


# visible stack

def visible_stack(covered, levels):
    stack = []
    for level in sorted(covered, reverse=True):
        word = levels[level]
        if is_clip(word):
            continue
        link = clip_link(word)
        if link is not None and link not in covered:
            continue
        stack.append(level)
        if is_opaque(word):
            break
    return tuple(stack)


def lookup_levels(crossings, levels):
    table = {}
    for _, _, level, _ in crossings:
        if level not in table:
            if level not in levels:
                raise ModelError("level %d used but never written" % level)
            table[level] = levels[level]
    return table


def pixel_row(crossings, levels, width):
    """Spans of one row, pixel by pixel from the definition."""
    table = lookup_levels(crossings, levels)
    spans = []
    current = ()
    for pixel in range(width):
        covered = set()
        winding = {}
        for left, right, level, direction in crossings:
            if left <= pixel <= right:
                covered.add(level)
            if left < pixel:
                winding[level] = winding.get(level, 0) + direction
        for level, total in winding.items():
            if is_inside(table[level], total):
                covered.add(level)
        stack = visible_stack(covered, table)
        if stack != current:
            spans.append((pixel, stack))
            current = stack
    return spans


class RowResult:
    __slots__ = ("spans", "active_max", "active_loose", "overflow_x")

    def __init__(self, spans, active_max, active_loose, overflow_x):
        self.spans = spans
        self.active_max = active_max
        self.active_loose = active_loose
        self.overflow_x = overflow_x


def sweep_row(crossings, levels, width, depth=LEVEL_DEPTH):
    """Spans of one row from an event sweep over the change points.

    Coverage of a level can only change at xl (touch begins), xl + 1 (the
    winding count takes the crossing) and xr + 1 (touch ends), so the stack
    is evaluated at those positions only.  The active-level count follows
    the lane's table: a level is held while it covers the pixel or its
    winding, with the crossings at the pixel applied, is inside.  The loose
    count also keeps the levels held at the previous change point, which
    bounds any order of entry and exit within one sweep step.
    """
    table = lookup_levels(crossings, levels)
    events = {}
    for left, right, level, direction in crossings:
        events.setdefault(left, []).append((0, level, 1))
        events.setdefault(left, []).append((2, level, direction))
        if left + 1 < width:
            events.setdefault(left + 1, []).append((1, level, direction))
        if right + 1 < width:
            events.setdefault(right + 1, []).append((0, level, -1))

    # per level: touch count, winding of xl < p, winding of xl <= p
    state = {}
    spans = []
    current = ()
    previous_active = set()
    active_max = 0
    active_loose = 0
    overflow_x = None
    for position in sorted(events):
        for field, level, value in events[position]:
            entry = state.get(level)
            if entry is None:
                entry = state[level] = [0, 0, 0]
            entry[field] += value

        covered = set()
        active = set()
        for level, (touch, winding, through) in state.items():
            word = table[level]
            if touch > 0 or is_inside(word, winding):
                covered.add(level)
                active.add(level)
            elif is_inside(word, through):
                active.add(level)
        if len(active) > active_max:
            active_max = len(active)
        if overflow_x is None and len(active) > depth:
            overflow_x = position
        loose = len(active | previous_active)
        if loose > active_loose:
            active_loose = loose
        previous_active = active

        stack = visible_stack(covered, table)
        if stack != current:
            spans.append((position, stack))
            current = stack
    return RowResult(spans, active_max, active_loose, overflow_x)


# stack fingerprint and hash slots

def level_spread(level):
    return (level
            | ((level ^ 0x3A5) << 11)
            | ((level ^ 0x1C3) << 22)
            | ((level ^ 0x2F1) << 33)
            | ((level ^ 0x0D6) << 43))


def fingerprint(stack):
    state = (len(stack) * FINGERPRINT_SEED) & FINGERPRINT_MASK
    for level in stack:
        rotated = ((state << 17) | (state >> (FINGERPRINT_BITS - 17))) & FINGERPRINT_MASK
        state = (rotated + level_spread(level)) & FINGERPRINT_MASK
    return state


def probe_slots(key):
    """Slots visited by a lookup, in probe order (all 1,024)."""
    slot = key & 0x3FF
    step = (((key >> 10) & 0x1FF) << 1) | 1
    for _ in range(HASH_SLOTS):
        yield slot
        slot = (slot + step) % HASH_SLOTS


def slot_bank(slot):
    return slot & 1, slot >> 1


class StackHash:
    """Slots, band tags and valid bits of the two hash banks."""

    def __init__(self):
        self.words = [None] * HASH_SLOTS
        self.tag = 0

    def clear(self):
        self.words = [None] * HASH_SLOTS

    def band_next(self):
        self.tag = (self.tag + 1) % HASH_SLOTS
        if self.tag == 0:
            self.clear()

    def lookup(self, key):
        """Return (slot, new, probes); slot is None on overflow."""
        probes = 0
        for slot in probe_slots(key):
            probes += 1
            word = self.words[slot]
            if word is None or word[0] != self.tag:
                self.words[slot] = (self.tag, key)
                return slot, True, probes
            if word[1] == key:
                return slot, False, probes
        return None, False, probes

    def word(self, slot):
        """The 64-bit bank word of a slot: valid, band tag and fingerprint."""
        entry = self.words[slot]
        if entry is None:
            return 0
        return (1 << 63) | (entry[0] << 53) | entry[1]


def fingerprint_collisions(stacks):
    """Pairs of distinct stacks with one fingerprint."""
    seen = {}
    pairs = []
    for stack in stacks:
        key = fingerprint(stack)
        other = seen.get(key)
        if other is not None and other != stack:
            pairs.append((other, stack))
        else:
            seen[key] = stack
    return pairs


# edge stepper

def sort_window(items, key):
    """Release order of a SORT_WINDOW window, smallest first, ties in
    arrival order.  Return (released, in_order)."""
    heap = []
    released = []
    highest = None
    in_order = True
    for sequence, item in enumerate(items):
        value = key(item)
        if highest is not None and value < highest:
            in_order = False
        heapq.heappush(heap, (value, sequence, item))
        if len(heap) == SORT_WINDOW:
            value, _, item = heapq.heappop(heap)
            released.append(item)
            highest = value if highest is None else max(highest, value)
    while heap:
        released.append(heapq.heappop(heap)[2])
    return released, in_order


def is_shallow(entry):
    return entry[1] >= SHALLOW_SLOPE or entry[1] <= -SHALLOW_SLOPE


def list_key(entry):
    """xg, or for a falling shallow edge its x at the bottom of row 3, where it
    is leftmost in the group."""
    if entry[1] <= -SHALLOW_SLOPE:
        return entry[0] + 4 * entry[1]
    return entry[0]


def merge_new(stepped, new):
    """Merge the stepped entries, in list order, with the new edges, the
    smaller list key first and the stepped entry first on a tie."""
    merged = []
    i = 0
    j = 0
    while i < len(stepped) and j < len(new):
        if list_key(stepped[i]) <= list_key(new[j]):
            merged.append(stepped[i])
            i += 1
        else:
            merged.append(new[j])
            j += 1
    merged.extend(stepped[i:])
    merged.extend(new[j:])
    return merged


def entry_active(entry, row):
    offset = entry[4]
    return row >= offset and row - offset < entry[5]


def entry_crossing(entry, row, width):
    return crossing(entry[0] + row * entry[1], entry[1], width)


def shadows_sorted(entries, width):
    """True when every lane window of the next group stays in order."""
    for row in range(4):
        lefts = [entry_crossing(e, row, width)[0] for e in entries if entry_active(e, row)]
        _, in_order = sort_window(lefts, key=lambda value: value)
        if not in_order:
            return False
    return True


def step_entry(entry):
    """The entry four rows on, or None where it ends in this group."""
    xg, slope, level, direction, offset, rows = entry
    remaining = rows - (4 - offset)
    if remaining <= 0:
        return None
    check_xg(xg + 4 * slope)
    return (xg + 4 * slope, slope, level, direction, 0, remaining)


def write_pass(stepped, new, width, side):
    """Write the next list through the window. A shallow edge that the window
    releases in order, while no entry has left out of order in this pass, goes
    to the lowest free side slot instead of the list. side holds the group's
    side entries by slot (None where free). Each of them that goes on is fed,
    stepped, just ahead of the first released entry with a larger list key,
    the smaller key first and the lower slot first on a tie. Return the list,
    the next group's side slots, and the order in which the next group sends
    its entries: the released entries with the fed ones among them."""
    merged = merge_new(stepped, new)
    released, _ = sort_window(merged, key=list_key)
    following = [None if entry is None else step_entry(entry) for entry in side]
    waiting = sorted((list_key(entry), slot) for slot, entry in enumerate(following) if entry is not None)
    taken = [entry is not None for entry in side]
    written = []
    order = []
    last = None
    clean = True
    for entry in released:
        key = list_key(entry)
        while waiting and waiting[0][0] < key:
            order.append(following[waiting.pop(0)[1]])
        late = last is not None and key < last
        free = [slot for slot in range(SIDE_EDGES) if not taken[slot]]
        if is_shallow(entry) and free and clean and not late:
            taken[free[0]] = True
            following[free[0]] = entry
        else:
            written.append(entry)
        order.append(entry)
        if late:
            clean = False
        last = key
    order.extend(following[slot] for _, slot in waiting)
    return written, following, order


def write_list(stepped, new, width):
    """The list written from an empty side store, and whether every lane
    window of the next group stays in order."""
    written, _, order = write_pass(stepped, new, width, [None] * SIDE_EDGES)
    return written, shadows_sorted(order, width)


def check_xg(value):
    limit = 1 << (XG_BITS - 1)
    if not (-limit <= value < limit):
        raise ModelError("edge x leaves the 24-bit range")


# pages

class GroupResult:
    def __init__(self, number):
        self.number = number
        self.rows = [None] * 4
        self.crossings = [[], [], [], []]
        self.unsorted = False
        self.records = 0


class PageResult:
    def __init__(self, width, height, band, levels):
        self.width = width
        self.height = height
        self.band = band
        self.levels = levels
        self.groups = []
        self.level_stop = None
        self.hash_stop = None
        self.band_stacks = {}
        self.list_max = 0

    def band_of(self, group):
        return group // self.band

    def band_last(self, group):
        return group % self.band == self.band - 1 or group == self.height - 1

    def bands(self):
        return (self.height + self.band - 1) // self.band

    def stop_group(self):
        stops = [stop[0] for stop in (self.level_stop, self.hash_stop) if stop is not None]
        return min(stops) if stops else None

    def crossing_count(self, first=0, last=None):
        last = self.height - 1 if last is None else last
        return sum(sum(len(row) for row in self.groups[g].crossings)
                   for g in range(first, last + 1))


class Stream:
    """Pages and errors found in one input record stream."""

    def __init__(self):
        self.pages = []
        self.results = []
        self.format_errors = 0
        self.records = 0


def parse(records, levels=None):
    """Split a record stream into pages with their group edge runs.

    A record out of its place in the page is dropped and counted as a format
    error, as the decoder does. A PAGE_START inside a page and a PAGE_END
    before the last group are refused, because the decoder does not drop them."""
    stream = Stream()
    table = dict(levels or {})
    page = None
    group = None
    for word in records:
        stream.records += 1
        kind, fields = decode(word)
        if kind == "error":
            stream.format_errors += 1
            continue
        if kind == "page_start":
            if page is not None:
                raise ModelError("PAGE_START inside a page")
            width, height, band = fields
            if width == 0 or height == 0 or band == 0:
                raise ModelError("PAGE_START with a zero field")
            page = {"width": width, "height": height, "band": band,
                    "levels": table, "groups": []}
            group = None
        elif page is None:
            stream.format_errors += 1
        elif kind == "level":
            if page["groups"]:
                stream.format_errors += 1
                continue
            level, attributes = fields
            table[level] = attributes
        elif kind == "group":
            if fields != len(page["groups"]) or fields == page["height"]:
                stream.format_errors += 1
                continue
            group = {"edges": [], "records": 1}
            page["groups"].append(group)
        elif kind == "edge":
            if group is None:
                stream.format_errors += 1
                continue
            if group["edges"] and fields.x0 < group["edges"][-1].x0:
                raise ModelError("new edges of a group out of x0 order")
            group["edges"].append(fields)
            group["records"] += 1
        elif kind == "page_end":
            if len(page["groups"]) != page["height"]:
                raise ModelError("PAGE_END after %d of %d groups"
                                 % (len(page["groups"]), page["height"]))
            page["levels"] = dict(table)
            stream.pages.append(page)
            page = None
    if page is not None:
        raise ModelError("stream ends inside a page")
    return stream


def step_page(page):
    """Crossings of every row of every group, in edge list order, and the
    groups that the shadows mark unsorted."""
    width = page["width"]
    height = page["height"]
    result = PageResult(width, height, page["band"], page["levels"])

    new_runs = []
    for group in page["groups"]:
        run = []
        for edge in group["edges"]:
            xg = edge.xg()
            check_xg(xg)
            run.append((xg, edge.slope, edge.level, edge.direction, edge.offset, edge.rows))
        new_runs.append(run)

    written, side, order = write_pass([], new_runs[0], width, [None] * SIDE_EDGES)
    for number in range(height):
        group = GroupResult(number)
        group.records = page["groups"][number]["records"]
        group.unsorted = not shadows_sorted(order, width)

        # A slow group takes its side entries into the list, in the order
        # sent, then sorts stably by each row's xl in turn, every entry keyed.
        current = written
        sent = order
        if group.unsorted:
            current = order
            side = [None] * SIDE_EDGES
        result.list_max = max(result.list_max, len(current))
        if len(current) > 512:
            raise ModelError("edge list of group %d holds %d edges" % (number, len(current)))
        for row in range(4):
            if group.unsorted:
                current = sorted(current, key=lambda e, r=row: entry_crossing(e, r, width)[0])
                sent = current
            for entry in sent:
                if entry_active(entry, row):
                    xg, slope, level, direction = entry[:4]
                    check_xg(xg + row * slope + slope)
                    left, right = crossing(xg + row * slope, slope, width)
                    group.crossings[row].append((left, right, level, direction))

        stepped = []
        for entry in sent:
            next_entry = step_entry(entry)
            if next_entry is not None and number == height - 1:
                raise ModelError("edge runs past the page's last row")
        for entry in current:
            next_entry = step_entry(entry)
            if next_entry is not None:
                stepped.append(next_entry)

        following = new_runs[number + 1] if number + 1 < height else []
        written, side, order = write_pass(stepped, following, width, side)
        result.groups.append(group)
    return result


def resolve_page(result, method="sweep"):
    """Spans of every row, overflow stops and the distinct stacks of each band."""
    for group in result.groups:
        band = result.band_of(group.number)
        stacks = result.band_stacks.setdefault(band, {})
        for row in range(4):
            crossings = group.crossings[row]
            if method == "pixel":
                spans = pixel_row(crossings, result.levels, result.width)
                row_result = RowResult(spans, 0, 0, None)
            else:
                row_result = sweep_row(crossings, result.levels, result.width)
            group.rows[row] = row_result
            if row_result.overflow_x is not None and result.level_stop is None:
                result.level_stop = (group.number, 4 * group.number + row, row_result.overflow_x)
            for x, stack in row_result.spans:
                if stack and stack not in stacks:
                    stacks[stack] = (4 * group.number + row, x)
                    if len(stacks) == HASH_SLOTS + 1 and result.hash_stop is None:
                        result.hash_stop = (group.number, 4 * group.number + row, x)
    return result


def run(records, levels=None, method="sweep"):
    """Model a whole record stream.  Return the Stream with page results."""
    stream = parse(records, levels)
    stream.results = [resolve_page(step_page(page), method) for page in stream.pages]
    return stream


# canonical output

def marker(kind, value=0):
    return (3 << 30) | (kind << 26) | (value & 0xFFF)


def span_words(row, x, stack):
    background = 1 if not stack else 0
    words = [(row << 28) | (background << 27) | (len(stack) << 22) | x]
    for first in range(0, len(stack), 3):
        chunk = list(stack[first:first + 3]) + [0, 0]
        words.append((2 << 30) | (chunk[0] << 20) | (chunk[1] << 10) | chunk[2])
    return words


def expected_words(results):
    """Canonical expected output.  It stops after the last complete group
    ahead of the first overflow, where the hardware holds the band."""
    words = []
    for result in results:
        stop = result.stop_group()
        for group in result.groups:
            if stop is not None and group.number >= stop:
                return words, True
            for row in range(4):
                for x, stack in group.rows[row].spans:
                    words.extend(span_words(row, x, stack))
            words.append(marker(MARK_GROUP_END, group.number))
            if result.band_last(group.number):
                words.append(marker(MARK_BAND_END, result.band_of(group.number)))
            if group.number == result.height - 1:
                words.append(marker(MARK_PAGE_END))
    return words, False


def definition_records(stack):
    return 1 + (len(stack) + 2) // 3


def output_records(result, first=0, last=None):
    """Records the hardware writes for groups first..last: spans, stack
    definitions and markers."""
    last = result.height - 1 if last is None else last
    seen = {}
    total = 0
    for group in result.groups:
        band = result.band_of(group.number)
        defined = seen.setdefault(band, set())
        count = 0
        for row in range(4):
            for _, stack in group.rows[row].spans:
                count += 1
                if stack and stack not in defined:
                    defined.add(stack)
                    count += definition_records(stack)
        count += 1
        if result.band_last(group.number):
            count += 1
        if group.number == result.height - 1:
            count += 1
        if first <= group.number <= last:
            total += count
    return total


def span_count(result, first=0, last=None):
    last = result.height - 1 if last is None else last
    return sum(len(result.groups[g].rows[row].spans)
               for g in range(first, last + 1) for row in range(4))


def input_count(result, first=0, last=None):
    """GROUP and EDGE records of groups first..last."""
    last = result.height - 1 if last is None else last
    return sum(result.groups[g].records for g in range(first, last + 1))


def summary(stream):
    lines = []
    for index, result in enumerate(stream.results):
        bands = [len(result.band_stacks.get(b, {})) for b in range(result.bands())]
        lines.append("page %d: %d x %d groups, band %d, crossings %d, spans %d, "
                     "records out %d, unsorted groups %d, largest list %d"
                     % (index, result.width, result.height, result.band,
                        result.crossing_count(), span_count(result),
                        output_records(result),
                        sum(g.unsorted for g in result.groups), result.list_max))
        if len(bands) > 24:
            bands = bands[:24] + ["..."]
        lines.append("  stacks per band: %s" % " ".join(str(n) for n in bands))
        active = max(r.active_max for g in result.groups for r in g.rows)
        loose = max(r.active_loose for g in result.groups for r in g.rows)
        lines.append("  active levels: %d (loose %d)" % (active, loose))
        if result.level_stop:
            lines.append("  level overflow: group %d, row %d, x %d" % result.level_stop)
        if result.hash_stop:
            lines.append("  hash overflow: group %d, row %d, x %d" % result.hash_stop)
    return "\n".join(lines)
