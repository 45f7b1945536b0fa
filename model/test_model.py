"""Unit tests of the reference model (pytest, or run this file directly)."""

import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import feg_model as fm  # noqa: E402

PX = 256
OPAQUE = fm.level_word()
TRANSLUCENT = fm.level_word(opacity=128)


def row_of(crossings, levels, width):
    pixel = fm.pixel_row(crossings, levels, width)
    sweep = fm.sweep_row(crossings, levels, width).spans
    assert pixel == sweep, (pixel, sweep)
    return pixel


def covered_pixels(spans, width):
    pixels = set()
    for index, (x, stack) in enumerate(spans):
        end = spans[index + 1][0] if index + 1 < len(spans) else width
        if stack:
            pixels.update(range(x, end))
    return pixels


# crossings

def test_vertical_edge_touches_one_pixel():
    assert fm.crossing(10 * PX, 0, 100) == (10, 10)


def test_edge_from_10_5_to_13_25():
    assert fm.crossing(10 * PX + 128, 2 * PX + 192, 100) == (10, 13)
    assert fm.crossing(13 * PX + 64, -(2 * PX + 192), 100) == (10, 13)


def test_edge_ending_on_a_pixel_boundary():
    assert fm.crossing(10 * PX, 3 * PX, 100) == (10, 12)
    assert fm.crossing(10 * PX + 1, 3 * PX - 1, 100) == (10, 12)
    assert fm.crossing(10 * PX - 1, 0, 100) == (9, 9)


def test_crossing_clamped_to_page():
    assert fm.crossing(98 * PX, 5 * PX, 100) == (98, 99)
    assert fm.crossing(120 * PX, 0, 100) == (99, 99)
    assert fm.crossing(2 * PX, -5 * PX, 100) == (0, 1)
    assert fm.crossing(-4 * PX, -1 * PX, 100) == (0, 0)


# coverage and the visible stack

def test_clip_example():
    levels = {9: fm.level_word(clip=3), 5: OPAQUE, 3: fm.level_word(operation=fm.OP_CLIP)}
    assert fm.visible_stack({9, 5}, levels) == (5,)
    assert fm.visible_stack({9, 5, 3}, levels) == (9,)
    crossings = [(2, 2, 5, 1), (2, 2, 9, 1), (8, 8, 9, -1), (8, 8, 5, -1)]
    spans = row_of(crossings, levels, 20)
    assert spans == [(2, (5,)), (9, ())]


def test_overlapping_contours_of_one_level():
    # two left edges at 10, a right edge from 20.0 to 50.5, a right edge at 25
    levels = {7: OPAQUE}
    crossings = [
        fm.crossing(10 * PX, 0, 100) + (7, 1),
        fm.crossing(10 * PX, 0, 100) + (7, 1),
        fm.crossing(20 * PX, 30 * PX + 128, 100) + (7, -1),
        fm.crossing(25 * PX, 0, 100) + (7, -1),
    ]
    assert crossings[2][:2] == (20, 50)
    spans = row_of(crossings, levels, 100)
    assert spans == [(10, (7,)), (51, ())]
    assert covered_pixels(spans, 100) == set(range(10, 51))


def test_overlapping_contours_ending_on_a_boundary():
    # the same contours with the sloped edge ending at 50.0 stop at pixel 49
    levels = {7: OPAQUE}
    crossings = [(10, 10, 7, 1), (10, 10, 7, 1),
                 fm.crossing(20 * PX, 30 * PX, 100) + (7, -1), (25, 25, 7, -1)]
    assert row_of(crossings, levels, 100) == [(10, (7,)), (50, ())]


def test_even_odd_hole():
    levels = {4: fm.level_word(rule=1)}
    crossings = [(10, 10, 4, 1), (20, 20, 4, 1), (30, 30, 4, -1), (40, 40, 4, -1)]
    spans = row_of(crossings, levels, 60)
    assert spans == [(10, (4,)), (21, ()), (30, (4,)), (41, ())]
    levels = {4: fm.level_word(rule=0)}
    assert row_of(crossings, levels, 60) == [(10, (4,)), (41, ())]


def test_stack_stops_at_first_opaque_level():
    levels = {1: OPAQUE, 2: fm.level_word(operation=fm.OP_COPY, opacity=0),
              3: TRANSLUCENT, 4: fm.level_word(operation=fm.OP_MULTIPLY, opacity=255),
              6: fm.level_word(operation=6, opacity=255)}
    assert fm.visible_stack({1, 2, 3, 4}, levels) == (4, 3, 2)
    assert fm.visible_stack({1, 3, 4}, levels) == (4, 3, 1)
    assert fm.visible_stack({1, 3, 6}, levels) == (6,)
    assert fm.visible_stack(set(), levels) == ()


def test_touch_only_level_covers_its_crossing():
    # a left edge from 10.0 to 14.0 and a right edge at 12: the level covers
    # 10..13 by touch although the winding is back to zero after 12
    levels = {3: OPAQUE}
    crossings = [fm.crossing(10 * PX, 4 * PX, 40) + (3, 1), (12, 12, 3, -1)]
    assert crossings[0][:2] == (10, 13)
    assert row_of(crossings, levels, 40) == [(10, (3,)), (14, ())]


def test_nothing_at_or_beyond_width():
    levels = {3: OPAQUE}
    crossings = [(5, 5, 3, 1), fm.crossing(45 * PX, 0, 20) + (3, -1)]
    assert row_of(crossings, levels, 20) == [(5, (3,))]


def random_levels(rng, count):
    levels = {}
    for level in range(count):
        operation = rng.choice([fm.OP_OVER, fm.OP_OVER, fm.OP_COPY, fm.OP_MULTIPLY, fm.OP_CLIP, 5])
        clip = rng.randrange(count) if rng.random() < 0.3 else None
        levels[level] = fm.level_word(rule=rng.randrange(2), operation=operation,
                                      opacity=rng.choice([255, 255, 100, 0]), clip=clip)
    return levels


def test_sweep_equals_pixel_method_on_random_rows():
    rng = random.Random(7)
    for _ in range(400):
        width = rng.randint(1, 90)
        levels = random_levels(rng, rng.randint(1, 8))
        crossings = []
        for _ in range(rng.randint(0, 14)):
            top = rng.randint(-20 * PX, (width + 20) * PX)
            slope = rng.randint(-12 * PX, 12 * PX) if rng.random() < 0.5 else rng.choice([0, PX, -PX])
            left, right = fm.crossing(top, slope, width)
            crossings.append((left, right, rng.randrange(len(levels)), rng.choice([1, -1])))
        pixel = fm.pixel_row(crossings, levels, width)
        sweep = fm.sweep_row(crossings, levels, width).spans
        assert pixel == sweep, (width, crossings)


def test_active_level_count():
    depth = fm.LEVEL_DEPTH
    levels = {n: TRANSLUCENT for n in range(depth + 4)}
    crossings = [(10, 10, n, 1) for n in range(depth + 1)] + [(30, 30, n, -1) for n in range(depth + 1)]
    row = fm.sweep_row(crossings, levels, 50)
    assert row.active_max == depth + 1
    assert row.overflow_x == 10
    crossings = [(10, 10, n, 1) for n in range(depth)] + [(30, 30, n, -1) for n in range(depth)]
    row = fm.sweep_row(crossings, levels, 50)
    assert row.active_max == depth and row.overflow_x is None
    # one level leaves at 21 as the next enters: 2 held at once when loose
    crossings = [(10, 10, 1, 1), (20, 20, 1, -1), (21, 21, 2, 1), (25, 25, 2, -1)]
    row = fm.sweep_row(crossings, levels, 50)
    assert row.active_max == 1 and row.active_loose == 2


def test_sizes_come_from_the_rtl_package():
    text = open(fm.PACKAGE).read()
    assert "localparam int LEVEL_DEPTH = %d;" % fm.LEVEL_DEPTH in text
    assert "localparam int SORT_WINDOW = %d;" % fm.SORT_WINDOW in text
    assert 12 <= fm.LEVEL_DEPTH <= 24
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "feg_pkg.sv")
        with open(path, "w") as handle:
            handle.write("package feg_pkg;\n  localparam int LEVEL_DEPTH = 20;\n"
                         "  // localparam int SORT_WINDOW = 4;\nendpackage\n")
        assert fm.package_size("LEVEL_DEPTH", path) == 20
        for name in ("SORT_WINDOW", "HASH_SLOTS"):
            try:
                fm.package_size(name, path)
            except fm.ModelError:
                continue
            raise AssertionError("%s read from a package without it" % name)


# fingerprint and hash

def test_fingerprint_by_hand():
    assert fm.fingerprint(()) == 0
    seed = 0x1F3D5B79
    spread_one = 1 | (0x3A4 << 11) | (0x1C2 << 22) | (0x2F0 << 33) | (0x0D7 << 43)
    assert fm.fingerprint((1,)) == ((seed << 17) + spread_one) % (1 << 53)
    state = (2 * seed) % (1 << 53)
    for level in (700, 3):
        state = ((state << 17) | (state >> 36)) % (1 << 53)
        state = (state + fm.level_spread(level)) % (1 << 53)
    assert fm.fingerprint((700, 3)) == state
    assert fm.fingerprint((3, 700)) != fm.fingerprint((700, 3))
    assert fm.level_spread(0x3FF) >> 43 == 0x3FF ^ 0x0D6
    assert fm.level_spread(0x3FF) < (1 << 53)


def test_probe_visits_every_slot():
    for key in (0, 1, 0x1FFFFFFFFFFFFF, fm.fingerprint((5, 9, 1))):
        slots = list(fm.probe_slots(key))
        assert slots[0] == key & 0x3FF
        assert len(set(slots)) == 1024
        # the step is odd, so every probe changes bank
        assert all((a ^ b) & 1 for a, b in zip(slots, slots[1:]))


def test_hash_fills_1024_and_overflows_at_1025():
    rng = random.Random(3)
    table = fm.StackHash()
    prints = set()
    while len(prints) < 1025:
        prints.add(rng.getrandbits(53))
    prints = sorted(prints)
    slots = set()
    for key in prints[:1024]:
        slot, new, _ = table.lookup(key)
        assert new and slot is not None
        slots.add(slot)
    assert len(slots) == 1024
    assert table.lookup(prints[5])[1] is False
    slot, new, probes = table.lookup(prints[1024])
    assert slot is None and probes == 1024
    table.band_next()
    slot, new, _ = table.lookup(prints[1024])
    assert new and slot == prints[1024] & 0x3FF


def test_band_tag_wrap_clears():
    table = fm.StackHash()
    key = fm.fingerprint((4,))
    table.lookup(key)
    for _ in range(1023):
        table.band_next()
    assert table.tag == 1023 and table.words[key & 0x3FF] is not None
    table.band_next()
    assert table.tag == 0 and table.words[key & 0x3FF] is None


# sort windows and the edge stepper

def test_sort_window_release_rule():
    values = list(range(20, 0, -1))
    released, in_order = fm.sort_window(values, key=lambda v: v)
    assert released[0] == 21 - fm.SORT_WINDOW and in_order is False
    released, in_order = fm.sort_window([5] + list(range(100, 100 + fm.SORT_WINDOW - 1)) + [4], key=lambda v: v)
    assert in_order is False
    released, in_order = fm.sort_window([5] + list(range(100, 100 + fm.SORT_WINDOW - 2)) + [4], key=lambda v: v)
    assert in_order is True and released[:2] == [4, 5]
    # an equal xl after a release is still in order
    assert fm.sort_window([5] * 20, key=lambda v: v)[1] is True
    released, _ = fm.sort_window([(3, "a"), (3, "b"), (1, "c")], key=lambda v: v[0])
    assert [v[1] for v in released] == ["c", "a", "b"]


def test_merge_ties_go_to_stepped_entry():
    stepped = [(10, 0, "s1"), (20, 0, "s2")]
    new = [(10, 0, "n1"), (15, 0, "n2")]
    assert [e[2] for e in fm.merge_new(stepped, new)] == ["s1", "n1", "n2", "s2"]


def test_new_edges_pass_through_the_write_window():
    # entries are (xg, slope, level, direction, offset, rows)
    stepped = [(x * PX, 0, 1, 1, 0, 8) for x in range(110, 130)]
    # a falling edge from row 3 comes first by x0 but last by xg
    falling = (115 * PX, -5 * PX, 2, 1, 3, 1)
    vertical = [(x * PX, 0, 3, 1, 0, 4) for x in range(102, 110)]
    written, in_order = fm.write_list([], [falling] + vertical, 256)
    assert written == vertical + [falling]
    assert in_order is False
    written, in_order = fm.write_list([], [falling] + vertical[:7], 256)
    assert written == vertical[:7] + [falling] and in_order is True
    # the window also reorders a new edge that the merge left behind stepped entries
    written, _ = fm.write_list(stepped, [falling, vertical[0]], 256)
    assert written.index(vertical[0]) == written.index(falling) - 7
    assert [e[0] for e in written if e[2] == 1] == [e[0] for e in stepped]


def test_side_store_takes_shallow_edges_in_order():
    # entries are (xg, slope, level, direction, offset, rows)
    vertical = [(x * PX, 0, 3, 1, 0, 8) for x in range(100, 140, 4)]
    rising = (110 * PX, 20 * PX, 2, 1, 0, 8)
    falling = (200 * PX, -20 * PX, 2, -1, 0, 8)
    # a falling shallow edge is keyed at the bottom of row 3, 80 px left
    assert fm.list_key(falling) == 120 * PX
    written, side, order = fm.write_pass([], vertical + [rising, falling], 256, [None, None])
    assert written == vertical
    assert side == [rising, falling]
    assert order == vertical[:3] + [rising] + vertical[3:6] + [falling] + vertical[6:]
    # once the store is full, shallow edges stay in the list
    written, side, _ = fm.write_pass([], vertical + [rising, falling], 256, [vertical[0], None])
    assert side[1] == rising and falling in written


def test_side_entry_is_fed_ahead_of_the_first_larger_key():
    vertical = [(x * PX, 0, 3, 1, 0, 8) for x in range(100, 140, 4)]
    falling = (200 * PX, -20 * PX, 2, -1, 0, 8)
    stepped = fm.step_entry(falling)
    assert fm.list_key(stepped) == 40 * PX
    written, side, order = fm.write_pass(vertical, [], 256, [falling, None])
    assert written == vertical and side == [stepped, None]
    assert order == [stepped] + vertical
    # a side entry that ends in the group is dropped, and a tie goes to the released entry
    ending = (108 * PX, 16 * PX, 2, 1, 0, 4)
    rising = (60 * PX, 16 * PX, 2, 1, 0, 8)
    written, side, order = fm.write_pass(vertical, [], 256, [ending, rising])
    assert side == [None, fm.step_entry(rising)]
    assert order == vertical[:7] + [fm.step_entry(rising)] + vertical[7:]


def page(width, height, band, levels, groups):
    records = [fm.page_start_record(width, height, band)]
    records += [fm.level_record(n, w) for n, w in sorted(levels.items())]
    for number in range(height):
        records.append(fm.group_record(number))
        records += sorted(groups.get(number, []), key=lambda r: (r >> 16) & 0x3FFFFF)
    records.append(fm.page_end_record())
    return records


def test_edge_starting_inside_a_group():
    levels = {2: OPAQUE}
    edges = [fm.edge_record(2, 1, 2, 5, 4 * PX, 0), fm.edge_record(2, -1, 2, 5, 9 * PX, 0)]
    stream = fm.run(page(16, 3, 4, levels, {0: edges}))
    result = stream.results[0]
    rows = [[len(result.groups[g].crossings[k]) for k in range(4)] for g in range(3)]
    assert rows == [[0, 0, 2, 2], [2, 2, 2, 0], [0, 0, 0, 0]]
    words, stopped = fm.expected_words(stream.results)
    span = (2 << 28) | (1 << 22) | 4
    end = (2 << 28) | (1 << 27) | 10
    levels_word = (2 << 30) | (2 << 20)
    group0 = [span, levels_word, end, (3 << 28) | (1 << 22) | 4, levels_word,
              (3 << 28) | (1 << 27) | 10, 0xC0000000]
    assert words[:7] == group0
    assert words[-3:] == [0xC0000002, 0xC4000000, 0xC8000000]
    assert not stopped


def test_stepped_xg_and_offsets():
    # an edge from row 1 with slope 0.5: xg = x0 - 0.5, row k at xg + k * 0.5
    levels = {1: OPAQUE}
    edges = [fm.edge_record(1, 1, 1, 7, 8 * PX, 128), fm.edge_record(1, -1, 1, 7, 30 * PX, 0)]
    result = fm.run(page(40, 2, 2, levels, {0: edges})).results[0]
    lefts = [[c[:2] for c in result.groups[g].crossings[k] if c[3] == 1]
             for g in range(2) for k in range(4)]
    assert lefts == [[], [(8, 8)], [(8, 8)], [(9, 9)],
                     [(9, 9)], [(10, 10)], [(10, 10)], [(11, 11)]]


def test_far_slope_marks_group_unsorted():
    # a steep edge that moves left past 40 edges within the group
    levels = {1: OPAQUE, 2: OPAQUE}
    edges = [fm.edge_record(1, 1, 0, 8, (4 * n) * PX, 0) for n in range(20)]
    edges += [fm.edge_record(1, -1, 0, 8, (4 * n + 2) * PX, 0) for n in range(20)]
    edges.append(fm.edge_record(2, 1, 0, 4, 150 * PX, -40 * PX))
    edges.append(fm.edge_record(2, -1, 0, 4, 152 * PX, -40 * PX))
    result = fm.run(page(400, 2, 2, levels, {0: edges})).results[0]
    assert [g.unsorted for g in result.groups] == [True, False]
    for row in range(4):
        lefts = [c[0] for c in result.groups[0].crossings[row]]
        assert lefts == sorted(lefts)
    # moving right is harmless: the window holds the early entry
    edges[-2:] = [fm.edge_record(2, 1, 0, 4, 1 * PX, 40 * PX),
                  fm.edge_record(2, -1, 0, 4, 3 * PX, 40 * PX)]
    result = fm.run(page(400, 2, 2, levels, {0: edges})).results[0]
    assert [g.unsorted for g in result.groups] == [False, False]


def test_markers_and_bands():
    levels = {1: OPAQUE}
    edges = {g: [fm.edge_record(1, 1, 0, 4, 1 * PX, 0), fm.edge_record(1, -1, 0, 4, 3 * PX, 0)]
             for g in range(5)}
    stream = fm.run(page(8, 5, 2, levels, edges))
    words, _ = fm.expected_words(stream.results)
    markers = [w for w in words if w >> 30 == 3]
    assert markers == [fm.marker(0, 0), fm.marker(0, 1), fm.marker(1, 0),
                       fm.marker(0, 2), fm.marker(0, 3), fm.marker(1, 1),
                       fm.marker(0, 4), fm.marker(1, 2), fm.marker(2)]
    result = stream.results[0]
    # per band one DEF (2 records), 8 spans a group, one marker a group and band
    assert fm.output_records(result) == 5 * 8 + 3 * 2 + 5 + 3 + 1


def test_format_error_is_dropped():
    records = page(8, 1, 1, {1: OPAQUE}, {})
    records.insert(2, 1 << 62)
    records.insert(2, 0x05 << 58)
    stream = fm.run(records)
    assert stream.format_errors == 2 and len(stream.results) == 1


def test_records_out_of_place_are_dropped():
    levels = {1: OPAQUE}
    edges = [fm.edge_record(1, 1, 0, 4, 2 * PX, 0), fm.edge_record(1, -1, 0, 4, 6 * PX, 0)]
    clean = page(8, 2, 1, levels, {0: edges})
    records = list(clean)
    records.insert(2, edges[0])
    records.insert(4, fm.group_record(0))
    records.insert(5, fm.level_record(1, TRANSLUCENT))
    records.insert(len(records) - 1, fm.group_record(2))
    records.append(fm.group_record(0))
    stream = fm.run(records)
    assert stream.format_errors == 5
    assert fm.expected_words(stream.results) == fm.expected_words(fm.run(clean).results)


def test_page_order_the_decoder_keeps_is_refused():
    levels = {1: OPAQUE}
    for records in (page(8, 2, 1, levels, {})[:-2] + [fm.page_end_record()],
                    page(8, 2, 1, levels, {})[:3] + page(8, 2, 1, levels, {})):
        try:
            fm.run(records)
        except fm.ModelError:
            continue
        raise AssertionError("accepted %r" % records)


def test_record_fields_round_trip():
    word = fm.edge_record(1023, -1, 3, 2047, (1 << 22) - 1, -32768)
    kind, edge = fm.decode(word)
    assert kind == "edge"
    assert (edge.level, edge.direction, edge.offset, edge.rows, edge.x0, edge.slope) == \
        (1023, -1, 3, 2047, (1 << 22) - 1, -32768)
    assert fm.decode(fm.page_start_record(16383, 4095, 255)) == ("page_start", (16383, 4095, 255))
    assert fm.page_start_record(1, 1, 1) >> 58 == 1
    assert fm.level_record(5, 0x7FFFFF) == (2 << 58) | (5 << 32) | 0x7FFFFF


# committed cases

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    assert lines[0] == "// generated by model/make_cases.py"
    return [int(line, 16) for line in lines[1:] if line]


def test_case_files_match_model():
    names = sorted(name[:-7] for name in os.listdir(CASES_DIR) if name.endswith(".in.hex"))
    assert len(names) >= 13, names
    for name in names:
        records = read_hex(os.path.join(CASES_DIR, name + ".in.hex"))
        expected = read_hex(os.path.join(CASES_DIR, name + ".exp.hex"))
        meta = read_hex(os.path.join(CASES_DIR, name + ".meta.hex"))
        stream = fm.run(records)
        words, _ = fm.expected_words(stream.results)
        assert words == expected, name
        assert meta[0] == len(records) and meta[1] == len(expected), name
        assert meta[2] == sum(r.crossing_count() for r in stream.results), name
        assert meta[3] == sum(g.unsorted for r in stream.results for g in r.groups), name
        stops = [stop for r in stream.results for stop in (r.level_stop, r.hash_stop) if stop]
        if stops:
            assert meta[10:12] == list(min(stops)[1:]), (name, meta[10:12], min(stops))


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception as error:  # report every failure, then go on
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
