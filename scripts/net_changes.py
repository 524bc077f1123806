#!/usr/bin/env python3
"""The signal nets that differ between two DEFs of one block, by kind, with the layers of their wires.

A net is new, removed, rewired (its pins differ) or moved (the same pins, other wires). For each kind the
table counts the nets and the routed segments and vias by layer that differ (in the start, in the end).
It reads the NETS sections only; special nets (the power grid) are out of it. It stops with an error on a
file that it cannot read, on a missing NETS section, on a net count that differs from the section's header
and on a routing statement that it cannot parse.
"""

import argparse
import collections
import re
import sys

SECTION = re.compile(r"^NETS (\d+) ;\s*\n(.*?)^END NETS", re.M | re.S)
NET_START = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# one wire statement: a layer and what follows it, up to the next ROUTED, NEW or net option
STATEMENT = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*?)(?=\s+NEW\s|\s+\+\s|\s*;\s*$)", re.S)
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s")
KINDS = ("new", "removed", "rewired", "moved")


class NetError(Exception):
    pass


def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetError(f"cannot read DEF {path}: {error}")
    section = SECTION.search(text)
    if not section:
        raise NetError(f"{path}: no NETS section")
    nets = {}
    current = None
    lines = []
    for line in section.group(2).splitlines():
        start = NET_START.match(line)
        if start and current is None:
            current = start.group(1)
            lines = [line]
        elif current is None:
            if line.strip():
                raise NetError(f"{path}: a line outside any net: {line.strip()[:80]}")
            continue
        else:
            lines.append(line)
        if line.rstrip().endswith(";"):
            nets[current] = parse_net(path, current, "\n".join(lines))
            current = None
    if current is not None:
        raise NetError(f"{path}: net {current} has no end")
    if len(nets) != int(section.group(1)):
        raise NetError(f"{path}: {len(nets)} nets read, the section's header gives {section.group(1)}")
    return nets


def parse_net(path, name, text):
    """The net's pins (sorted) and its wire statements (a multiset of layer and points)."""
    route = ROUTING.search(text)
    head = text[:route.start()] if route else text
    option = head.find("+")
    pins = tuple(sorted(PIN.findall(head[:option] if option >= 0 else head)))
    wires = collections.Counter()
    if route:
        body = text[route.start():]
        statements = STATEMENT.findall(body)
        if not statements:
            raise NetError(f"{path}: net {name}: routing that cannot be parsed")
        for layer, points in statements:
            if not re.fullmatch(r"[A-Za-z]\w*", layer):
                raise NetError(f"{path}: net {name}: a wire on no layer: {layer}")
            wires[(layer, " ".join(points.split()))] += 1
    return pins, wires


def compare(start, end):
    table = {kind: {"nets": 0, "start": collections.Counter(), "end": collections.Counter()} for kind in KINDS}
    names = {kind: [] for kind in KINDS}
    for name in sorted(set(start) | set(end)):
        if name not in start:
            kind, before, after = "new", collections.Counter(), end[name][1]
        elif name not in end:
            kind, before, after = "removed", start[name][1], collections.Counter()
        elif start[name] == end[name]:
            continue
        else:
            kind = "rewired" if start[name][0] != end[name][0] else "moved"
            before, after = start[name][1] - end[name][1], end[name][1] - start[name][1]
        table[kind]["nets"] += 1
        names[kind].append(name)
        for (layer, _), count in before.items():
            table[kind]["start"][layer] += count
        for (layer, _), count in after.items():
            table[kind]["end"][layer] += count
    return table, names


def layer_key(layer):
    number = re.search(r"(\d+)$", layer)
    return (re.sub(r"\d+$", "", layer), int(number.group(1)) if number else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("end", help="DEF after the change")
    parser.add_argument("--list", choices=KINDS, action="append", default=[], help="print the names of this kind")
    args = parser.parse_args()
    try:
        start = read_nets(args.start)
        end = read_nets(args.end)
    except NetError as error:
        print(f"FAIL net changes: {error}")
        return 1
    table, names = compare(start, end)
    layers = sorted({layer for row in table.values() for side in ("start", "end") for layer in row[side]},
                    key=layer_key)
    print(f"net changes: {len(start)} nets in {args.start}, {len(end)} in {args.end}")
    print("kind      nets  " + "  ".join(f"{layer:>9}" for layer in layers))
    for kind in KINDS:
        row = table[kind]
        cells = "  ".join(f"{row['start'][layer]:>4}/{row['end'][layer]:<4}" for layer in layers)
        print(f"{kind:<8} {row['nets']:>5}  {cells}")
    changed = sorted({layer for kind in KINDS for side in ("start", "end") for layer in table[kind][side]},
                     key=layer_key)
    print(f"net changes: {sum(table[kind]['nets'] for kind in KINDS)} nets differ; layers with differing "
          f"wires: {' '.join(changed) if changed else 'none'}; segments per layer as start/end")
    for kind in args.list:
        print(f"{kind}: {' '.join(names[kind])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
