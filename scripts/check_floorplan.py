#!/usr/bin/env python3
"""Hold a placed feg_chip DEF and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

NORTH_ROW = ["u_level_bank0", "u_hash_bank0", "u_hash_bank1", "u_level_bank1"]
SOUTH_ROW = ["u_edge_list0", "u_level_bank2", "u_level_bank3", "u_edge_list1"]
SRAM_PREFIX = "RM_IHPSG13_"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SOUTH_LEAST_GAP = 100.0
CENTRE_TOLERANCE = 1.0
OPEN_DEPTH = 100.0
SCAN_CHAINS = 4
# pass-through cells of repair trees: master prefix, input, output, inverting
REPEATERS = [
    ("sg13g2_buf_", "A", "X", False),
    ("sg13g2_dlygate4sd", "A", "X", False),
    ("sg13g2_inv_", "A", "Y", True),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# settings.tcl

def read_settings(path):
    """Read the plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    pending = None
    with open(path) as handle:
        for line in handle:
            if pending:
                pending[1].append(line)
                text = "".join(pending[1])
                if text.count("{") == text.count("}"):
                    settings[pending[0]] = text.strip()[1:-1].split()
                    pending = None
                continue
            match = re.match(r"^set\s+(\w+)\s+(.*)$", line.strip())
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.count("{") != value.count("}"):
                pending = (name, [value + "\n"])
            elif value.startswith("{"):
                settings[name] = value[1:-1].split()
            else:
                settings[name] = value
    if pending:
        raise ValueError(f"{path}: unclosed brace in 'set {pending[0]}'")
    return settings


def setting_number(settings, name):
    if name not in settings:
        raise ValueError(f"settings: {name} is not set")
    return float(settings[name])


# LEF

def read_lef_macros(paths):
    """Return {master: {'size': (w, h), 'class': text, 'signal_pins': [rects]}} and site heights."""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and words[1:2] == [site]:
                    site = None
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "class": "", "signal_pins": []}
                    macros[words[1]] = macro
                elif macro is not None and pin is None and words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro is not None and pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "RECT" and use == "SIGNAL":
                    macro["signal_pins"].append(tuple(float(value) for value in words[1:5]))
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return macros, sites


# DEF

def read_def(path):
    design = {
        "units": None, "die": None, "components": {}, "rows": [], "blockages": [],
        "nets": {}, "wire_layers": set(),
    }
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = numbers[:4]
                elif text.startswith("ROW "):
                    words = text.split()
                    design["rows"].append(
                        (words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif text.split()[:1] in (["COMPONENTS"], ["BLOCKAGES"], ["NETS"]):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            item, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(
                    r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)"
                    r"(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", item)
                if match:
                    name, master, status, x, y, orientation = match.groups()
                    design["components"][name] = (
                        master, status, int(x or 0), int(y or 0), orientation)
            elif section == "BLOCKAGES":
                if "PLACEMENT" in item:
                    numbers = [int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
                               for value in value]
                    partial = re.search(r"PARTIAL\s+([\d.]+)", item)
                    design["blockages"].append(
                        (numbers[:4], float(partial.group(1)) if partial else None, "SOFT" in item))
            elif section == "NETS":
                match = re.match(r"-\s+(\S+)", item)
                if match:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
                    design["nets"][match.group(1)] = pins
                    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
                        design["wire_layers"].add(layer)
    for key in ("units", "die"):
        if design[key] is None:
            raise ValueError(f"{path}: no {key.upper()} line")
    if not design["components"] or not design["nets"]:
        raise ValueError(f"{path}: no COMPONENTS or NETS")
    return design


def placed_box(component, macros, units):
    master, _, x, y, orientation = component
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


# checks

def check_utilization(failures, report, settings, design):
    outline_height = setting_number(settings, "outline_die_height")
    most = setting_number(settings, "core_utilization_max")
    utilization = float(report["utilization"])
    die = [value / design["units"] for value in design["die"]]
    die_report = [float(value) for value in report["die_um"].split()]
    failures.check(abs(die[2] - die_report[0]) < 0.01 and abs(die[3] - die_report[1]) < 0.01,
                   f"die {die[2]:.2f} x {die[3]:.2f} um differs from the floorplan's {report['die_um']}")
    failures.check(abs(die[3] - outline_height) < 0.01,
                   f"die {die[3]:.2f} um tall, the outline's is {outline_height:.2f} um")
    failures.check(utilization <= most, f"floorplan utilization {utilization:.3f}, at most {most:.2f}")
    return f"floorplan utilization {100 * utilization:.1f} % in a {die[3]:.2f} um high outline (at most {100 * most:.0f} %)"


def find_macros(failures, design, macros):
    found = {}
    for name, component in design["components"].items():
        if not component[0].startswith(SRAM_PREFIX):
            continue
        for unit in NORTH_ROW + SOUTH_ROW:
            if re.search(rf"(^|[./]){unit}[./]", name):
                found.setdefault(unit, []).append(name)
    names = {}
    for unit in NORTH_ROW + SOUTH_ROW:
        if failures.check(len(found.get(unit, [])) == 1,
                          f"{len(found.get(unit, []))} SRAM instances of {unit}"):
            names[unit] = found[unit][0]
    return names


def pin_side(master, orientation, macros):
    """Return the side of the placed macro that its signal pins lie on."""
    width, height = macros[master]["size"]
    rects = macros[master]["signal_pins"]
    if not rects:
        return None
    if max(rect[3] for rect in rects) <= height / 2:
        side = "bottom"
    elif min(rect[1] for rect in rects) >= height / 2:
        side = "top"
    else:
        return None
    if orientation in ("FS", "S"):
        side = {"bottom": "top", "top": "bottom"}[side]
    return {"bottom": "south", "top": "north"}[side]


def check_macros(failures, design, macros, sites, settings, report, names):
    units = design["units"]
    core = [float(value) for value in report["core_um"].split()]
    core_centre = (core[0] + core[2]) / 2
    halo = setting_number(settings, "macro_halo")
    spine_least = setting_number(settings, "spine_least_height")
    boxes = {unit: placed_box(design["components"][name], macros, units) for unit, name in names.items()}
    lines = []

    for unit, name in names.items():
        master, status, _, _, orientation = design["components"][name]
        box = boxes[unit]
        failures.check(status in ("FIXED", "PLACED"),
                       f"{unit} is not placed ({status})")
        failures.check(covers(core, box), f"{unit} lies outside the core")
        side = pin_side(master, orientation, macros)
        want_side, want_orientation = ("south", "N") if unit in NORTH_ROW else ("north", "FS")
        failures.check(orientation == want_orientation,
                       f"{unit} is placed {orientation}, {want_orientation} expected")
        failures.check(side == want_side, f"{unit} has its pins facing {side}, {want_side} expected")
        # the band in front of the pin edge must be free of other macros
        if side == "south":
            front = (box[0], box[1] - OPEN_DEPTH, box[2], box[1])
        else:
            front = (box[0], box[3], box[2], box[3] + OPEN_DEPTH)
        for other, other_box in boxes.items():
            if other != unit:
                failures.check(not overlaps(front, other_box),
                               f"the pin edge of {unit} faces {other} within {OPEN_DEPTH:.0f} um")
        lines.append(f"  {unit:14s} {master:32s} {orientation:2s} pins {side:5s} "
                     f"({box[0]:.2f}, {box[1]:.2f}) - ({box[2]:.2f}, {box[3]:.2f})")

    units_placed = list(boxes)
    for index, first in enumerate(units_placed):
        for second in units_placed[index + 1:]:
            failures.check(not overlaps(boxes[first], boxes[second]), f"{first} overlaps {second}")

    if all(unit in boxes for unit in NORTH_ROW):
        for unit in NORTH_ROW:
            failures.check(abs(boxes[unit][3] - core[3]) < 0.01, f"{unit} is not flush with the north core edge")
        centre = (boxes[NORTH_ROW[0]][0] + boxes[NORTH_ROW[-1]][2]) / 2
        failures.check(abs(centre - core_centre) <= CENTRE_TOLERANCE,
                       f"north row centred at {centre:.2f} um, core centre {core_centre:.2f}")
        # the clock pad sits over the channel between the hash banks
        clock = design["components"].get("u_pad_clk")
        if failures.check(clock is not None, "no u_pad_clk"):
            clock_x = clock[2] / units + 40.0
            failures.check(boxes["u_hash_bank0"][2] < clock_x < boxes["u_hash_bank1"][0],
                           f"clk pad centre {clock_x:.2f} um is not over the channel between the hash banks")
    if all(unit in boxes for unit in SOUTH_ROW):
        # pin edges at the outline's height over the core edge, on the row grid
        pin_edge = setting_number(settings, "south_row_pin_edge")
        site = settings.get("site_name")
        if not failures.check(site in sites, f"no site {site} in the LEF files"):
            return lines
        row_height = sites[site][1]
        for unit in SOUTH_ROW:
            height = boxes[unit][3] - core[1]
            failures.check(abs(height - pin_edge) <= row_height,
                           f"{unit} has its pin edge {height:.2f} um above the south core edge, "
                           f"the outline sets {pin_edge:.2f} um")
        gaps = [boxes[SOUTH_ROW[index + 1]][0] - boxes[SOUTH_ROW[index]][2] for index in range(3)]
        for index in (0, 2):
            failures.check(gaps[index] >= SOUTH_LEAST_GAP,
                           f"gap of {gaps[index]:.2f} um beside a south level bank, {SOUTH_LEAST_GAP:.0f} needed")
        centre = (boxes["u_level_bank2"][0] + boxes["u_level_bank3"][2]) / 2
        failures.check(abs(centre - core_centre) <= CENTRE_TOLERANCE,
                       f"south level banks centred at {centre:.2f} um, core centre {core_centre:.2f}")
        failures.check(abs(boxes["u_edge_list0"][0] - core[0]) < 0.01, "u_edge_list0 is not at the west end")
        failures.check(abs(boxes["u_edge_list1"][2] - core[2]) < 0.01, "u_edge_list1 is not at the east end")
        lines.append(f"  south gaps {gaps[0]:.2f}, {gaps[1]:.2f}, {gaps[2]:.2f} um")
    if all(unit in boxes for unit in NORTH_ROW + SOUTH_ROW):
        spine = min(boxes[unit][1] for unit in NORTH_ROW) - max(boxes[unit][3] for unit in SOUTH_ROW)
        failures.check(spine >= spine_least - 0.01, f"spine {spine:.2f} um tall, {spine_least:.0f} needed")
        lines.append(f"  spine {spine:.2f} um")

    # keep-outs
    rows = []
    for site, x, y, count, step in design["rows"]:
        rows.append((x / units, y / units, (x + count * step) / units, y / units + sites[site][1]))
    for unit, box in boxes.items():
        keep = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        inside = [row for row in rows if overlaps(keep, row)]
        failures.check(not inside, f"{len(inside)} rows run into the halo of {unit}")

    blockages = [([value / units for value in rect], partial) for rect, partial, _ in design["blockages"]]
    strip_depth = setting_number(settings, "pin_strip_depth")
    for unit, box in boxes.items():
        if unit in NORTH_ROW:
            strip = (box[0], box[1] - halo - strip_depth, box[2], box[1] - halo)
        else:
            strip = (box[0], box[3] + halo, box[2], box[3] + halo + strip_depth)
        failures.check(any(covers(rect, strip) and partial for rect, partial in blockages),
                       f"no partial blockage along the pin edge of {unit}")
    if all(unit in boxes for unit in NORTH_ROW):
        for left, right in zip(NORTH_ROW, NORTH_ROW[1:]):
            bottom = max(boxes[left][1], boxes[right][1])
            channel = (boxes[left][2], bottom, boxes[right][0], core[3])
            failures.check(any(covers(rect, channel) and partial is None for rect, partial in blockages),
                           f"channel between {left} and {right} is not blocked")
    if all(unit in boxes for unit in SOUTH_ROW):
        for left, right in zip(SOUTH_ROW, SOUTH_ROW[1:]):
            bottom = max(boxes[left][1], boxes[right][1])
            channel = (boxes[left][2], bottom, boxes[right][0], min(boxes[left][3], boxes[right][3]))
            failures.check(any(covers(rect, channel) for rect, _ in blockages),
                           f"gap between {left} and {right} has no blockage")
    return lines


def trace_sinks(design, net, connections):
    """Follow a net through repeaters; return [(inst, pin, inverted)] of the other loads."""
    sinks = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            master = design["components"].get(inst, ("",))[0]
            repeater = next((item for item in REPEATERS if master.startswith(item[0])), None)
            if repeater and pin == repeater[1]:
                output = connections.get((inst, repeater[2]))
                if output:
                    pending.append((output, inverted ^ repeater[3]))
            elif not (repeater and pin == repeater[2]):
                sinks.append((inst, pin, inverted))
    return sinks


def repeater_drivers(design):
    """Map each net driven by a repeater to (instance, repeater)."""
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            master = design["components"].get(inst, ("",))[0]
            repeater = next((item for item in REPEATERS if master.startswith(item[0])), None)
            if repeater and pin == repeater[2]:
                drivers[net] = (inst, repeater)
    return drivers


def falling_edge(drivers, connections, inst):
    """True where a flop's clock passes an odd number of inverters."""
    net = connections.get((inst, "CLK"))
    inverted = False
    for _ in range(32):
        if net not in drivers:
            break
        other, repeater = drivers[net]
        inverted ^= repeater[3]
        net = connections.get((other, repeater[1]))
    return inverted


def check_scan(failures, design, settings, chain_file):
    connections = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            connections[(inst, pin)] = net
    drivers = repeater_drivers(design)
    twins = settings.get("scan_flop_twins", [])
    plain = set(twins[0::2])
    scan = set(twins[1::2])
    flops = {name for name, component in design["components"].items() if component[0] in scan}
    left = sorted(name for name, component in design["components"].items()
                  if component[0] in plain and not falling_edge(drivers, connections, name))
    failures.check(not left, f"{len(left)} rising-edge flip-flops were not swapped, such as {left[:3]}")
    failures.check(flops, "no scan flip-flops")
    no_end = settings.get("scan_no_end_patterns", [])
    lines = []

    # scan enable reaches every scan flop unchanged
    enable = connections.get((settings.get("scan_enable_pad", "u_pad_scan_en"), "p2c"))
    if failures.check(enable is not None, "the scan_en pad drives no net"):
        reached = {inst for inst, pin, inverted in trace_sinks(design, enable, connections)
                   if pin == "SCE" and not inverted}
        missing = flops - reached
        failures.check(not missing, f"{len(missing)} scan flops miss scan enable, such as {sorted(missing)[:3]}")

    chains = []
    for chain in range(SCAN_CHAINS):
        start = connections.get((f"u_pad_in_data{chain}", "p2c"))
        mux = [name for name in design["components"]
               if fnmatch.fnmatch(name, f"u_scan_mux{chain}*u_cell")]
        if not failures.check(start and len(mux) == 1, f"chain {chain}: no scan-in net or scan-out mux"):
            chains.append([])
            continue
        order = []
        net = start
        ended = False
        while net and not ended:
            sinks = trace_sinks(design, net, connections)
            scan_pins = [(inst, pin) for inst, pin, inverted in sinks
                         if (pin == "SCD" and inst in flops) or (inst == mux[0] and pin == "A1")]
            if not failures.check(len(scan_pins) == 1,
                                  f"chain {chain}: {len(scan_pins)} scan loads after {len(order)} flops"):
                break
            inst, pin = scan_pins[0]
            if inst == mux[0]:
                ended = True
                break
            if not failures.check(inst not in order, f"chain {chain}: loops at {inst}"):
                break
            order.append(inst)
            net = connections.get((inst, "Q"))
        failures.check(ended, f"chain {chain} does not reach {mux[0]} A1")
        if order:
            failures.check(not any(fnmatch.fnmatch(order[-1], pattern) for pattern in no_end),
                           f"chain {chain} ends on a synchronizer stage {order[-1]}")
            # a falling-edge flop would take its bit in the same cycle as its rising-edge neighbour
            falling = [inst for inst in order if falling_edge(drivers, connections, inst)]
            failures.check(not falling, f"chain {chain} holds falling-edge flops, such as {falling[:2]}")
        chains.append(order)
        lines.append(f"  chain {chain}: in_data[{chain}] -> {len(order)} flops -> out_data[{chain}]")

    lengths = [len(order) for order in chains]
    failures.check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} are not balanced")
    covered = [inst for order in chains for inst in order]
    failures.check(len(covered) == len(set(covered)) == len(flops),
                   f"chains hold {len(covered)} flops ({len(set(covered))} distinct) of {len(flops)}")

    if chain_file:
        listed = defaultdict(list)
        with open(chain_file) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                chain, index, inst = line.split()
                listed[int(chain)].append(inst)
        for chain, order in enumerate(chains):
            failures.check(listed.get(chain) == [inst.replace("\\", "") for inst in order],
                           f"chain {chain} in {os.path.basename(chain_file)} differs from the DEF")
    return lines


def check_layers(failures, settings, design):
    layers = settings.get("signal_layers", "")
    failures.check(layers == "Metal1-Metal5", f"signal layers are {layers!r}, Metal1-Metal5 expected")
    extra = design["wire_layers"] - set(SIGNAL_LAYERS)
    failures.check(not extra, f"signal wires on {sorted(extra)}")


def kit_lefs(settings):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]
    paths += [os.path.join(sram, f"{master}.lef") for master in settings.get("sram_masters", [])]
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow/settings.tcl, then the outline's file; later files add to earlier ones")
    parser.add_argument("--floorplan-report", required=True, help="floorplan_size.rpt of the run")
    parser.add_argument("--chains", help="scan_chains.txt of the run")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the kit's cell and SRAM LEFs")
    args = parser.parse_args()

    failures = Failures()
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        report = {}
        with open(args.floorplan_report) as handle:
            for line in handle:
                name, _, value = line.strip().partition(" ")
                report[name] = value
        for key in ("utilization", "macro_least_height_um", "die_um", "core_um",
                    "core_size_um"):
            if key not in report:
                raise ValueError(f"{args.floorplan_report}: no {key}")
        macros, sites = read_lef_macros(args.lef or kit_lefs(settings))
        design = read_def(args.def_file)
        summary = [check_utilization(failures, report, settings, design)]
        names = find_macros(failures, design, macros)
        summary += check_macros(failures, design, macros, sites, settings, report, names)
        summary += check_scan(failures, design, settings, args.chains)
        check_layers(failures, settings, design)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    for line in summary:
        print(line)
    if failures.items:
        for item in failures.items:
            print(f"FAIL: {item}")
        return 1
    print("PASS: floorplan, keep-outs, macro rows, scan chains and routing layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
