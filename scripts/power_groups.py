#!/usr/bin/env python3
"""Group a per-instance power table of feg_chip by the part of the chip that each cell serves."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}
CLOCK_SINK_PINS = {"CLK", "A_CLK", "GATE_N"}
PASS_PINS = {"sg13g2_buf": ["A"], "sg13g2_inv": ["A"], "sg13g2_mux2": ["A0", "A1"], "sg13g2_slgcp": ["CLK"],
             "sg13g2_lgcp": ["CLK"]}
GROUPS = [
    ("pads", "pad cells and bond pads"),
    ("srams", "SRAM macros"),
    ("tree", "clock tree buffers, inverters and clock muxes"),
    ("gates", "clock gates from synthesis"),
    ("gate_copies", "copies of clock gates"),
    ("registers_gated", "registers behind a clock gate"),
    ("registers_free", "registers on an ungated clock"),
    ("hold", "hold delay cells"),
    ("buffers", "other buffers"),
    ("logic", "other logic"),
    ("physical", "antenna diodes, fill and taps"),
]
NET_LINE = re.compile(r"^- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"power groups: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = ""
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END "):
            section = None
            statement = ""
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text = statement.strip()
        statement = ""
        if section == "components":
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                fail(f"unparsed component: {text[:80]}")
            masters[plain(fields[1])] = fields[2]
        else:
            match = NET_LINE.match(text)
            if not match:
                fail(f"unparsed net: {text[:80]}")
            head = text.split("+", 1)[0]
            nets[plain(match.group(1))] = [(plain(inst), pin) for inst, pin in CONNECTION.findall(head)]
    if not masters or not nets:
        fail(f"{path} holds no components or no nets")
    return masters, nets


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[plain(match.group(1))] = float(match.group(2))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def family(master):
    return re.sub(r"_\d+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="per-instance power table (instance, cell, internal, switching, leakage, total)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--activity", help="per-pin activity that the table was computed with")
    parser.add_argument("--clock-density", type=float, default=2.2999e8, help="toggles a second of clk")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                driver[net] = inst

    # clock network, traced back from every clock pin
    tree = set()
    gated_by = {}
    sinks = [(inst, pin) for (inst, pin) in net_of if pin in CLOCK_SINK_PINS]
    seen_nets = set()
    work = [net_of[key] for key in sinks]
    while work:
        net = work.pop()
        if net in seen_nets or net not in driver:
            continue
        seen_nets.add(net)
        inst = driver[net]
        master = masters.get(inst, "")
        passes = PASS_PINS.get(family(master))
        if passes is None:
            continue
        tree.add(inst)
        for pin in passes:
            if (inst, pin) in net_of:
                work.append(net_of[(inst, pin)])
    gates = {inst for inst in tree if "lgcp" in masters[inst]}
    for inst, pin in sinks:
        if pin == "CLK" and "lgcp" not in masters.get(inst, ""):
            source = driver.get(net_of[(inst, pin)])
            if source in gates:
                gated_by[inst] = source

    def group_of(inst, cell):
        if cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            return "pads"
        if cell.startswith("RM_"):
            return "srams"
        if inst in gates:
            return "gate_copies" if ("_copy" in inst or "_split" in inst) else "gates"
        if inst in tree:
            return "tree"
        if re.match(r"sg13g2_(s?dfr|dll|dlh|dfrbp|sdfrb)", cell):
            return "registers_gated" if inst in gated_by else "registers_free"
        if cell.startswith("sg13g2_dlygate"):
            return "hold"
        if cell.startswith(("sg13g2_buf", "sg13g2_inv")):
            return "buffers"
        if cell.startswith(("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap", "sg13g2_tie")):
            return "physical"
        return "logic"

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    rows = 0
    with open(args.instances) as table:
        header = table.readline().split()
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{args.instances} has an unknown header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.instances} line {number} has {len(fields)} fields")
            inst, cell = plain(fields[0]), fields[1]
            values = [float(value) for value in fields[2:]]
            entry = totals[group_of(inst, cell)]
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += values[index]
            rows += 1
    missing = rows - sum(1 for inst in masters if inst in masters)
    whole = sum(entry[4] for entry in totals.values())

    print(f"power by group{': ' + args.label if args.label else ''} ({rows} instances, {whole * 1e3:.2f} mW)")
    print()
    print(f"{'group':<48} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    for key, title in GROUPS:
        count, internal, switching, leakage, total = totals.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        print(f"{title:<48} {count:>7} {internal * 1e3:>9.2f} {switching * 1e3:>9.2f} {leakage * 1e3:>8.3f} "
              f"{total * 1e3:>8.2f} {100 * total / whole:>5.1f}%")
    print(f"{'clock tree nets, sink pins, gates and registers':<48} {'':>7} {'':>9} {'':>9} {'':>8} "
          f"{sum(totals[k][4] for k in ('tree', 'gates', 'gate_copies', 'registers_gated', 'registers_free')) * 1e3:>8.2f}")
    print()
    registers = [inst for inst in masters if re.match(r"sg13g2_(s?dfr|sdfrb)", masters[inst])]
    gated = [inst for inst in registers if inst in gated_by]
    print(f"registers {len(registers)}, behind a clock gate {len(gated)}, on an ungated clock {len(registers) - len(gated)}")
    print(f"clock tree cells {len(tree) - len(gates)}, clock gates {len(gates)} "
          f"({sum(1 for inst in gates if '_copy' in inst or '_split' in inst)} copies)")
    if args.activity:
        activity = read_activity(args.activity)
        duties = []
        for inst in gated:
            key = f"{inst}.CLK"
            if key not in activity:
                fail(f"no activity for {key}")
            duties.append(activity[key] / args.clock_density)
        running = sum(1 for duty in duties if duty > 0)
        busy = sum(1 for duty in duties if duty >= 0.5)
        print(f"gated registers whose clock runs at all on the workload: {running} of {len(gated)} "
              f"({100 * running / len(gated):.1f}%), in half the cycles or more: {busy} ({100 * busy / len(gated):.1f}%)")
        print(f"mean clock of a gated register: {100 * sum(duties) / len(duties):.1f}% of clk's edges")


if __name__ == "__main__":
    main()
