#!/usr/bin/env python3
"""The signal nets that differ between two DEFs of one block, by kind, with the layers of their wires.

A net is new, removed, rewired (its pins differ) or moved (the same pins, other wires). For each kind the
table counts the nets and the routed segments and vias by layer that differ (in the start, in the end).
It reads the NETS sections only; special nets (the power grid) are out of it. It stops with an error on a
file that it cannot read, on a missing NETS section, on a net count that differs from the section's header
and on a routing statement that it cannot parse.

With --cross, it also lists each new net's wire pieces on one layer over a named macro of the later DEF,
within a band of heights over the macro's bottom edge, and how much of the macro's width they cover.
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


COMPONENT = r"^\s*- {name} (\S+) .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
TOKEN = re.compile(r"\([^()]*\)|[^\s()]+|[()]")


def macro_box(path, name, lefs):
    """The placed box of a macro instance in DEF units, with its master and orientation."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    found = re.search(COMPONENT.format(name=re.escape(name)), text, re.M)
    if not units or not found:
        raise NetError(f"{path}: no units or no placed instance {name}")
    master, x, y, orient = found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)
    size = None
    for lef in lefs:
        try:
            body = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$",
                             open(lef).read(), re.M | re.S)
        except OSError as error:
            raise NetError(f"cannot read LEF {lef}: {error}")
        if body:
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), re.M)
            break
    if not size:
        raise NetError(f"no SIZE of {master} in the LEFs given")
    scale = int(units.group(1))
    width, height = round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return master, orient, scale, (x, y, x + width, y + height)


def wire_pieces(net, layer, points):
    """The straight pieces of one wire statement on its own layer, as (x1, y1, x2, y2)."""
    pieces = []
    last = None
    tokens = TOKEN.findall(points)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token.startswith("("):
            values = token[1:-1].split()
            try:
                if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                    raise ValueError
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
            except ValueError:
                raise NetError(f"net {net}: a point on {layer} that cannot be parsed: {token}")
            if last is not None:
                pieces.append((last[0], last[1], x, y))
            last = (x, y)
        elif token in ("RECT", "VIRTUAL") and index < len(tokens) and tokens[index].startswith("("):
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE") and index < len(tokens):
            index += 1
        elif token == "TAPER" and last is None:
            continue
        elif re.fullmatch(r"[A-Za-z]\w*", token) and last is not None and index == len(tokens):
            continue
        else:
            raise NetError(f"net {net}: a wire on {layer} that cannot be parsed at {token!r}: {points}")
    return pieces


def crossings(end, names, layer, name, box, band, scale):
    """Lines that give each net's pieces on the layer over the box within the band, and the width that they cover."""
    x1, y1, x2, y2 = box
    low = y1 + round(band[0] * scale)
    high = min(y2, y1 + round(band[1] * scale))
    lines = [f"crossing {name}: x {x1 / scale:.3f} to {x2 / scale:.3f} um, {layer} within y {low / scale:.3f} to "
             f"{high / scale:.3f} um"]
    for net in names:
        over = []
        for (wire_layer, points), _ in sorted(end[net][1].items()):
            if wire_layer != layer:
                continue
            for a, b, c, d in wire_pieces(net, layer, points):
                left, right = min(a, c), max(a, c)
                if right > x1 and left < x2 and low <= min(b, d) and max(b, d) <= high:
                    over.append((left, right, b, d))
        if not over:
            lines.append(f"{net}: no {layer} wire over {name} within the band")
            continue
        for left, right, b, d in sorted(over):
            where = f"at y {b / scale:.3f}" if b == d else f"from y {b / scale:.3f} to {d / scale:.3f}"
            lines.append(f"{net} {layer} x {left / scale:.3f} to {right / scale:.3f} {where}")
        covered = 0
        reach = x1
        for left, right, _, _ in sorted(over):
            left, right = max(left, reach), min(right, x2)
            if right > left:
                covered += right - left
                reach = right
        ys = [y for _, _, b, d in over for y in (b, d)]
        across = "across" if covered == x2 - x1 else "not across"
        lines.append(f"{net}: {len(over)} {layer} pieces over {name} cover {covered / scale:.3f} of its "
                     f"{(x2 - x1) / scale:.3f} um, {across}, at y {min(ys) / scale:.3f} to {max(ys) / scale:.3f} um")
    return lines


def layer_key(layer):
    number = re.search(r"(\d+)$", layer)
    return (re.sub(r"\d+$", "", layer), int(number.group(1)) if number else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("end", help="DEF after the change")
    parser.add_argument("--list", choices=KINDS, action="append", default=[], help="print the names of this kind")
    parser.add_argument("--cross", metavar="MACRO", help="macro instance of the later DEF that new nets cross")
    parser.add_argument("--layer", default="M6", help="layer of the crossing")
    parser.add_argument("--band", nargs=2, type=float, default=(0.0, 1e6), metavar=("LOW", "HIGH"),
                        help="heights over the macro's bottom edge, um")
    parser.add_argument("--lef", action="append", default=[], help="LEF that holds the macro's size")
    args = parser.parse_args()
    try:
        start = read_nets(args.start)
        end = read_nets(args.end)
        if args.cross:
            master, orient, scale, box = macro_box(args.end, args.cross, args.lef)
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
    if args.cross:
        try:
            lines = crossings(end, names["new"], args.layer, f"{args.cross} ({master}, {orient})", box, args.band,
                              scale)
        except NetError as error:
            print(f"FAIL net changes: {args.end}: {error}")
            return 1
        print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
