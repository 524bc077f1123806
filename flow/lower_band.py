#!/usr/bin/env python3
"""Routing room on M6 over the banks' lower band of a layout.

For each named bank, the nets whose M6 wires cross the bank's middle within
the band, by kind, in the routed DEF; the M6 tracks there and those that the
supply pads take; and, from the global route's guides, the free tracks of
each gcell edge over the bank within the band, after the layer's reserve.
"""

import argparse
import collections
import math
import re
import sys


def fail(message):
    sys.exit(f"lower band: {message}")


def read_def(path, layer):
    units = None
    tracks = None
    macros = {}
    pads = []
    nets = {}
    section = None
    net = None
    statement = []
    with open(path) as source:
        for line in source:
            if section is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    units = int(found.group(1))
                found = re.match(rf"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", line)
                if found:
                    tracks = tuple(map(int, found.groups()))
                for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                found = re.match(r"^- (\S+) (fakeram\S*) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found:
                    macros[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
            elif section == "SPECIALNETS":
                for found in re.finditer(rf"(?:\+ ROUTED|NEW) {layer} (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
                    width = int(found.group(1))
                    x1, y1 = int(found.group(2)), int(found.group(3))
                    x2 = x1 if found.group(4) == "*" else int(found.group(4))
                    y2 = y1 if found.group(5) == "*" else int(found.group(5))
                    pads.append((min(x1, x2) - (width // 2 if y1 == y2 else width // 2), min(y1, y2) - width // 2,
                                 max(x1, x2) + width // 2, max(y1, y2) + width // 2))
                for found in re.finditer(rf"(?:\+ RECT|\+ POLYGON) {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    pads.append(tuple(map(int, found.groups())))
            elif section == "NETS":
                found = re.match(r"^- (\S+)", text)
                if not found:
                    fail(f"unparsed net statement: {text[:80]}")
                name = found.group(1)
                pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+ ROUTED")[0])
                segments = []
                for wire in re.split(r"\+ ROUTED|NEW", text)[1:]:
                    parts = wire.split()
                    if not parts or parts[0] != layer:
                        continue
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire)
                    x, y = None, None
                    for px, py in points:
                        nx = x if px == "*" else int(px)
                        ny = y if py == "*" else int(py)
                        if x is not None and ny == y and nx != x:
                            segments.append((min(x, nx), max(x, nx), y))
                        x, y = nx, ny
                nets[name] = (pins, segments)
    if units is None or tracks is None or not macros or not nets:
        fail(f"{path}: units, {layer} tracks, macros or nets missing")
    return units, tracks, macros, pads, nets


def read_guides(path, layer):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5:
                if fields[4] == layer:
                    guides[net].append(tuple(map(int, fields[:4])))
            elif fields and fields[0] not in "()":
                fail(f"unparsed guide line: {line.strip()}")
    if not guides:
        fail(f"no {layer} guides in {path}")
    return guides


def kind(name, pins, banks):
    ram_pins = [(inst, pin) for inst, pin in pins if inst in banks]
    for inst, pin in ram_pins:
        if pin.startswith("rd_out"):
            return f"read data of {banks[inst]}"
    for inst, pin in ram_pins:
        if pin.startswith("wd_in"):
            return f"write data of {banks[inst]}"
    if ram_pins:
        return f"address and control of {banks[ram_pins[0][0]]}"
    owners = set()
    for inst, pin in pins:
        found = re.match(r"^u_grid\.g_update\\?\[(\d)\\?\]", inst)
        if found:
            owners.add(f"update unit {found.group(1)}")
        elif inst.startswith("u_grid.u_stream"):
            owners.add("stream-out")
        elif inst == "PIN":
            owners.add("ports")
    if len(owners) == 1:
        return owners.pop()
    if "stream-out" in owners:
        return "stream-out with " + ", ".join(sorted(owners - {"stream-out"}))
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guide")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--band", type=float, default=37.0, help="height over each bank's bottom, um")
    parser.add_argument("--reserve", type=float)
    parser.add_argument("--adjustments", help="the flow's layer and share pairs, of which the layer's is taken")
    parser.add_argument("--spacing", type=float, default=0.032, help="M6 spacing plus half a wire, um")
    parser.add_argument("--gcell", type=int, default=570)
    parser.add_argument("banks", nargs="+", help="instance=label")
    args = parser.parse_args()

    if args.adjustments is not None:
        pairs = args.adjustments.split()
        shares = dict(zip(pairs[0::2], pairs[1::2]))
        if args.layer not in shares:
            fail(f"no reserve of {args.layer} in the adjustments {args.adjustments!r}")
        args.reserve = float(shares[args.layer])
    if args.reserve is None:
        fail("give the reserve or the adjustments")
    units, (track_start, track_count, track_step), macros, pads, nets = read_def(args.def_path, args.layer)
    banks = {}
    for entry in args.banks:
        inst, _, label = entry.partition("=")
        if inst not in macros:
            fail(f"no macro {inst} in {args.def_path}")
        banks[inst] = label or inst
    all_banks = {inst: label for inst, label in banks.items()}
    for inst in macros:
        found = re.match(r"^u_grid\.u_bank(\d)\.u_ram", inst)
        if found and inst not in all_banks:
            all_banks[inst] = f"bank {found.group(1)}"
    keep = int(args.spacing * units)
    band = int(args.band * units)
    width = int(33.25 * units)
    tracks = [track_start + index * track_step for index in range(track_count)]

    def free_tracks(x, low, high, reach=0):
        inside = [y for y in tracks if low <= y < high]
        blocked = set()
        for x1, y1, x2, y2 in pads:
            if x1 - keep - reach <= x <= x2 + keep + reach and y2 >= low - keep and y1 < high + keep:
                blocked.update(y for y in inside if y1 - keep < y < y2 + keep)
        return len(inside), len(blocked)

    # a net that no RAM pin or named unit gives a kind takes the kind of its driver's inputs
    outputs = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
    driver = {}
    inputs = collections.defaultdict(list)
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            if pin in outputs:
                driver[name] = inst
            else:
                inputs[inst].append(name)
    kinds = {}

    def net_kind(name, depth=0):
        if name in kinds:
            return kinds[name]
        found = kind(name, nets[name][0], all_banks)
        if found == "other" and depth < 4 and name in driver:
            for source in inputs[driver[name]]:
                upstream = net_kind(source, depth + 1)
                if upstream != "other" and not upstream.startswith("address"):
                    found = upstream if upstream.endswith(", after gates") else upstream + ", after gates"
                    break
        if depth == 0:
            kinds[name] = found
        return found

    guides = read_guides(args.guide, args.layer) if args.guide else None
    for inst, label in banks.items():
        master, x0, y0, orient = macros[inst]
        middle = x0 + width // 2
        low, high = y0, y0 + band
        counts = collections.Counter()
        for name, (pins, segments) in nets.items():
            if any(x1 < middle < x2 and low <= y < high for x1, x2, y in segments):
                counts[net_kind(name)] += 1
        total, blocked = free_tracks(middle, low, high)
        print(f"{label} ({inst}, {orient}): routed {args.layer} across its middle x = {middle / units:.2f} um, "
              f"y {low / units:.2f} to {high / units:.2f} um")
        for name, count in counts.most_common():
            print(f"  {name:45s} {count:5d}")
        print(f"  {'nets':45s} {sum(counts.values()):5d}")
        print(f"  {'tracks, of them under supply pads':45s} {total:5d} {blocked:5d}")
        columns = sorted({(x1 + x2) // 2 for x1, y1, x2, y2 in pads if x0 <= (x1 + x2) // 2 < x0 + width and low <= y1 < high})
        if columns:
            under = [free_tracks(column, low, high)[1] for column in columns]
            print(f"  supply pad columns over the band: {len(columns)}, tracks under each column's pads "
                  f"{min(under)} to {max(under)} of {total}")
        if guides is None:
            continue
        # free tracks of each gcell edge over the bank within the band, from the guides
        edges = range((x0 // args.gcell + 1) * args.gcell, x0 + width, args.gcell)
        rows = range((low // args.gcell) * args.gcell, high, args.gcell)
        demand = collections.Counter()
        for boxes in guides.values():
            crossed = set()
            for x1, y1, x2, y2 in boxes:
                for edge in edges:
                    if x1 < edge < x2:
                        for row in rows:
                            if y1 <= row < y2:
                                crossed.add((edge, row))
            demand.update(crossed)
        free = []
        for edge in edges:
            for row in rows:
                # the router takes a pad anywhere in either gcell off the edge
                total, blocked = free_tracks(edge, row, row + args.gcell, args.gcell)
                capacity = math.floor((total - blocked) * (1 - args.reserve))
                free.append(capacity - demand[(edge, row)])
        short = sum(1 for value in free if value < 0)
        print(f"  guides: {len(free)} gcell edges, free {args.layer} tracks after a reserve of {args.reserve}: "
              f"least {min(free)}, mean {sum(free) / len(free):.1f}, {short} edges short, "
              f"{sum(1 for value in free if value <= 1)} with one or none")


if __name__ == "__main__":
    main()
