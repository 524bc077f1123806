#!/usr/bin/env python3
"""Write the block's pins by edge, and its supply straps, from a placed or final DEF as reStructuredText."""

import argparse
import os
import sys
from collections import defaultdict

# tolerance between a pin shape and the die edge that it is assigned to (um)
EDGE_TOLERANCE = 0.5


class DefError(Exception):
    pass


def pin_section(path):
    """Units, die outline and the tokens of the PINS section."""
    units = None
    outline = None
    tokens = []
    inside = False
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if inside:
                    if words[:2] == ["END", "PINS"]:
                        return units, outline, tokens
                    tokens.extend(words)
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    outline = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "PINS":
                    if units is None or outline is None:
                        raise DefError("PINS comes before UNITS or DIEAREA")
                    inside = True
                    tokens.extend(words[1:])
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    raise DefError(f"{path} has no complete PINS section")


def take_point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[at:at + 4])}'")
    return (int(tokens[at + 1]), int(tokens[at + 2])), at + 4


def parse_pins(tokens):
    count = int(tokens[0])
    if tokens[1] != ";":
        raise DefError("PINS count is not followed by ';'")
    at = 2
    pins = []
    while at < len(tokens):
        if tokens[at] != "-":
            raise DefError(f"unparsed token '{tokens[at]}' between pins")
        pin = {"name": tokens[at + 1], "ports": [], "use": "SIGNAL", "direction": None}
        at += 2
        port = None
        while tokens[at] != ";":
            if tokens[at] != "+":
                raise DefError(f"pin {pin['name']}: unparsed token '{tokens[at]}'")
            keyword = tokens[at + 1]
            at += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = tokens[at]
                at += 1
            elif keyword == "SPECIAL":
                continue
            elif keyword == "PORT":
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "origin": None}
                    pin["ports"].append(port)
                layer = tokens[at]
                low, at = take_point(tokens, at + 1)
                high, at = take_point(tokens, at)
                port["shapes"].append((layer, low, high))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                origin, at = take_point(tokens, at)
                if tokens[at] != "N":
                    raise DefError(f"pin {pin['name']}: orientation {tokens[at]} is not handled")
                port["origin"] = origin
                at += 1
            else:
                raise DefError(f"pin {pin['name']}: keyword {keyword} is not handled")
        at += 1
        for port in pin["ports"]:
            if port["origin"] is None or not port["shapes"]:
                raise DefError(f"pin {pin['name']} has a port without a placed shape")
        pins.append(pin)
    if len(pins) != count:
        raise DefError(f"PINS declares {count} pins and holds {len(pins)}")
    return pins


def shape_box(port, shape, units):
    layer, low, high = shape
    x, y = port["origin"]
    return layer, ((x + low[0]) / units, (y + low[1]) / units, (x + high[0]) / units, (y + high[1]) / units)


def edges_of(outline, units):
    """Named segments of a rectangle or an L-shaped die."""
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    points = [(x / units, y / units) for x, y in outline]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb:
            name = "west" if xa == min(xs) else "east" if xa == max(xs) else "notch vertical"
        elif ya == yb:
            name = "south" if ya == min(ys) else "north" if ya == max(ys) else "notch horizontal"
        else:
            raise DefError("the die outline has a slanted edge")
        edges.append((name, (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))))
    return edges


def gap(box, segment):
    dx = max(segment[0] - box[2], box[0] - segment[2], 0.0)
    dy = max(segment[1] - box[3], box[1] - segment[3], 0.0)
    return max(dx, dy)


def straps(pins, units):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        boxes = defaultdict(list)
        for port in pin["ports"]:
            for shape in port["shapes"]:
                layer, box = shape_box(port, shape, units)
                boxes[layer].append(box)
        for layer, found in sorted(boxes.items()):
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in found)
            if not vertical:
                raise DefError(f"{pin['name']} on {layer} has straps that are not all vertical")
            centers = sorted((box[0] + box[2]) / 2 for box in found)
            pitches = sorted({round(b - a, 3) for a, b in zip(centers, centers[1:])})
            widths = sorted({round(box[2] - box[0], 3) for box in found})
            rows.append((pin["name"], layer, len(found), widths, pitches, centers[0], centers[-1]))
    return rows


def numbers(values):
    return ", ".join(f"{value:g}" for value in values)


def edge_list(names):
    if len(names) == 1:
        return f"{names[0]} edge"
    return ", ".join(names[:-1]) + f" and {names[-1]} edges"


def wrap(text, width=80):
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append("")
        lines[-1] = f"{lines[-1]} {word}" if lines[-1] else word
    return lines


def write_table(pins, outline, units, source, run):
    edges = edges_of(outline, units)
    by_edge = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
            raise DefError(f"signal pin {pin['name']} has more than one shape")
        port = pin["ports"][0]
        layer, box = shape_box(port, port["shapes"][0], units)
        name, segment = min(edges, key=lambda edge: gap(box, edge[1]))
        distance = gap(box, segment)
        if distance > EDGE_TOLERANCE:
            raise DefError(f"pin {pin['name']} lies {distance:.3f} um from the nearest edge")
        vertical = segment[0] == segment[2]
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        by_edge[name].append({
            "name": pin["name"], "direction": (pin["direction"] or "").lower(), "layer": layer,
            "x": center[0], "y": center[1], "along": center[1] if vertical else center[0],
            "gap": distance, "size": (box[2] - box[0], box[3] - box[1])})
    if not by_edge:
        raise DefError("no signal pins")

    order = [name for name, _ in edges if name in by_edge]
    lines = [
        f".. Generated by scripts/pin_table.py from {source} of run {run}.",
        ".. Run the script again after a layout change instead of editing this file.",
        "",
    ]
    if len(edges) == 4:
        # the rectangle's wording names its empty edges and the coordinate along each edge
        empty = [name for name, _ in edges if name not in by_edge]
        width = max(segment[2] for _, segment in edges) - min(segment[0] for _, segment in edges)
        height = max(segment[3] for _, segment in edges) - min(segment[1] for _, segment in edges)
        lines += wrap(
            f"The pin figures come from the final DEF of run {run}. The die is a rectangle of {width:g} by "
            f"{height:g} um with signal pins on its {edge_list(order)}"
            + (f" and none on its {edge_list(empty)}." if empty else ".")
            + " Coordinates are the center of each pin shape in um, from the die's lower left corner."
            " The position along the north and south edges is x, and along the west and east edges y."
            " Each edge lists its pins by that position.")
    else:
        lines += [
            f"The pin figures come from the final DEF of run {run}. Coordinates are the",
            "center of each pin shape in um, from the die's lower left corner.",
        ]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - edge",
        "     - pins",
        "     - layers",
        "     - along the edge (um)",
        "     - distance from the edge (um)",
    ]
    for name in order:
        found = by_edge[name]
        along = [pin["along"] for pin in found]
        lines += [
            f"   * - {name}",
            f"     - {len(found)}",
            f"     - {', '.join(sorted({pin['layer'] for pin in found}))}",
            f"     - {min(along):.3f} to {max(along):.3f}",
            f"     - {min(pin['gap'] for pin in found):.3f} to {max(pin['gap'] for pin in found):.3f}",
        ]
    for name in order:
        title = f"Pins on the {name} edge"
        lines += ["", title, "~" * len(title), "", ".. csv-table::",
                  "   :header: pin, direction, layer, x (um), y (um)", ""]
        for pin in sorted(by_edge[name], key=lambda pin: (pin["along"], pin["name"])):
            lines.append(f"   ``{pin['name']}``, {pin['direction']}, {pin['layer']}, {pin['x']:.3f}, {pin['y']:.3f}")

    rows = straps(pins, units)
    if rows:
        lines += ["", "Supply straps", "~~~~~~~~~~~~~", "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - net", "     - layer", "     - straps", "     - width (um)", "     - pitch (um)",
                  "     - first and last strap, x (um)"]
        for net, layer, count, widths, pitches, first, last in rows:
            lines += [f"   * - ``{net}``", f"     - {layer}", f"     - {count}", f"     - {numbers(widths)}",
                      f"     - {numbers(pitches)}", f"     - {first:.3f}, {last:.3f}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        units, outline, tokens = pin_section(args.def_file)
        pins = parse_pins(tokens)
        text = write_table(pins, outline, units, os.path.basename(args.def_file), args.run)
    except (DefError, ValueError, IndexError) as error:
        print(f"pin table failed: {error}")
        return 1
    with open(args.out, "w") as output:
        output.write(text)
    signals = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"pin table: {signals} signal pins and {len(pins) - signals} supply pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
