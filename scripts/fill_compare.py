#!/usr/bin/env python3
"""Timing and net capacitance of a layout with and without its metal fill, as RST tables."""

import argparse
import os
import sys

MODES = ("func", "shift")
CHECKS = ("setup", "hold")
ENDPOINT_COUNT = 20
NET_COUNT = 20


class InputError(Exception):
    pass


def read_report(path, corner, earlier_expected):
    if not os.path.isfile(path):
        raise InputError(f"no report {path}")
    summary = {}
    worst = {}
    earlier = {}
    header = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0] == "kind":
                continue
            if ended:
                raise InputError(f"{path}:{number}: text after the end line")
            try:
                if words[0] in ("corner", "parasitics") and len(words) == 2:
                    header[words[0]] = words[1]
                elif words[0] == "unannotated" and len(words) == 3:
                    header["unannotated"] = (int(words[1]), int(words[2]))
                elif words[0] == "summary" and len(words) == 5 and words[1] in MODES and words[2] in CHECKS:
                    summary[(words[1], words[2])] = (float(words[3]), float(words[4]))
                elif words[0] == "endpoint" and len(words) == 6 and words[1] in MODES and words[2] in CHECKS:
                    worst.setdefault((words[1], words[2]), []).append((int(words[3]), float(words[4]), words[5]))
                elif words[0] == "earlier" and len(words) == 6 and words[1] in MODES and words[2] in CHECKS:
                    earlier[(words[1], words[2], words[5])] = float(words[4])
                elif words == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not ended:
        raise InputError(f"{path}: no end line, the report is cut short")
    for key in ("corner", "parasitics", "unannotated"):
        if key not in header:
            raise InputError(f"{path}: no {key} line")
    if header["corner"] != corner:
        raise InputError(f"{path}: corner {header['corner']}, expected {corner}")
    for mode in MODES:
        for check in CHECKS:
            if (mode, check) not in summary:
                raise InputError(f"{path}: no {mode} {check} summary")
            ranks = [entry[0] for entry in worst.get((mode, check), [])]
            if ranks != list(range(1, ENDPOINT_COUNT + 1)):
                raise InputError(f"{path}: {mode} {check} has ranks {ranks}, expected 1 to {ENDPOINT_COUNT}")
    if earlier_expected and not earlier:
        raise InputError(f"{path}: no slack at the endpoints of the run without fill")
    if not earlier_expected and earlier:
        raise InputError(f"{path}: a report without fill has earlier endpoints")
    return header, summary, worst, earlier


def read_spef(path):
    # total capacitance of each net in pF, from the *D_NET lines and *C_UNIT
    if not os.path.isfile(path):
        raise InputError(f"no SPEF file {path}")
    names = {}
    totals = {}
    scale = None
    units = {"PF": 1.0, "FF": 1e-3}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in units:
                    raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
                scale = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or scale is None:
                    raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
                name = names.get(words[1], words[1])
                if name.startswith("*"):
                    raise InputError(f"{path}:{number}: {words[1]} is not in the name map")
                totals[name] = float(words[2]) * scale
            elif line.startswith("*") and line[1:2].isdigit() and not totals:
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if not totals:
        raise InputError(f"{path}: no *D_NET line")
    return totals


def list_table(title, header, rows):
    # simple table under a table directive, columns as wide as their longest cell
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def ns(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "BASE_REPORT", "FILL_REPORT", "BASE_SPEF", "FILL_SPEF"))
    parser.add_argument("--title", default="Metal fill")
    parser.add_argument("--min-slack", type=float, metavar="NS",
                        help="exit with 1 when a scene's WNS with fill is below this")
    arguments = parser.parse_args()

    scenes = []
    nets = None
    for corner, base_report, fill_report, base_spef, fill_spef in arguments.corner:
        base_header, base_summary, base_worst, _ = read_report(base_report, corner, False)
        fill_header, fill_summary, fill_worst, fill_earlier = read_report(fill_report, corner, True)
        for header, spef in ((base_header, base_spef), (fill_header, fill_spef)):
            if not os.path.isfile(header["parasitics"]) or not os.path.isfile(spef) \
                    or not os.path.samefile(header["parasitics"], spef):
                raise InputError(f"the report on {header['parasitics']} does not belong to {spef}")
        if base_header["unannotated"] != fill_header["unannotated"]:
            raise InputError(f"{corner}: unannotated drivers {base_header['unannotated']} without fill, "
                             f"{fill_header['unannotated']} with fill")
        base_caps = read_spef(base_spef)
        fill_caps = read_spef(fill_spef)
        if set(base_caps) != set(fill_caps):
            only = sorted(set(base_caps) ^ set(fill_caps))
            raise InputError(f"{corner}: {len(only)} nets in one SPEF file only, first {only[0]}")
        if nets is None or corner == "typ":
            nets = (corner, base_caps, fill_caps)
        for mode in MODES:
            for check in CHECKS:
                changes = []
                for rank, slack, name in base_worst[(mode, check)]:
                    if (mode, check, name) not in fill_earlier:
                        raise InputError(f"{fill_report}: no slack at {name} ({mode} {check})")
                    changes.append((rank, name, slack, fill_earlier[(mode, check, name)]))
                scenes.append({
                    "corner": corner, "mode": mode, "check": check,
                    "base": base_summary[(mode, check)], "fill": fill_summary[(mode, check)],
                    "changes": changes, "fill_worst": fill_worst[(mode, check)],
                })

    print(f"{arguments.title}\n{'=' * len(arguments.title)}\n")
    rows = []
    for scene in scenes:
        base_wns, base_tns = scene["base"]
        fill_wns, fill_tns = scene["fill"]
        rows.append([f"{scene['mode']} {scene['corner']}", scene["check"], ns(base_wns), ns(fill_wns),
                     ns(fill_wns - base_wns), f"{base_tns:.3f}", f"{fill_tns:.3f}"])
    print(list_table("Worst slack and TNS by scene, ns",
                     ["scene", "check", "WNS without fill", "WNS with fill", "change", "TNS without", "TNS with"],
                     rows))

    rows = []
    for scene in scenes:
        deltas = [fill - base for _, _, base, fill in scene["changes"]]
        worst_rank, worst_name, worst_base, worst_fill = min(scene["changes"], key=lambda item: item[3] - item[2])
        rows.append([f"{scene['mode']} {scene['corner']}", scene["check"], ns(min(deltas)),
                     ns(sum(deltas) / len(deltas)), ns(max(deltas)),
                     f"``{worst_name}`` ({ns(worst_base)} to {ns(worst_fill)})"])
    print(list_table(f"Slack change on the {ENDPOINT_COUNT} worst endpoints without fill, ns",
                     ["scene", "check", "largest loss", "mean", "largest gain", "endpoint of the largest loss"],
                     rows))

    corner, base_caps, fill_caps = nets
    base_total = sum(base_caps.values())
    fill_total = sum(fill_caps.values())
    gains = sorted(base_caps, key=lambda name: fill_caps[name] - base_caps[name], reverse=True)[:NET_COUNT]
    rows = [[f"``{name}``", f"{base_caps[name] * 1e3:.2f}", f"{fill_caps[name] * 1e3:.2f}",
             f"{(fill_caps[name] - base_caps[name]) * 1e3:+.2f}",
             f"{(fill_caps[name] / base_caps[name] - 1) * 100:+.1f}" if base_caps[name] > 0 else "-"]
            for name in gains]
    print(list_table(f"The {NET_COUNT} nets that gain the most capacitance, {corner} corner, fF",
                     ["net", "without fill", "with fill", "gain", "gain %"], rows))
    print(f"Total net capacitance at the {corner} corner: {base_total:.1f} pF without fill, {fill_total:.1f} pF "
          f"with fill ({(fill_total / base_total - 1) * 100:+.2f}%), {len(base_caps)} nets.\n")

    for scene in scenes:
        rows = [[str(rank), f"``{name}``", ns(base), ns(fill), ns(fill - base)]
                for rank, name, base, fill in scene["changes"]]
        print(list_table(f"{scene['mode']} {scene['corner']} {scene['check']}: the {ENDPOINT_COUNT} worst endpoints "
                         f"without fill, ns", ["rank", "endpoint", "without fill", "with fill", "change"], rows))

    if arguments.min_slack is not None:
        failing = [f"{scene['mode']} {scene['corner']} {scene['check']} {ns(scene['fill'][0])}"
                   for scene in scenes if scene["fill"][0] < arguments.min_slack]
        if failing:
            print(f"fill_compare: WNS with fill below {ns(arguments.min_slack)} ns in {len(failing)} scenes: "
                  f"{', '.join(failing)}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"fill_compare: {error}", file=sys.stderr)
        sys.exit(1)
