#!/usr/bin/env python3
"""Power of the routed layout by unit and by kind of cell.

Reads the per-instance table of sign-off's power check (workload activity)
and the DEF that sign-off read, and prints reStructuredText tables.
"""

import argparse
import csv
import gzip
import json
import re
import sys
from collections import defaultdict

KINDS = [
    ("registers", "registers"),
    ("clock_tree", "clock tree buffers"),
    ("clock_gates", "clock gates"),
    ("combinational", "combinational cells and inverters"),
    ("hold", "hold buffers"),
    ("buffers", "other buffers"),
    ("sram", "SRAMs"),
]

UNITS = [
    ("u_ingress", "ingress"),
    ("u_queues", "queues"),
    ("u_merger", "merger"),
    ("u_comp", "compensation"),
    ("u_sensor", "sensor model"),
    ("u_grid", "grid"),
    ("u_regs", "register file"),
    ("u_latency", "latency counter"),
    ("u_sync", "reset synchronizers"),
    ("top", "top level and ports"),
    ("trunk", "clock trunks"),
    ("scan", "scan enable and chain ends"),
]

HOLD_NAME = re.compile(r"^(hold|eco_hold)[0-9_]")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"power table failed: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_instances(path):
    power = {}
    with open_text(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(expected):
                fail(f"{path} line {number}: {len(row)} fields")
            try:
                total = float(row[5])
            except ValueError:
                fail(f"{path} line {number}: total {row[5]!r} is not a number")
            power[row[0]] = (row[1], total)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        fail("no pin directions in the LEF files")
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components and the pins of each net, without the routing."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                if section == "nets" and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW")
                                          or stripped.startswith("+ FIXED")):
                    statement.append(";" if stripped.endswith(";") else "")
                    if not stripped.endswith(";"):
                        continue
                else:
                    statement.append(stripped)
            if not statement or not statement[-1].endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if section == "components":
                masters[unescape(words[1])] = words[2]
            else:
                head = text.split("+", 1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in pins]
    if not masters or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


def unit_of_name(name):
    for prefix, _ in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "[") or name.startswith(prefix + "_dup"):
            return prefix
    if name.startswith("u_sync"):
        return "u_sync"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that sign-off read")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--report", help="sign-off's report.json, for its power figures")
    parser.add_argument("--title", default="", help="run named under the tables")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    power = read_instances(args.instances)
    directions = read_directions(args.lef)
    masters, nets = read_def(args.def_file)

    missing = [name for name in power if name not in masters]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, such as {missing[0]}")
    absent = [name for name, master in masters.items() if name not in power and not PHYSICAL.match(master)]
    if absent:
        fail(f"{len(absent)} cells of the DEF are not in the power table, such as {absent[0]}")
    unknown = sorted({master for master in masters.values() if master not in directions})
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:5])}")

    # drivers and loads of each net
    driver = {}
    loads = defaultdict(list)
    inputs_of = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            direction = directions[masters[inst]].get(pin)
            if direction is None:
                fail(f"net {net}: {masters[inst]} has no pin {pin}")
            if direction == "OUTPUT":
                driver[net] = inst
            elif direction == "INPUT":
                loads[net].append((inst, pin))
                inputs_of[inst].append((pin, net))
    outputs_of = defaultdict(list)
    for net, inst in driver.items():
        outputs_of[inst].append(net)

    def kind_of_master(master):
        if master.startswith("fakeram"):
            return "sram"
        if master.startswith("ICG"):
            return "clock_gates"
        if REGISTER.match(master):
            return "registers"
        return None

    # clock network: every cell reached from the clock ports through buffers, inverters and gates
    clock_cells = set()
    clock_sinks = defaultdict(set)
    pending = [net for net, pins in nets.items() if ("PIN", "clk") in pins or ("PIN", "clk_cfg") in pins]
    if not pending:
        fail("no net on the clk or clk_cfg port")
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for inst, pin in loads[net]:
            master = masters[inst]
            if master.startswith("ICG") and pin == "CLK":
                pending.extend(outputs_of[inst])
            elif (BUFFER.match(master) or master.startswith("INV")) and kind_of_master(master) is None:
                clock_cells.add(inst)
                pending.extend(outputs_of[inst])

    # unit of each register, gate and SRAM by its name, then of the clock cells by their sinks
    unit = {}
    for inst, master in masters.items():
        if kind_of_master(master) is not None:
            unit[inst] = unit_of_name(inst) or "top"

    def clock_fanout_units(inst, memo={}):
        if inst in memo:
            return memo[inst]
        memo[inst] = set()
        found = set()
        for net in outputs_of[inst]:
            for load, pin in loads[net]:
                if load in clock_cells or masters[load].startswith("ICG") and pin == "CLK":
                    found |= clock_fanout_units(load)
                elif load in unit:
                    found.add(unit[load])
        memo[inst] = found
        return found

    sys.setrecursionlimit(100000)
    for inst in clock_cells:
        found = clock_fanout_units(inst)
        unit[inst] = found.pop() if len(found) == 1 else "trunk"

    # scan enable tree and scan outputs
    scan_nets = [net for net, pins in nets.items() if ("PIN", "scan_en") in pins]
    pending = list(scan_nets)
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for inst, pin in loads[net]:
            if BUFFER.match(masters[inst]) and inst not in unit:
                unit[inst] = "scan"
                pending.extend(outputs_of[inst])
    for inst in masters:
        if inst.startswith("scan_out_gate"):
            unit[inst] = "scan"

    # the rest takes the unit of the first register, gate or SRAM that its output reaches
    frontier = [inst for inst in unit if kind_of_master(masters[inst]) is not None]
    distance_order = []
    while frontier:
        next_frontier = []
        for inst in frontier:
            for pin, net in inputs_of[inst]:
                source = driver.get(net)
                if source is None or source in unit or PHYSICAL.match(masters[source]):
                    continue
                if kind_of_master(masters[source]) is not None:
                    continue
                unit[source] = unit[inst]
                next_frontier.append(source)
                distance_order.append(source)
        frontier = next_frontier

    # hold buffers by what their chain of buffers and inverters drives
    def hold_target(inst, depth=0):
        for net in outputs_of[inst]:
            for load, pin in loads[net]:
                master = masters[load]
                if master.startswith("fakeram"):
                    return "sram_inputs"
                if REGISTER.match(master) and pin == "SI":
                    return "scan_inputs"
                chained = BUFFER.match(master) or master.startswith("INV")
                if HOLD_NAME.match(load) or (chained and depth < 16 and load not in clock_cells):
                    target = hold_target(load, depth + 1)
                    if target != "data_inputs":
                        return target
        return "data_inputs"

    table = defaultdict(float)
    counts = defaultdict(int)
    hold_classes = defaultdict(int)
    for inst, (master, total) in power.items():
        if PHYSICAL.match(master):
            if total != 0.0:
                fail(f"physical cell {inst} ({master}) draws {total} W")
            continue
        kind = kind_of_master(master)
        if kind is None:
            if inst in clock_cells:
                kind = "clock_tree"
            elif HOLD_NAME.match(inst):
                kind = "hold"
                hold_classes[hold_target(inst)] += 1
            elif BUFFER.match(master):
                kind = "buffers"
            else:
                kind = "combinational"
        where = unit.get(inst, "top")
        table[(where, kind)] += total
        counts[(where, kind)] += 1

    unit_names = [key for key, _ in UNITS if any(table[(key, kind)] or counts[(key, kind)] for kind, _ in KINDS)]

    def mw(value):
        return f"{value * 1e3:.2f}"

    def write_table(header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
        for row in rows:
            lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
        lines.append(rule)
        return "\n".join(lines)

    kind_rows = []
    logic_total = 0.0
    sram_total = 0.0
    for kind, title in KINDS:
        count = sum(counts[(key, kind)] for key, _ in UNITS)
        value = sum(table[(key, kind)] for key, _ in UNITS)
        if kind == "sram":
            sram_total += value
        else:
            logic_total += value
        kind_rows.append([title, f"{count:,}", mw(value)])
    kind_rows.append(["logic without the SRAMs", "", mw(logic_total)])
    kind_rows.append(["all instances", "", mw(logic_total + sram_total)])

    unit_rows = []
    titles = dict(UNITS)
    for key in unit_names:
        row = [titles[key]]
        row += [mw(table[(key, kind)]) for kind, _ in KINDS]
        row.append(mw(sum(table[(key, kind)] for kind, _ in KINDS)))
        unit_rows.append(row)
    totals = ["all units"] + [mw(sum(table[(key, kind)] for key in unit_names)) for kind, _ in KINDS]
    totals.append(mw(logic_total + sram_total))
    unit_rows.append(totals)

    print("Power by kind of cell (mW)\n")
    print(write_table(["kind", "instances", "mW"], kind_rows))
    print("\nPower by unit and kind (mW)\n")
    print(write_table(["unit"] + [title.split(" ")[0] if kind != "sram" else "SRAMs" for kind, title in KINDS]
                      + ["all"], unit_rows))
    hold_total = sum(hold_classes.values())
    print("\nHold buffers by what they drive\n")
    print(write_table(["target", "buffers"], [[target.replace("_", " "), f"{hold_classes[target]:,}"]
                                              for target in ("scan_inputs", "sram_inputs", "data_inputs")]
                      + [["all", f"{hold_total:,}"]]))
    figures = {
        "logic_mw": logic_total * 1e3,
        "sram_instances_mw": sram_total * 1e3,
        "instances_mw": (logic_total + sram_total) * 1e3,
        "hold_buffers": hold_total,
        "hold_buffers_by_target": dict(hold_classes),
        "by_kind_mw": {kind: sum(table[(key, kind)] for key, _ in UNITS) * 1e3 for kind, _ in KINDS},
        "by_kind_instances": {kind: sum(counts[(key, kind)] for key, _ in UNITS) for kind, _ in KINDS},
        "by_unit_mw": {key: sum(table[(key, kind)] for kind, _ in KINDS) * 1e3 for key in unit_names},
    }
    if args.report:
        try:
            with open(args.report) as handle:
                report_figures = json.load(handle)["figures"]
            figures["power_mw"] = report_figures["power_mw"]
            figures["macro_power_mw"] = report_figures["macro_power_mw"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{args.report}: {error}")
        print(f"\nSign-off's power_mw: {figures['power_mw']:.2f} (macro share {figures['macro_power_mw']:.2f})")
    if args.title:
        print(f"\nSource: {args.title}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
