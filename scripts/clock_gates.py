#!/usr/bin/env python3
"""Count the clock gates of a flat netlist and the registers behind them, by unit."""

import argparse
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICGx1_")
MACRO = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b.*;$")
# buffer and inverter inputs through which a gated clock is followed, and the output that it reaches
CLOCK_THROUGH = {"A": "Y"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
UNITS = ["u_ingress", "u_queues", "u_merger", "u_comp", "u_sensor", "u_latency", "u_grid", "u_regs"]


def read_netlist(path):
    try:
        with open(path) as netlist:
            lines = netlist.read().splitlines()
    except OSError as error:
        raise SystemExit(f"clock gate count failed: cannot read {path}: {error}")

    instances = []
    aliases = {}
    current = None
    in_header = False
    modules = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("/*") or text.startswith("//"):
            continue
        if current is not None:
            if text == ");":
                instances.append(current)
                current = None
                continue
            match = PIN.match(line)
            if not match:
                raise SystemExit(f"clock gate count failed: {path}:{number}: unparsed pin line: {text}")
            current[2][match.group(1)] = match.group(2).strip()
            continue
        if in_header:
            in_header = not text.endswith(");")
            continue
        if text.startswith("module "):
            modules += 1
            in_header = not text.endswith(");")
            continue
        if text == "endmodule" or DECLARATION.match(line):
            continue
        match = ASSIGN.match(line)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = INSTANCE.match(line)
        if match:
            current = (match.group(1), match.group(2).lstrip("\\"), {})
            continue
        raise SystemExit(f"clock gate count failed: {path}:{number}: unparsed line: {text}")

    if current is not None:
        raise SystemExit(f"clock gate count failed: {path}: the last instance is not closed")
    if modules != 1:
        raise SystemExit(f"clock gate count failed: {path} holds {modules} modules, where one flat module is expected")
    return instances, aliases


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first in UNITS else "top"


def count(instances, aliases):
    def net(name):
        seen = set()
        while name in aliases and name not in seen:
            seen.add(name)
            name = aliases[name]
        return name

    loads = defaultdict(list)
    for instance in instances:
        for pin, connection in instance[2].items():
            loads[net(connection)].append((instance, pin))

    registers = [instance for instance in instances if REGISTER.match(instance[0])]
    gates = [instance for instance in instances if GATE.match(instance[0])]
    if not registers:
        raise SystemExit("clock gate count failed: the netlist holds no registers")

    gated = set()
    behind = {}
    for gate in gates:
        if "GCLK" not in gate[2]:
            raise SystemExit(f"clock gate count failed: gate {gate[1]} has no GCLK pin")
        pending = [net(gate[2]["GCLK"])]
        visited = set()
        while pending:
            clock_net = pending.pop()
            if clock_net in visited:
                continue
            visited.add(clock_net)
            for instance, pin in loads[clock_net]:
                if pin in OUTPUT_PINS:
                    continue
                if REGISTER.match(instance[0]) and pin == "CLK":
                    gated.add(instance[1])
                    behind[gate[1]] = behind.get(gate[1], 0) + 1
                elif GATE.match(instance[0]) and pin == "CLK":
                    pending.append(net(instance[2]["GCLK"]))
                elif pin in CLOCK_THROUGH and CLOCK_THROUGH[pin] in instance[2]:
                    pending.append(net(instance[2][CLOCK_THROUGH[pin]]))
                else:
                    raise SystemExit(f"clock gate count failed: gated clock of {gate[1]} reaches "
                                     f"pin {pin} of {instance[1]} ({instance[0]})")

    table = defaultdict(lambda: [0, 0, 0])
    for register in registers:
        row = table[unit_of(register[1])]
        row[0] += 1
        row[1] += register[1] in gated
    for gate in gates:
        table[unit_of(gate[1])][2] += 1
    macros = sum(1 for instance in instances if MACRO.match(instance[0]))
    return table, behind, len(instances) - macros, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/synth/egf.v")
    parser.add_argument("--gates", action="store_true", help="also list every gate with its register count")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    table, behind, cells, macros = count(instances, aliases)

    if args.gates:
        for gate in sorted(behind, key=lambda name: [int(part) if part.isdigit() else part
                                                     for part in re.split(r"(\d+)", name)]):
            print(f"{behind[gate]:>6} {gate}")
        print()

    print(f"{'unit':<12} {'registers':>10} {'gated':>8} {'gates':>6}")
    totals = [0, 0, 0]
    for unit in UNITS + ["top"]:
        if unit not in table:
            continue
        row = table[unit]
        totals = [total + value for total, value in zip(totals, row)]
        print(f"{unit:<12} {row[0]:>10} {row[1]:>8} {row[2]:>6}")
    print(f"{'all':<12} {totals[0]:>10} {totals[1]:>8} {totals[2]:>6}")
    print(f"standard cells {cells}, macros {macros}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
