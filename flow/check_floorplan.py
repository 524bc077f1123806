#!/usr/bin/env python3
"""Hold a placed DEF of egf and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 53.0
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
QUEUE = re.compile(r"u_q(\d)\W+u_ram$")
BANK_ORIENT = {0: "FN", 1: "N", 2: "FN", 3: "N"}
QUEUE_ORIENT = {0: "FN", 1: "N"}


class CheckError(Exception):
    pass


def read_lefs(paths):
    layers = {}
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        for name, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", body)
            kind = re.search(r"TYPE (\w+)", body)
            if kind and kind.group(1) == "ROUTING":
                layers[name] = direction.group(1) if direction else ""
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    if not layers or not macros:
        raise CheckError("the LEF files give no routing layers or no cells")
    return layers, macros


def read_config(path):
    settings = {}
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


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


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
    design["die"] = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design["rows"] = []
    for x, y, orient, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        design["rows"].append((int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu))
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    design["components"] = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if not place:
            raise CheckError(f"component {match.group(1)} is not placed")
        design["components"][match.group(1)] = (
            match.group(2), int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
    design["pins"] = {}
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


def outline(design, report):
    points = design["die"]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    report.check(len(points) == 6 and len(xs) == 3 and len(ys) == 3,
                 f"die is an L of six corners ({len(points)} given)")
    if len(xs) != 3 or len(ys) != 3:
        raise CheckError("the die is not an L, so no notch can be measured")
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    notch = (xs[1], ys[1], xs[2], ys[2])
    report.check(abs(width / height - 4 / 3) < 0.05, f"outline {width:.2f} by {height:.2f} um, ratio {width / height:.3f}")
    report.check(abs((xs[2] - xs[1]) / width - 0.25) < 0.01 and abs((ys[2] - ys[1]) / height - 1 / 3) < 0.01,
                 f"notch {xs[2] - xs[1]:.2f} by {ys[2] - ys[1]:.2f} um at the northeast corner")
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + 0.27
    margin_x, margin_y = xs[2] - core_x1, ys[2] - core_y1
    core_notch = (xs[1] - margin_x, ys[1] - margin_y)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) - (core_x1 - core_notch[0]) * (core_y1 - core_notch[1])
    return notch, (core_x0, core_y0, core_x1, core_y1), core_notch, core_area


def utilization(design, macros, core_area, report):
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
    report.check(abs(used - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"utilization over the L-shaped core {used:.1f} % (target {UTILIZATION_TARGET} %)")
    slvt = sum(1 for master, *_rest in design["components"].values()
               if master.endswith("_ASAP7_75t_SL") and macros[master]["class"] == "CORE")
    cells = sum(1 for master, *_rest in design["components"].values() if macros[master]["class"] == "CORE")
    report.check(100.0 * slvt / cells <= SLVT_SHARE_MAX, f"SLVT share {100.0 * slvt / cells:.1f} % of {cells} cells")


def placed_box(design, macros, name):
    master, x, y, orient = design["components"][name]
    cell = macros[master]
    width, height = cell["width"], cell["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def macro_placement(design, macros, settings, notch, core, core_notch, report):
    banks, queues = {}, {}
    for name, (master, *_rest) in design["components"].items():
        if macros[master]["class"] != "BLOCK":
            continue
        bank, queue = BANK.search(name), QUEUE.search(name)
        if master == "fakeram7_256x256" and bank:
            banks[int(bank.group(1))] = name
        elif master == "fakeram_256x128" and queue:
            queues[int(queue.group(1))] = name
        else:
            report.check(False, f"macro {name} ({master}) is known to the floorplan")
    report.check(sorted(banks) == [0, 1, 2, 3] and sorted(queues) == [0, 1], "four grid banks and two queue SRAMs")
    if sorted(banks) != [0, 1, 2, 3] or sorted(queues) != [0, 1]:
        return
    for index, name in banks.items():
        orient = design["components"][name][3]
        report.check(orient == BANK_ORIENT[index], f"bank {index} orientation {orient}")
    for index, name in queues.items():
        orient = design["components"][name][3]
        report.check(orient == QUEUE_ORIENT[index], f"queue SRAM {index} orientation {orient}")
    box = {("B", index): placed_box(design, macros, name) for index, name in banks.items()}
    box.update({("Q", index): placed_box(design, macros, name) for index, name in queues.items()})
    report.check(all(0 <= box[("B", index)][1] - core[1] < 0.05 for index in banks),
                 "banks on the south edge, within one M4 track")
    report.check(box[("B", 0)][2] < box[("B", 1)][0] < box[("B", 2)][0] < box[("B", 3)][0],
                 "banks from west to east in the order 0 to 3")
    report.check(box[("B", 3)][0] >= core_notch[0], "bank 3 under the notch")
    report.check(box[("B", 1)][2] < box[("B", 2)][0], "stream-out between the bank pairs")
    report.check(box[("Q", 0)][2] < box[("Q", 1)][0] and box[("Q", 1)][2] <= core_notch[0]
                 and core_notch[0] - box[("Q", 1)][2] < 25 and core[3] - box[("Q", 1)][3] < 1,
                 "queue pair under the top edge at the notch's inner corner")
    report.check(box[("Q", 0)][1] > max(b[3] for key, b in box.items() if key[0] == "B"),
                 "queue pair above the lower band")
    names = list(box)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = box[names[first]], box[names[second]]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.check(False, f"macros {names[first]} and {names[second]} overlap")

    # keep-outs: no cell within the row halo of a macro
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    inside = 0
    for name, (master, x, y, orient) in design["components"].items():
        if macros[master]["class"] != "CORE":
            continue
        cx = x + macros[master]["width"] / 2
        cy = y + macros[master]["height"] / 2
        for b in box.values():
            if b[0] - halo_x < cx < b[2] + halo_x and b[1] - halo_y < cy < b[3] + halo_y:
                inside += 1
        if cx > core_notch[0] and cy > core_notch[1]:
            inside += 1
    report.check(inside == 0, f"cells inside macro keep-outs or the notch: {inside}")


def pin_sides(design, layers, notch, report):
    misplaced = defaultdict(list)
    for name, (layer, box, _net) in design["pins"].items():
        if name.startswith("det_"):
            # two M4 tracks short of the notch, which the router takes for an obstruction
            side, direction = 0 <= notch[0] - box[2] < 0.1 and notch[1] <= box[1] < box[3] <= notch[3], "HORIZONTAL"
        elif name.startswith("grid_"):
            side, direction = abs(box[1]) < 0.001, "VERTICAL"
        elif WEST_PORTS.match(name):
            side, direction = abs(box[0]) < 0.001, "HORIZONTAL"
        else:
            side, direction = False, ""
        if not side:
            misplaced["off its edge"].append(name)
        if layers.get(layer) != direction:
            misplaced["on a layer that does not run across its edge"].append(name)
        if layer not in SIGNAL_LAYERS:
            misplaced["outside M2 to M7"].append(name)
    for problem, names in misplaced.items():
        report.check(False, f"{len(names)} pins {problem}, such as {names[0]}")
    report.check(not misplaced, f"{len(design['pins'])} signal pins on their edges and layers")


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


def routing_layers(design, settings, report):
    report.check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"signal routing from {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    report.check(design["special_layers"] and design["special_layers"] <= set(SUPPLY_LAYERS),
                 f"supply wires on {', '.join(sorted(design['special_layers']))}")
    closed = {f"M{index}" for index in range(1, 10)} <= design["blockage_layers"]
    report.check(closed, "notch obstructed on M1 to M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    report = Report()
    try:
        layers, macros = read_lefs(args.lef)
        settings = read_config(args.config)
        design = read_def(args.def_file)
        notch, core, core_notch, core_area = outline(design, report)
        utilization(design, macros, core_area, report)
        macro_placement(design, macros, settings, notch, core, core_notch, report)
        pin_sides(design, layers, notch, report)
        chains(design, macros, report)
        spare_cells(design, macros, settings, report)
        routing_layers(design, settings, report)
    except (CheckError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL  the check could not run: {error!r}")
        return 1
    if report.failures:
        print(f"floorplan check failed: {len(report.failures)} of its items")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
