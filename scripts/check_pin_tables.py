#!/usr/bin/env python3
"""Hold each committed pin table to its committed LEF abstract: every pin's edge, direction, layer and
center, the edge summary and the supply straps."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import EDGE_TOLERANCE, DefError, edges_of, gap, numbers  # noqa: E402

# The table prints 3 decimals, so a figure may differ from the LEF's by half a unit of that place.
PRINT_TOLERANCE = 0.0005 + 1e-9
UNITS = 1000


class TableError(Exception):
    pass


def to_dbu(text):
    return int(round(float(text) * UNITS))


def read_lef(path):
    """Pins with their shapes and the die outline of the one MACRO in a block abstract."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    pins = {}
    size = None
    outline = None
    pin = None
    layer = None
    in_obs = False
    obs_layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if pin is not None:
            if words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "PORT":
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";":
                if layer is None:
                    raise TableError(f"{where}: RECT before LAYER in pin {pin['name']}")
                pin["shapes"].append((layer, tuple(to_dbu(word) for word in words[1:5])))
            elif words == ["END"]:
                layer = None
            else:
                raise TableError(f"{where}: unparsed line in pin {pin['name']}: {line.strip()}")
        elif in_obs:
            if words == ["END"]:
                in_obs = False
            elif words[0] == "LAYER":
                obs_layer = words[1]
            elif obs_layer == "OVERLAP" and words[0] in ("RECT", "POLYGON"):
                values = [to_dbu(word) for word in words[1:] if word != ";"]
                outline = list(zip(values[0::2], values[1::2]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "SIZE":
            size = (to_dbu(words[1]), to_dbu(words[3]))
        elif words[0] == "OBS":
            in_obs = True
    if pin is not None:
        raise TableError(f"{path}: pin {pin['name']} has no END")
    if size is None or outline is None:
        raise TableError(f"{path}: no SIZE or no OVERLAP outline")
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if min(xs) != 0 or min(ys) != 0 or (max(xs), max(ys)) != size:
        raise TableError(f"{path}: the OVERLAP outline does not fill SIZE from the origin")
    if not pins:
        raise TableError(f"{path}: no pins")
    return pins, outline


def lef_signals(pins, outline):
    edges = edges_of(outline, UNITS)
    found = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise TableError(f"LEF signal pin {name} has {len(pin['shapes'])} shapes, the table holds one")
        layer, box = pin["shapes"][0]
        box = tuple(value / UNITS for value in box)
        edge, segment = min(edges, key=lambda edge: gap(box, edge[1]))
        distance = gap(box, segment)
        if distance > EDGE_TOLERANCE:
            raise TableError(f"LEF pin {name} lies {distance:.3f} um from the nearest edge")
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        found[name] = {"edge": edge, "direction": (pin["direction"] or "").lower(), "layer": layer,
                       "x": x, "y": y, "along": y if segment[0] == segment[2] else x, "gap": distance}
    return found


def lef_straps(pins):
    found = {}
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        boxes = defaultdict(list)
        for layer, box in pin["shapes"]:
            boxes[layer].append(tuple(value / UNITS for value in box))
        found[name] = boxes
    return found


def strap_figures(boxes):
    if not all(box[3] - box[1] > box[2] - box[0] for box in boxes):
        return None
    centers = sorted((box[0] + box[2]) / 2 for box in boxes)
    pitches = sorted({round(b - a, 3) for a, b in zip(centers, centers[1:])})
    widths = sorted({round(box[2] - box[0], 3) for box in boxes})
    return len(boxes), widths, pitches, centers[0], centers[-1]


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            self.lines = open(path).read().splitlines()
        except OSError as error:
            raise TableError(f"cannot read {path}: {error}")
        self.at = 0

    def peek(self):
        return self.lines[self.at] if self.at < len(self.lines) else None

    def take(self, pattern):
        line = self.peek()
        found = re.fullmatch(pattern, line) if line is not None else None
        if found is None:
            raise TableError(f"{self.path}:{self.at + 1}: unparsed line: {line!r} (expected {pattern})")
        self.at += 1
        return found

    def blanks(self):
        while self.peek() == "":
            self.at += 1


def read_list_table(reader, header):
    reader.take(r"\.\. list-table::")
    reader.take(r"   :header-rows: 1")
    reader.take("")
    reader.take(r"   \* - " + re.escape(header[0]))
    for title in header[1:]:
        reader.take(r"     - " + re.escape(title))
    rows = []
    while reader.peek() is not None and reader.peek().startswith("   * - "):
        row = [reader.take(r"   \* - (.+)").group(1)]
        for _ in header[1:]:
            row.append(reader.take(r"     - (.+)").group(1))
        rows.append((reader.at - len(header) + 1, row))
    return rows


def read_table(path):
    reader = Reader(path)
    source = reader.take(r"\.\. Generated by scripts/pin_table\.py from (\S+) of run (\S+)\.")
    run = source.group(2)
    reader.take(r"\.\. Run the script again after a layout change instead of editing this file\.")
    reader.take("")
    prose = []
    while reader.peek():
        if reader.peek().startswith((" ", "..")):
            raise TableError(f"{path}:{reader.at + 1}: unparsed line in the opening paragraph: {reader.peek()!r}")
        prose.append(reader.take(r"(.+)").group(1))
    reader.blanks()

    summary = read_list_table(reader, ["edge", "pins", "layers", "along the edge (um)",
                                       "distance from the edge (um)"])
    pins = {}
    straps = []
    while True:
        reader.blanks()
        line = reader.peek()
        if line is None:
            break
        title = re.fullmatch(r"Pins on the (.+) edge", line)
        if title:
            edge = title.group(1)
            reader.at += 1
            reader.take("~" * len(line))
            reader.take("")
            reader.take(r"\.\. csv-table::")
            reader.take(r"   :header: pin, direction, layer, x \(um\), y \(um\)")
            reader.take("")
            while reader.peek():
                row = reader.take(r"   ``([^`]+)``, (\w*), (\w+), (-?[\d.]+), (-?[\d.]+)")
                name = row.group(1)
                if name in pins:
                    raise TableError(f"{path}:{reader.at}: pin {name} is listed twice")
                pins[name] = {"edge": edge, "direction": row.group(2), "layer": row.group(3),
                              "x": float(row.group(4)), "y": float(row.group(5)), "line": reader.at}
        elif line == "Supply straps":
            reader.at += 1
            reader.take("~" * len(line))
            reader.take("")
            straps = read_list_table(reader, ["net", "layer", "straps", "width (um)", "pitch (um)",
                                              "first and last strap, x (um)"])
        else:
            raise TableError(f"{path}:{reader.at + 1}: unparsed line: {line!r}")
    if not pins:
        raise TableError(f"{path}: no pin rows")
    return run, " ".join(prose), summary, pins, straps


def close(a, b):
    return abs(a - b) <= PRINT_TOLERANCE


def figure_list(text):
    return [float(word) for word in text.split(", ")]


def compare(table_path, lef_path):
    """Differences between one table and one LEF, as lines."""
    lef_pins, outline = read_lef(lef_path)
    signals = lef_signals(lef_pins, outline)
    supplies = lef_straps(lef_pins)
    run, prose, summary, pins, straps = read_table(table_path)
    problems = []

    # signal pins
    for name in sorted(set(signals) - set(pins)):
        problems.append(f"{name}: in the LEF, not in the table")
    for name in sorted(set(pins) - set(signals) - set(supplies)):
        problems.append(f"{name}: in the table (line {pins[name]['line']}), not in the LEF")
    for name in sorted(set(pins) & set(supplies)):
        problems.append(f"{name}: a supply pin of the LEF listed among the signal pins")
    for name in sorted(set(pins) & set(signals)):
        row, pin = pins[name], signals[name]
        for key in ("edge", "direction", "layer"):
            if row[key] != pin[key]:
                problems.append(f"{name}: {key} {row[key]} in the table, {pin[key]} in the LEF")
        if not (close(row["x"], pin["x"]) and close(row["y"], pin["y"])):
            problems.append(f"{name}: at ({row['x']:.3f}, {row['y']:.3f}) in the table, "
                            f"({pin['x']:.3f}, {pin['y']:.3f}) in the LEF")

    # edge summary
    by_edge = defaultdict(list)
    for pin in signals.values():
        by_edge[pin["edge"]].append(pin)
    listed = set()
    for line, (edge, count, layers, along, distance) in summary:
        listed.add(edge)
        found = by_edge.get(edge)
        if not found:
            problems.append(f"summary line {line}: the LEF has no pins on the {edge} edge")
            continue
        spans = [re.fullmatch(r"(-?[\d.]+) to (-?[\d.]+)", text) for text in (along, distance)]
        if None in spans or not count.isdigit():
            problems.append(f"summary line {line}: unparsed row {edge}, {count}, {along}, {distance}")
            continue
        expected = (len(found), ", ".join(sorted({pin["layer"] for pin in found})),
                    (min(pin["along"] for pin in found), max(pin["along"] for pin in found)),
                    (min(pin["gap"] for pin in found), max(pin["gap"] for pin in found)))
        if int(count) != expected[0] or layers != expected[1] or not all(
                close(float(span.group(index + 1)), bounds[index])
                for span, bounds in zip(spans, expected[2:]) for index in (0, 1)):
            problems.append(f"summary line {line}: {edge} {count} pins on {layers}, {along}, {distance} in the table; "
                            f"{expected[0]} pins on {expected[1]}, {expected[2][0]:.3f} to {expected[2][1]:.3f}, "
                            f"{expected[3][0]:.3f} to {expected[3][1]:.3f} in the LEF")
    for edge in sorted(set(by_edge) - listed):
        problems.append(f"summary: the LEF has {len(by_edge[edge])} pins on the {edge} edge, the table no row")

    # outline named in the opening paragraph
    rectangle = re.search(r"rectangle of ([\d.]+) by ([\d.]+) um", prose)
    if rectangle:
        size = (max(x for x, _ in outline) / UNITS, max(y for _, y in outline) / UNITS)
        if len(outline) != 2 or (float(rectangle.group(1)), float(rectangle.group(2))) != size:
            problems.append(f"opening paragraph: a rectangle of {rectangle.group(1)} by {rectangle.group(2)} um, "
                            f"the LEF's outline has {max(len(outline), 4)} corners in {size[0]:g} by {size[1]:g} um")
        sides = re.search(r"signal pins on its (.+?) edges?(?: and none on its (.+?) edges?)?\.", prose)
        named = [set(re.split(r", | and ", group)) if group else set() for group in (sides.groups() if sides else ())]
        if named != [set(by_edge), {edge for edge, _ in edges_of(outline, UNITS)} - set(by_edge)]:
            problems.append("opening paragraph: the edges with and without pins differ from the LEF's")
    elif len(outline) == 2:
        problems.append("opening paragraph: the LEF's die is a rectangle, the table does not give its size")

    # supply straps
    held = set()
    for line, (net, layer, count, widths, pitches, ends) in straps:
        net = net.strip("`")
        held.add((net, layer))
        boxes = supplies.get(net, {}).get(layer)
        if not boxes:
            problems.append(f"straps line {line}: {net} on {layer} is not a pin shape of the LEF")
            continue
        figures = strap_figures(boxes)
        if figures is None:
            problems.append(f"straps line {line}: {net} on {layer} has shapes in the LEF that are not vertical")
            continue
        try:
            table = (int(count), figure_list(widths), figure_list(pitches), *figure_list(ends))
        except ValueError:
            problems.append(f"straps line {line}: unparsed row {net}, {layer}, {count}, {widths}, {pitches}, {ends}")
            continue
        if (len(table) != 5 or table[0] != figures[0] or table[1] != figures[1] or table[2] != figures[2]
                or not (close(table[3], figures[3]) and close(table[4], figures[4]))):
            problems.append(f"straps line {line}: {net} on {layer} {count} straps, width {widths}, pitch {pitches}, "
                            f"ends {ends} in the table; {figures[0]}, width {numbers(figures[1])}, pitch {numbers(figures[2])}, "
                            f"ends {figures[3]:.3f}, {figures[4]:.3f} in the LEF")
    notes = []
    for net in sorted(supplies):
        layers = [layer for layer in supplies[net] if (net, layer) not in held]
        if len(layers) == len(supplies[net]):
            problems.append(f"{net}: a supply pin of the LEF without a row among the straps")
        else:
            # The table's straps come from the DEF's PINS section, which has no pin shapes on
            # these layers; the abstract adds them from the net's wiring.
            notes += [f"{net} {layer}: {len(supplies[net][layer])} shapes in the LEF, not a layer of the table"
                      for layer in sorted(layers)]
    return run, len(signals), problems, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", metavar="TABLE:LEF")
    args = parser.parse_args()
    failed = []
    for pair in args.pairs:
        table, _, lef = pair.partition(":")
        if not table or not lef:
            print(f"pin tables: '{pair}' is not TABLE:LEF")
            failed.append(pair)
            continue
        try:
            run, count, problems, notes = compare(table, lef)
        except (TableError, DefError, ValueError, IndexError) as error:
            print(f"pin tables: {table} against {lef} failed: {error}")
            failed.append(table)
            continue
        for note in notes:
            print(f"  not compared: {note}")
        if problems:
            for problem in problems[:40]:
                print(f"  {table}: {problem}")
            if len(problems) > 40:
                print(f"  {table}: {len(problems) - 40} more differences")
            print(f"pin tables: {table} (run {run}) differs from {lef} in {len(problems)} "
                  f"{'place' if len(problems) == 1 else 'places'}")
            failed.append(table)
        else:
            print(f"pin tables: {table} (run {run}) equals {lef} in all {count} signal pins and the straps")
    if failed:
        print(f"pin tables check failed: {' '.join(failed)}")
        return 1
    print(f"pin tables check passed: {len(args.pairs)} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
