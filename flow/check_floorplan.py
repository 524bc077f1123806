#!/usr/bin/env python3
"""Hold a placed DEF of egf and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation

UTILIZATION_TOLERANCE = 1.5
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
TREE_AND_REPAIR_SHARE = 0.023
SLVT_SHARE_MAX = 28.0
CHAIN_COUNT = 8
CLOCKS = ("clk", "clk_cfg")
ASYNCHRONOUS_PORTS = ("rst_n", "rst_cfg_n")
PASS_THROUGH = re.compile(r"(CK)?(BUF|INV)|HB")
# each chain's end is gated with scan_en on its B input
SCAN_OUT_GATE = re.compile(r"AND2x")
# spare cells and their tie nets, named by group
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_\d+$")
SPARE_NET = re.compile(r"^spare_g(\d+)_tie_(lo|hi)$")
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M1", "M8", "M9")
WEST_PORTS = re.compile(r"^(cfg_.*|clk|clk_cfg|rst_n|rst_cfg_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
BANK = re.compile(r"u_bank(\d)\W+u_ram$")
BANK_HALF = re.compile(r"u_bank(\d)\W+u_ram_(lo|hi)$")
QUEUE = re.compile(r"u_q(\d)\W+u_ram$")
# DEF orientations: N is R0, FN is MY, FS is MX and S is R180
BANK_ORIENT = {
    "pairs": {0: "FN", 1: "N", 2: "FN", 3: "N"},
    "tiers": {0: "S", 1: "FS", 2: "FN", 3: "N"},
    "halves": {"0 lo": "S", "0 hi": "FS", "1 lo": "FN", "1 hi": "N",
               "2 lo": "FN", "2 hi": "N", "3 lo": "S", "3 hi": "FS"},
}
BANK_MASTER = {"pairs": "fakeram7_256x256", "tiers": "fakeram7_256x256", "halves": "fakeram_256x128"}
QUEUE_ORIENT = {0: "FN", 1: "N"}
TURNED = ("E", "W", "FE", "FW")
STREAM_BAND_MIN = 25.0
PIN_GROUPS = {
    "PIN_DETECTIONS": re.compile(r"^det_"),
    "PIN_GRID": re.compile(r"^grid_"),
    "PIN_WEST": WEST_PORTS,
}
EDGE_COMPASS = {"top": "north", "bottom": "south", "left": "west", "right": "east"}


class CheckError(Exception):
    pass


# LEF rectangles of one pin in um, each with its layer
def pin_rects(body):
    rects = []
    layer = None
    for match in re.finditer(r"LAYER (\w+)|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body):
        if match.group(1):
            layer = match.group(1)
            continue
        x0, y0, x1, y1 = (Decimal(value) for value in match.groups()[1:])
        rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if re.search(r"\b(POLYGON|VIA)\b", body):
        raise CheckError("a LEF pin has a polygon or via, which the check does not read")
    return rects


def read_lefs(paths):
    layers = {}
    pitches = {}
    sites = {}
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        for name, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", body)
            kind = re.search(r"TYPE (\w+)", body)
            pitch = re.search(r"PITCH ([\d.]+)", body)
            if kind and kind.group(1) == "ROUTING":
                layers[name] = direction.group(1) if direction else ""
                if pitch:
                    pitches[name] = float(pitch.group(1))
        for name, body in re.findall(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            pins = {}
            shapes = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
                if kind and kind.group(1) == "BLOCK":
                    shapes[pin] = pin_rects(pin_body)
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "size": (Decimal(size.group(1)), Decimal(size.group(2))),
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "shapes": shapes,
            }
    if not layers or not macros:
        raise CheckError("the LEF files give no routing layers or no cells")
    return layers, pitches, sites, macros


# a later file sets what it names over the earlier ones
def read_config(paths):
    settings = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        joined = []
        for line in lines:
            if joined and joined[-1].endswith("\\"):
                joined[-1] = joined[-1][:-1] + " " + line.strip()
            else:
                joined.append(line)
        for line in joined:
            match = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def setting(settings, name):
    if not settings.get(name):
        raise CheckError(f"the flow settings give no {name}")
    return settings[name]


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


# every rectangle of a DEF pin, on the die in database units
def def_pin_rects(name, item):
    if re.search(r"\+ (POLYGON|VIA) ", item):
        raise CheckError(f"pin {name} has a polygon or via, which the check does not read")
    rects = []
    for port in re.split(r"\+ PORT\b", item)[1:] or [item]:
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or place.group(4) != "N" or not shapes:
            raise CheckError(f"a port of pin {name} is not placed, is placed turned, or has no shape")
        x, y = int(place.group(2)), int(place.group(3))
        for layer, x0, y0, x1, y1 in shapes:
            x0, y0, x1, y1 = x + int(x0), y + int(y0), x + int(x1), y + int(y1)
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return sorted(rects)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise CheckError("the DEF has no units or die area")
    dbu = float(units.group(1))
    design["dbu"] = int(units.group(1))
    design["die"] = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design["rows"] = []
    sites = set()
    for site, x, y, orient, count, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        design["rows"].append((int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu))
        sites.add(site)
    if not design["rows"] or len(sites) != 1:
        raise CheckError(f"the DEF has no rows, or rows of several sites: {sorted(sites)}")
    design["site"] = sites.pop()
    design["tracks"] = {}
    for axis, origin, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
        design["tracks"][(axis, layer)] = (int(origin), int(count), int(step))
    design["components"] = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if not place:
            raise CheckError(f"component {match.group(1)} is not placed")
        design["components"][match.group(1)] = (
            match.group(2), int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
    design["pins"] = {}
    design["pin_shapes"] = {}
    for item in sections(text, "PINS"):
        name = re.match(r"- (\S+)", item).group(1)
        if "+ USE POWER" in item or "+ USE GROUND" in item or "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        net = re.search(r"\+ NET (\S+)", item)
        if not layer or not place or place.group(4) != "N":
            raise CheckError(f"pin {name} is not placed, or placed turned")
        x, y = int(place.group(2)), int(place.group(3))
        box = [(x + int(layer.group(2))) / dbu, (y + int(layer.group(3))) / dbu,
               (x + int(layer.group(4))) / dbu, (y + int(layer.group(5))) / dbu]
        design["pins"][name] = (layer.group(1), box, net.group(1) if net else name)
        design["pin_shapes"][name] = def_pin_rects(name, item)
    design["nets"] = {}
    for item in sections(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", item, re.S)
        body = match.group(2).split("+")[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    design["special_layers"] = set()
    for item in sections(text, "SPECIALNETS"):
        # via stacks leave fill patches on the layers between
        for layer, width, shape in re.findall(r"(?:NEW|ROUTED|FIXED|SHIELD)\s+(\w+)\s+(\d+)\s+\+ SHAPE (\w+)", item):
            if int(width) > 0 and shape != "DRCFILL":
                design["special_layers"].add(layer)
    design["blockage_layers"] = set()
    blockages = re.search(r"^BLOCKAGES \d+ ;\s*\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for item in blockages.group(1).split(";"):
            layer = re.search(r"- LAYER (\w+)", item)
            if layer:
                design["blockage_layers"].add(layer.group(1))
    return design


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def outline(design, sites, settings, report):
    points = design["die"]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if design["site"] not in sites:
        raise CheckError(f"no LEF for the row site {design['site']}")
    site_width, row_height = sites[design["site"]]
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    shape = {"die": (xs[0], ys[0], xs[-1], ys[-1]), "core": (core_x0, core_y0, core_x1, core_y1),
             "notch": None, "core_notch": None, "site_width": site_width, "row_height": row_height}
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    is_l = len(points) == 6 and len(xs) == 3 and len(ys) == 3
    if is_l:
        margin_x, margin_y = xs[2] - core_x1, ys[2] - core_y1
        core_notch = (xs[1] - margin_x, ys[1] - margin_y)
        core_area -= (core_x1 - core_notch[0]) * (core_y1 - core_notch[1])
        shape.update(notch=(xs[1], ys[1], xs[2], ys[2]), core_notch=core_notch)
    shape["core_area"] = core_area

    planned = [float(value) for value in setting(settings, "DIE_AREA").split()]
    if len(planned) == 12:
        report.check(is_l, f"die is an L of six corners ({len(points)} given)")
        if is_l:
            width, height = xs[2] - xs[0], ys[2] - ys[0]
            report.check(abs(width / height - 4 / 3) < 0.05,
                         f"outline {width:.2f} by {height:.2f} um, ratio {width / height:.3f}")
            report.check(abs((xs[2] - xs[1]) / width - 0.25) < 0.01 and abs((ys[2] - ys[1]) / height - 1 / 3) < 0.01,
                         f"notch {xs[2] - xs[1]:.2f} by {ys[2] - ys[1]:.2f} um at the northeast corner")
        shape["matched"] = is_l
    elif len(planned) == 4:
        is_rectangle = len(points) == 4 and len(xs) == 2 and len(ys) == 2
        shape["matched"] = is_rectangle and all(abs(a - b) < 0.001 for a, b in zip(shape["die"], planned))
        given = " ".join(f"{value:g}" for value in shape["die"]) if is_rectangle else f"{len(points)} corners"
        report.check(shape["matched"], f"die is the rectangle {' '.join(f'{value:g}' for value in planned)} "
                     f"of DIE_AREA ({given} given)")
    else:
        raise CheckError(f"DIE_AREA gives {len(planned)} numbers, neither a rectangle nor an L")
    return shape


def utilization(design, macros, settings, shape, report):
    target = float(setting(settings, "CHECK_UTILIZATION"))
    core_area = shape["core_area"]
    cell_area = 0.0
    macro_area = 0.0
    macro_inputs = 0
    for name, (master, *_rest) in design["components"].items():
        cell = macros.get(master)
        if cell is None:
            raise CheckError(f"no LEF for {master}")
        if cell["class"] == "BLOCK":
            macro_area += cell["width"] * cell["height"]
            macro_inputs += sum(1 for pin, (direction, use) in cell["pins"].items()
                                if direction == "INPUT" and use == "SIGNAL" and pin != "clk")
        elif cell["class"].startswith("CORE") and "SPACER" not in cell["class"]:
            cell_area += cell["width"] * cell["height"]
    buffer = macros[HOLD_BUFFER]
    hold_area = macro_inputs * HOLD_BUFFERS_PER_INPUT * buffer["width"] * buffer["height"]
    spare_area = sum(macros[master]["width"] * macros[master]["height"]
                     for name, (master, *_rest) in design["components"].items() if SPARE.match(name))
    # the clock tree and the setup repair behind it, measured on a trial tree of the placed block
    tree_area = TREE_AND_REPAIR_SHARE * (cell_area - spare_area)
    used = (cell_area + macro_area + hold_area + tree_area) / core_area * 100
    print(f"      core {core_area:.1f} um2, cells and taps {cell_area:.1f} with {spare_area:.1f} of spares, "
          f"macros {macro_area:.1f}, hold buffers for {macro_inputs} macro inputs {hold_area:.1f}, "
          f"clock tree and repair {tree_area:.1f}")
    print(f"      utilization without the spares {used - spare_area / core_area * 100:.1f} %")
    core = "L-shaped core" if shape["notch"] else "core"
    report.check(abs(used - target) <= UTILIZATION_TOLERANCE,
                 f"utilization over the {core} {used:.1f} % (target {target} %)")
    slvt = sum(1 for master, *_rest in design["components"].values()
               if master.endswith("_ASAP7_75t_SL") and macros[master]["class"] == "CORE")
    cells = sum(1 for master, *_rest in design["components"].values() if macros[master]["class"] == "CORE")
    report.check(100.0 * slvt / cells <= SLVT_SHARE_MAX, f"SLVT share {100.0 * slvt / cells:.1f} % of {cells} cells")


def placed_box(design, macros, name):
    master, x, y, orient = design["components"][name]
    cell = macros[master]
    width, height = cell["width"], cell["height"]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


# bank pairs along the south edge of the L, queue pair at the notch's inner corner
def pairs_plan(box, shape, track, report):
    core, core_notch = shape["core"], shape["core_notch"]
    if core_notch is None:
        raise CheckError("the macro plan pairs needs the notch of an L")
    report.check(all(0 <= box[("B", index)][1] - core[1] < track for index in range(4)),
                 "banks on the south edge, within one M4 track")
    report.check(box[("B", 0)][2] < box[("B", 1)][0] < box[("B", 2)][0] < box[("B", 3)][0],
                 "banks from west to east in the order 0 to 3")
    report.check(box[("B", 3)][0] >= core_notch[0], "bank 3 under the notch")
    report.check(box[("B", 1)][2] < box[("B", 2)][0], "stream-out between the bank pairs")
    queues_at_notch(box, shape, report)


def queues_at_notch(box, shape, report):
    core, core_notch = shape["core"], shape["core_notch"]
    report.check(box[("Q", 0)][2] < box[("Q", 1)][0] and box[("Q", 1)][2] <= core_notch[0]
                 and core_notch[0] - box[("Q", 1)][2] < 25 and core[3] - box[("Q", 1)][3] < 1,
                 "queue pair under the top edge at the notch's inner corner")
    report.check(box[("Q", 0)][1] > max(b[3] for key, b in box.items() if key[0] == "B"),
                 "queue pair above the lower band")


# signal pin rectangles of a placed macro, on the die in database units
def placed_pins(design, macros, name):
    master, x, y, orient = design["components"][name]
    cell = macros[master]
    dbu = design["dbu"]
    if orient in TURNED:
        return []
    width, height = cell["size"][0] * dbu, cell["size"][1] * dbu
    x, y = round(x * dbu), round(y * dbu)
    placed = []
    for pin, rects in cell["shapes"].items():
        if cell["pins"][pin][1] != "SIGNAL":
            continue
        for layer, x0, y0, x1, y1 in rects:
            x0, y0, x1, y1 = x0 * dbu, y0 * dbu, x1 * dbu, y1 * dbu
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            placed.append((pin, layer, x + x0, y + y0, x + x1, y + y1))
    return placed


def pin_edge(design, macros, name):
    pins = placed_pins(design, macros, name)
    west = round(design["components"][name][1] * design["dbu"])
    east = west + macros[design["components"][name][0]]["size"][0] * design["dbu"]
    if pins and all(pin[2] == west for pin in pins):
        return "west"
    if pins and all(pin[4] == east for pin in pins):
        return "east"
    return "neither"


# bank halves in facing pairs along the south edge of the L, stream-out between banks 1 and 2
def halves_plan(box, banks, design, macros, settings, shape, track, report):
    core, core_notch = shape["core"], shape["core_notch"]
    if core_notch is None:
        raise CheckError("the macro plan halves needs the notch of an L")
    order = list(BANK_ORIENT["halves"])
    half = {key: box[("B", key)] for key in order}
    report.check(all(0 <= half[key][1] - core[1] < track for key in order),
                 "bank halves on the south edge, within one M4 track")

    origin, count, step = design["tracks"].get(("Y", "M4"), (None, None, None))
    if origin is None:
        raise CheckError("the DEF has no horizontal M4 tracks")
    pins, off = 0, []
    for key in order:
        for pin, layer, _x0, y0, _x1, y1 in placed_pins(design, macros, banks[key]):
            pins += 1
            position = ((y0 + y1) / 2 - origin) / step
            if layer != "M4" or position != int(position) or not 0 <= position < count:
                off.append(f"{pin} of bank {key}")
    report.check(pins and not off, f"{pins} signal pins of the bank halves on M4 tracks"
                 + (f", not {len(off)} such as {off[0]}" if off else ""))

    report.check(all(half[west][2] <= half[east][0] for west, east in zip(order, order[1:])),
                 "bank halves from west to east in the order " + ", ".join(order))
    edges = {key: pin_edge(design, macros, banks[key]) for key in order}
    wrong = [f"{key} {edges[key]}" for key in order if edges[key] != ("east" if key.endswith("lo") else "west")]
    report.check(not wrong, "pins of each lo half on its east edge and of each hi half on its west edge"
                 + (f", not bank {wrong[0]}" if wrong else ""))
    channels = [half[f"{index} hi"][0] - half[f"{index} lo"][2] for index in range(4)]
    report.check(min(channels) > 0 and max(channels) - min(channels) < 0.0005,
                 f"each bank's halves face one channel, equal for the four banks: "
                 + ", ".join(f"{channel:.3f}" for channel in channels) + " um")
    report.check(min(half["3 lo"][0], half["3 hi"][0]) >= core_notch[0], "bank 3 under the notch")

    stream_band = float(setting(settings, "STREAM_BAND"))
    start, end = half["1 hi"][2], half["2 lo"][0]
    report.check(end - start > stream_band - 0.0005, f"stream-out between banks 1 and 2 from {start:.3f} to "
                 f"{end:.3f} um, {end - start:.3f} um wide (STREAM_BAND {stream_band:g} um)")
    grid = [pin_box for name, (_layer, pin_box, _net) in design["pins"].items() if name.startswith("grid_")]
    if not grid:
        raise CheckError("the DEF has no grid_ pins")
    low, high = min(pin_box[0] for pin_box in grid), max(pin_box[2] for pin_box in grid)
    report.check(start <= low and high <= end,
                 f"{len(grid)} grid pins from {low:.3f} to {high:.3f} um, within the stream-out")
    queues_at_notch(box, shape, report)


# bank tiers with the stream-out band between them, queue pair under the ingress band
def tiers_plan(box, settings, shape, track, report):
    core, row = shape["core"], shape["row_height"]
    bank = {index: box[("B", index)] for index in range(4)}
    queue = {index: box[("Q", index)] for index in range(2)}
    report.check(all(0 <= bank[index][1] - core[1] < track for index in (0, 1)),
                 "banks 0 and 1 on the south edge, within one M4 track")
    report.check(all(0 <= core[3] - bank[index][3] < row + track for index in (2, 3)),
                 "banks 2 and 3 under the north edge, within one row and one M4 track")
    report.check(abs(bank[0][0] - bank[2][0]) < 0.001 and abs(bank[1][0] - bank[3][0]) < 0.001,
                 "west banks 0 and 2 aligned, and east banks 1 and 3")
    channels = (bank[1][0] - bank[0][2], bank[3][0] - bank[2][2])
    report.check(min(channels) > 0, f"bank channels {channels[0]:.2f} and {channels[1]:.2f} um, "
                 "banks 0 and 2 west of them and banks 1 and 3 east")
    band = min(bank[2][1], bank[3][1]) - max(bank[0][3], bank[1][3])
    report.check(band >= STREAM_BAND_MIN, f"stream-out band {band:.2f} um between the tiers "
                 f"(at least {STREAM_BAND_MIN:g} um)")
    stream_column = float(setting(settings, "STREAM_COLUMN"))
    column = core[2] - max(bank[1][2], bank[3][2])
    report.check(abs(column - stream_column) < shape["site_width"],
                 f"column of {column:.3f} um east of the banks (STREAM_COLUMN {stream_column:g} um, within one site)")

    ingress_band = float(setting(settings, "INGRESS_BAND"))
    band_bottom = core[3] - ingress_band
    report.check(queue[0][2] < queue[1][0] and abs(queue[0][1] - queue[1][1]) < 0.001,
                 f"queue SRAMs 0 and 1 from west to east, channel {queue[1][0] - queue[0][2]:.2f} um")
    report.check(all(0 <= band_bottom - queue[index][3] < row + track for index in (0, 1)),
                 f"queue pair under the {ingress_band:g} um ingress band, within one row and one M4 track")
    report.check(queue[1][2] < min(bank[0][0], bank[2][0]), "queue pair west of the banks")
    report.check(min(queue[0][1], queue[1][1]) > max(bank[0][3], bank[1][3]), "queue pair above the south tier")


def macro_placement(design, macros, pitches, settings, shape, report):
    plan = setting(settings, "MACRO_PLAN")
    if plan not in BANK_ORIENT:
        raise CheckError(f"unknown macro plan {plan}")
    if "M4" not in pitches:
        raise CheckError("the LEF files give no M4 pitch")
    banks, queues = {}, {}
    turned = []
    for name, (master, *_rest, orient) in design["components"].items():
        if macros[master]["class"] != "BLOCK":
            continue
        if orient in TURNED:
            turned.append(f"{name} {orient}")
        bank, bank_half, queue = BANK.search(name), BANK_HALF.search(name), QUEUE.search(name)
        if master == BANK_MASTER[plan] and bank and plan != "halves":
            banks[int(bank.group(1))] = name
        elif master == BANK_MASTER[plan] and bank_half and plan == "halves":
            banks[f"{bank_half.group(1)} {bank_half.group(2)}"] = name
        elif master == "fakeram_256x128" and queue:
            queues[int(queue.group(1))] = name
        else:
            report.check(False, f"macro {name} ({master}) is known to the floorplan")
    complete = sorted(banks) == sorted(BANK_ORIENT[plan]) and sorted(queues) == [0, 1]
    report.check(complete, f"{'eight grid bank halves' if plan == 'halves' else 'four grid banks'} "
                 "and two queue SRAMs")
    report.check(not turned, "no macro turned by 90 degrees" + (f", not {turned[0]}" if turned else ""))
    if not complete:
        return
    for index, planned in BANK_ORIENT[plan].items():
        orient = design["components"][banks[index]][3]
        report.check(orient == planned, f"bank {index} orientation {orient}"
                     + (f", planned {planned}" if orient != planned else ""))
    for index, name in queues.items():
        orient = design["components"][name][3]
        report.check(orient == QUEUE_ORIENT[index], f"queue SRAM {index} orientation {orient}")
    box = {("B", index): placed_box(design, macros, name) for index, name in banks.items()}
    box.update({("Q", index): placed_box(design, macros, name) for index, name in queues.items()})
    if plan == "pairs":
        pairs_plan(box, shape, pitches["M4"], report)
    elif plan == "halves":
        halves_plan(box, banks, design, macros, settings, shape, pitches["M4"], report)
    else:
        tiers_plan(box, settings, shape, pitches["M4"], report)
    names = list(box)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = box[names[first]], box[names[second]]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.check(False, f"macros {names[first]} and {names[second]} overlap")

    # keep-outs: no cell within the row halo of a macro
    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X"))
    halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y"))
    core_notch = shape["core_notch"]
    inside = 0
    for name, (master, x, y, orient) in design["components"].items():
        if macros[master]["class"] != "CORE":
            continue
        cx = x + macros[master]["width"] / 2
        cy = y + macros[master]["height"] / 2
        for b in box.values():
            if b[0] - halo_x < cx < b[2] + halo_x and b[1] - halo_y < cy < b[3] + halo_y:
                inside += 1
        if core_notch and cx > core_notch[0] and cy > core_notch[1]:
            inside += 1
    report.check(inside == 0, f"cells inside macro keep-outs{' or the notch' if core_notch else ''}: {inside}")


def on_edge(box, die, edge):
    return {"left": abs(box[0] - die[0]), "bottom": abs(box[1] - die[1]),
            "right": abs(box[2] - die[2]), "top": abs(box[3] - die[3])}[edge] < 0.001


# each group on the span of an edge that the settings give, or the L's edges without them
def pin_sides(design, layers, settings, shape, report):
    spans = {}
    for group in PIN_GROUPS:
        if settings.get(group):
            edge, start, end = settings[group].split()
            if edge not in EDGE_COMPASS:
                raise CheckError(f"{group} names no edge of the die: {settings[group]}")
            spans[group] = (edge, float(start), float(end))
    if spans and len(spans) != len(PIN_GROUPS):
        raise CheckError(f"the flow settings give {', '.join(spans)} but not every pin group")
    notch, die = shape["notch"], shape["die"]
    if not spans and notch is None:
        raise CheckError("the flow settings give no pin spans and the die has no notch")
    misplaced = defaultdict(list)
    extent = defaultdict(list)
    for name, (layer, box, _net) in design["pins"].items():
        if spans:
            group = next((group for group, pattern in PIN_GROUPS.items() if pattern.match(name)), None)
            side, direction = False, ""
            if group:
                edge, start, end = spans[group]
                along = (box[0], box[2]) if edge in ("top", "bottom") else (box[1], box[3])
                side = on_edge(box, die, edge) and start <= along[0] and along[1] <= end
                direction = "VERTICAL" if edge in ("top", "bottom") else "HORIZONTAL"
                extent[group] += along
        elif name.startswith("det_"):
            # two M4 tracks short of the notch, which the router takes for an obstruction
            side, direction = 0 <= notch[0] - box[2] < 0.1 and notch[1] <= box[1] < box[3] <= notch[3], "HORIZONTAL"
        elif name.startswith("grid_"):
            side, direction = abs(box[1]) < 0.001, "VERTICAL"
        elif WEST_PORTS.match(name):
            side, direction = abs(box[0]) < 0.001, "HORIZONTAL"
        else:
            side, direction = False, ""
        if not side:
            misplaced["off its edge" + (" or span" if spans else "")].append(name)
        if layers.get(layer) != direction:
            misplaced["on a layer that does not run across its edge"].append(name)
        if layer not in SIGNAL_LAYERS:
            misplaced["outside M2 to M7"].append(name)
    for group, (edge, start, end) in spans.items():
        if extent[group]:
            print(f"      {group}: {len(extent[group]) // 2} pins on the {edge} edge from {min(extent[group]):.2f} "
                  f"to {max(extent[group]):.2f} um, span {start:g} to {end:g} um")
    for problem, names in misplaced.items():
        report.check(False, f"{len(names)} pins {problem}, such as {names[0]}")
    if spans:
        report.check(not misplaced, f"{len(design['pins'])} signal pins on their edges, spans and layers")
        for edge in set(EDGE_COMPASS) - {edge for edge, _start, _end in spans.values()}:
            found = [name for name, (_layer, box, _net) in design["pins"].items() if on_edge(box, die, edge)]
            report.check(not found, f"no pin on the {EDGE_COMPASS[edge]} edge"
                         + (f", not {len(found)} such as {found[0]}" if found else ""))
    else:
        report.check(not misplaced, f"{len(design['pins'])} signal pins on their edges and layers")


def dictionary_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def whole(value):
    return int(value) if value == value.to_integral_value() else value.normalize()


def describe(rects):
    return " ".join(f"{layer} ({' '.join(f'{value:g}' for value in rect)})" for layer, *rect in rects)


# a drop-in for the slot: every signal pin exactly as the abstract has it
def abstract_pins(design, settings, shape, report):
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    path = setting(settings, "PIN_ABSTRACT").replace("$(project_dir)", project)
    if "$" in path:
        raise CheckError(f"PIN_ABSTRACT names a make variable that the check does not know: {path}")
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the abstract {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+)", macro.group(2), re.M) if macro else None
    if not size:
        raise CheckError(f"the abstract {path} has no macro or no size")
    name = os.path.relpath(path, project)
    dbu = design["dbu"]
    die = shape["die"]
    width, height = Decimal(size.group(1)), Decimal(size.group(2))
    report.check(round((die[2] - die[0]) * dbu) == width * dbu and round((die[3] - die[1]) * dbu) == height * dbu,
                 f"die {die[2] - die[0]:g} by {die[3] - die[1]:g} um, the size of the abstract {name}")

    expected = {}
    for pin, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) != "SIGNAL":
            continue
        rects = [(layer, *(whole(value * dbu) for value in rect)) for layer, *rect in pin_rects(body)]
        if not rects:
            raise CheckError(f"pin {pin} of {name} has no shape")
        expected[pin] = sorted(rects)
    placed = design["pin_shapes"]
    missing = sorted(set(expected) - set(placed), key=dictionary_order)
    extra = sorted(set(placed) - set(expected), key=dictionary_order)
    report.check(not missing and not extra, f"the DEF holds exactly the {len(expected)} signal pins of {name}"
                 + (f", not {', '.join(missing[:3])}{' and more' if len(missing) > 3 else ''} "
                    f"({len(missing)} missing)" if missing else "")
                 + (f", not {', '.join(extra[:3])}{' and more' if len(extra) > 3 else ''} "
                    f"({len(extra)} extra)" if extra else ""))
    moved = [pin for pin in sorted(set(expected) & set(placed), key=dictionary_order) if placed[pin] != expected[pin]]
    report.check(not moved, f"{len(expected)} signal pins at the place, layer and size of {name} in database units"
                 + (f", not {len(moved)}: {', '.join(moved[:3])}{' and more' if len(moved) > 3 else ''}, "
                    f"first {moved[0]} at {describe(placed[moved[0]])} against {describe(expected[moved[0]])}"
                    if moved else ""))


def chains(design, macros, report):
    loads = defaultdict(list)
    drivers = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = design["components"][inst][0]
            direction = macros[master]["pins"].get(pin, ("", ""))[0]
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    ports = {name: net for name, (_layer, _box, net) in design["pins"].items()}

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for name in CLOCKS:
                if ports.get(name) == net:
                    return name
            driver = drivers.get(net)
            if driver is None:
                return None
            master = design["components"][driver[0]][0]
            source = "CLK" if master.startswith("ICG") else "A"
            net = pin_net.get((driver[0], source))
        return None

    def fed_by_port(inst):
        net = pin_net.get((inst, "D"))
        for _ in range(16):
            if net is None:
                return False
            if any(ports.get(name) == net for name in ASYNCHRONOUS_PORTS):
                return True
            driver = drivers.get(net)
            if driver is None or not PASS_THROUGH.match(design["components"][driver[0]][0]):
                return False
            net = pin_net.get((driver[0], "A"))
        return False

    spares = {name for name in design["components"] if SPARE.match(name)}
    scan_flops = {name for name, (master, *_rest) in design["components"].items()
                  if master.startswith("SDFH") and name not in spares}
    plain_flops = [name for name, (master, *_rest) in design["components"].items()
                   if re.match(r"DFF[HL]Q", master)]
    report.check(not plain_flops, f"every flop is a scan flop ({len(scan_flops)} scan, {len(plain_flops)} plain)")
    lengths = defaultdict(list)
    seen = set()
    for index in range(CHAIN_COUNT):
        net = ports.get(f"scan_in[{index}]")
        end = ports.get(f"scan_out[{index}]")
        order = []
        while net is not None and net != end:
            # the next scan input or the chain's port, behind buffers that repair added
            found, reached, frontier = [], False, [net]
            for _ in range(16):
                following = []
                for hop in frontier:
                    reached = reached or hop == end
                    for load in loads[hop]:
                        if load[1] == "SI":
                            found.append(load[0])
                        elif PASS_THROUGH.match(design["components"][load[0]][0]) or \
                                (load[1] == "A" and SCAN_OUT_GATE.match(design["components"][load[0]][0])):
                            following.append(pin_net.get((load[0], "Y")))
                frontier = [hop for hop in following if hop is not None]
                if not frontier:
                    break
            if reached and not found:
                net = end
            elif len(found) == 1 and not reached and found[0] not in seen:
                order.append(found[0])
                seen.add(found[0])
                net = pin_net.get((found[0], "QN"))
            else:
                print(f"      chain {index} stops after {len(order)} flops at net {net}: "
                      f"{len(found)} scan inputs follow")
                net = None
        if net != end or not order:
            report.check(False, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]")
            continue
        domains = {clock_of(flop) for flop in order}
        report.check(len(domains) == 1 and None not in domains,
                     f"chain {index}: {len(order)} flops on {', '.join(sorted(str(d) for d in domains))}")
        report.check(not fed_by_port(order[-1]), f"chain {index} does not end on a synchronizer's first stage")
        if len(domains) == 1:
            lengths[domains.pop()].append(len(order))
    report.check(seen == scan_flops, f"chains hold {len(seen)} of {len(scan_flops)} scan flops, spares left out")
    report.check(not seen & spares, f"no spare cell on a chain ({len(seen & spares)} found)")
    for clock, counts in sorted(lengths.items()):
        report.check(max(counts) - min(counts) <= 1, f"{clock} chains balanced: {counts}")
    enable = ports.get("scan_en")
    direct = sum(1 for load in loads.get(enable, []) if load[1] == "SE")
    report.check(direct <= 64, f"scan_en drives {direct} scan enables directly, the rest through its buffer tree")


def spare_cells(design, macros, settings, report):
    plan = {}
    for entry in settings.get("SPARE_GROUP", "").split():
        cell, count = entry.split(":")
        plan[re.match(r"([A-Za-z]+\d*)x\d", cell).group(1).lower()] = (f"{cell}_ASAP7_75t_L", int(count))
    if not plan:
        raise CheckError("the flow settings give no SPARE_GROUP")
    groups = defaultdict(lambda: defaultdict(list))
    for name, (master, *_rest) in design["components"].items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)].append(master)
    report.check(bool(groups) and sorted(groups) == list(range(len(groups))),
                 f"{len(groups)} spare groups, numbered from g00 without a gap")
    wrong = []
    for group, kinds in sorted(groups.items()):
        for kind, (master, count) in plan.items():
            found = kinds.get(kind, [])
            if len(found) != count or any(cell != master for cell in found):
                wrong.append(f"g{group:02d} {kind}: {len(found)} of {count}, {sorted(set(found))}")
        wrong += [f"g{group:02d} {kind}: not planned" for kind in kinds if kind not in plan]
    cells = sum(count for _master, count in plan.values())
    area = sum(macros[master]["width"] * macros[master]["height"] * count for master, count in plan.values())
    report.check(not wrong, f"every spare group holds its {cells} planned cells of {area:.2f} um2"
                 + (f", not {wrong[0]} and {len(wrong) - 1} more" if wrong else ""))

    # inputs only on the group's tie nets, outputs open, flop clocks on clk
    ports = {name: net for name, (_layer, _box, net) in design["pins"].items()}
    stray = []
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            match = SPARE.match(inst)
            if not match:
                continue
            tie = SPARE_NET.match(net)
            if match.group(2) == "sdfh" and pin == "CLK":
                if tie and (tie.group(1) != match.group(1) or tie.group(2) != "lo"):
                    stray.append(f"{inst}/{pin} on {net}")
            elif not tie or tie.group(1) != match.group(1):
                stray.append(f"{inst}/{pin} on {net}")
        if SPARE_NET.match(net):
            stray += [f"{net} reaches {inst}/{pin}" for inst, pin in connections
                      if not SPARE.match(inst) or SPARE.match(inst).group(1) != SPARE_NET.match(net).group(1)]
    report.check(not stray, "spare inputs tied within their groups and outputs open"
                 + (f", not {stray[0]} and {len(stray) - 1} more" if stray else ""))
    clocked = sum(1 for inst, pin in design["nets"].get(ports.get("clk"), []) if SPARE.match(inst) and pin == "CLK")
    tied = sum(1 for net, connections in design["nets"].items() if SPARE_NET.match(net)
               for inst, pin in connections if pin == "CLK")
    flops = sum(len(kinds.get("sdfh", [])) for kinds in groups.values())
    print(f"      of {flops} spare flops {tied} have their clock tied low, {clocked} hang on the clk port net itself "
          f"and {flops - tied - clocked} on its tree")


def routing_layers(design, settings, shape, report):
    report.check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"signal routing from {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    report.check(design["special_layers"] and design["special_layers"] <= set(SUPPLY_LAYERS),
                 f"supply wires on {', '.join(sorted(design['special_layers']))}")
    if shape["notch"]:
        closed = {f"M{index}" for index in range(1, 10)} <= design["blockage_layers"]
        report.check(closed, "notch obstructed on M1 to M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings, each file over the ones before it")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    report = Report()
    try:
        layers, pitches, sites, macros = read_lefs(args.lef)
        settings = read_config(args.config)
        design = read_def(args.def_file)
        shape = outline(design, sites, settings, report)
        utilization(design, macros, settings, shape, report)
        if not shape["matched"]:
            raise CheckError("the die is not the outline of DIE_AREA, so the placement is not checked against its plan")
        macro_placement(design, macros, pitches, settings, shape, report)
        pin_sides(design, layers, settings, shape, report)
        if settings.get("PIN_ABSTRACT"):
            abstract_pins(design, settings, shape, report)
        chains(design, macros, report)
        spare_cells(design, macros, settings, report)
        routing_layers(design, settings, shape, report)
    except (CheckError, KeyError, ValueError, AttributeError, InvalidOperation) as error:
        print(f"FAIL  the check could not run: {error!r}")
        return 1
    if report.failures:
        print(f"floorplan check failed: {len(report.failures)} of its items")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
