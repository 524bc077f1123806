#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths and polarities as plusargs."""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 8
SCAN_FLOP = re.compile(r"^SDFH")
# spare flops, which stand off the chains until an ECO takes them
SPARE = re.compile(r"^spare_g\d+_")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
# the gate that holds a scan output low in functional mode, with scan_en on B
AND_GATE = re.compile(r"^AND2x")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NET = rf"{IDENTIFIER}(?:\s*\[\d+\])?"
ASSIGN = re.compile(rf"^assign\s+({NET})\s*=\s*(.+)$", re.S)


class TraceError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise TraceError(f"{path} holds {len(modules)} modules, not one flat module")
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            # constants and expressions carry no chain
            if re.fullmatch(NET, assign.group(2).strip()):
                aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise TraceError(f"unparsed statement: {statement[:120]}")
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        cells[net_name(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise TraceError(f"{path} has no cells")
    return cells, aliases


def trace(cells, aliases):
    def source(net):
        for _ in range(len(aliases) + 1):
            if net not in aliases:
                return net
            net = aliases[net]
        raise TraceError(f"assignments loop at net {net}")

    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q"):
                loads[source(net)].append((name, pin))

    # nets of the scan enable's buffer tree in its own polarity, which gate each
    # chain's last output; the tree holds inverter pairs
    enable_nets = set()
    visited = set()
    frontier = [(source("scan_en"), False)]
    while frontier:
        hop, inverted = frontier.pop()
        if (hop, inverted) in visited:
            continue
        visited.add((hop, inverted))
        if not inverted:
            enable_nets.add(hop)
        for cell, pin in loads[hop]:
            master, pins = cells[cell]
            if pin == "A" and PASS_THROUGH.match(master) and "Y" in pins:
                frontier.append((source(pins["Y"]), inverted ^ bool(INVERTING.match(master))))

    # A spare flop that an ECO has taken drives logic from its QN and belongs on a chain like any other
    # register; one still free has QN open and must stay off the chains.
    spares = {name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master) and SPARE.match(name)
              and not ("QN" in pins and loads[source(pins["QN"])])}
    scan_flops = {name for name, (master, _pins) in cells.items()
                  if SCAN_FLOP.match(master) and name not in spares}
    seen = set()
    chains = []
    for index in range(CHAIN_COUNT):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        ends = {end, source(end)}
        net, length, inversions = start, 0, 0
        for _ in range(len(cells) + 1):
            # the next scan input or the chain's port, behind buffers and inverters
            found = []
            frontier = [(net, 0)]
            reached = None
            for _ in range(32):
                following = []
                for hop, inverted in frontier:
                    hop = source(hop)
                    if hop in ends:
                        reached = inverted
                    for cell, pin in loads[hop]:
                        master, pins = cells[cell]
                        if pin == "SI" and SCAN_FLOP.match(master):
                            found.append((cell, inverted))
                        elif pin == "A" and PASS_THROUGH.match(master) and "Y" in pins:
                            following.append((pins["Y"], inverted ^ bool(INVERTING.match(master))))
                        elif pin == "A" and AND_GATE.match(master) and "Y" in pins \
                                and source(pins.get("B", "")) in enable_nets:
                            following.append((pins["Y"], inverted))
                frontier = following
                if not frontier:
                    break
            if found and reached is None and len(found) == 1 and found[0][0] not in seen:
                flop, inverted = found[0]
                seen.add(flop)
                length += 1
                # SDFH has only QN, so every flop inverts
                inversions += inverted + 1
                net = cells[flop][1].get("QN")
                if net is None:
                    raise TraceError(f"chain {index}: flop {flop} drives nothing on QN")
                continue
            if not found and reached is not None and length > 0:
                inversions += reached
                break
            port = "reached" if reached is not None else "not reached"
            raise TraceError(f"chain {index} stops after {length} flops at net {net}: "
                             f"{len(found)} scan inputs follow, port {end} {port}")
        chains.append((length, inversions % 2))
    if seen & spares:
        raise TraceError(f"spare flops on the chains: {sorted(seen & spares)[:4]}")
    if seen != scan_flops:
        raise TraceError(f"the chains hold {len(seen)} of {len(scan_flops)} scan flops")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's plusargs")
    args = parser.parse_args()
    try:
        cells, aliases = read_netlist(args.netlist)
        chains = trace(cells, aliases)
    except TraceError as error:
        print(f"scan trace failed: {error}")
        return 1
    with open(args.plusargs, "w") as output:
        for index, (length, invert) in enumerate(chains):
            print(f"chain {index}: {length} flops, {'inverting' if invert else 'not inverting'}")
            output.write(f"+chain_length_{index}={length} +chain_invert_{index}={invert}\n")
    print(f"scan trace: {sum(length for length, _ in chains)} flops on {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
