#!/usr/bin/env python3
"""Read the hand-off views of egf back: outline, pin edges, Liberty pins, port budgets and shift timing."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

import klayout.db as kdb

UNIT = 1000
# detection pins of the L end two M4 tracks (96 nm) short of the notch edge
MAX_EDGE_GAP = 0.1
# edge of each pin group on the L and on the rectangle, the west edge for all other pins
PIN_EDGES = {
    "L": {"det_": "notch", "grid_": "south"},
    "rectangle": {"det_": "north", "grid_": "east"},
}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        print(("pass " if passed else "FAIL ") + text)
        if not passed:
            self.failed += 1


def to_dbu(value):
    return int(round(float(value) * UNIT))


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"check_views: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin_body)}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    return {
        "name": macro.group(1),
        "size": (to_dbu(size.group(1)), to_dbu(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else [],
    }


def shapes(text):
    found = []
    layer = None
    for statement in re.split(r";", text):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x1, y1, x2, y2 = (to_dbu(value) for value in words[-4:])
            found.append((layer, kdb.Polygon(kdb.Box(x1, y1, x2, y2))))
        elif words[0] == "POLYGON":
            values = [to_dbu(value) for value in words[1:]]
            points = [kdb.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            found.append((layer, kdb.Polygon(points)))
    return found


def outline_kind(outline):
    if outline.is_box():
        return "rectangle"
    if outline.num_points() == 6 and outline.is_rectilinear():
        return "L"
    return None


def outline_checks(lef, report):
    overlaps = [polygon for layer, polygon in lef["obstructions"] if layer == "OVERLAP"]
    report.check(len(overlaps) == 1, f"one OVERLAP shape states the outline ({len(overlaps)} found)")
    if len(overlaps) != 1:
        return None
    outline = overlaps[0]
    box = outline.bbox()
    report.check(lef["size"] == (box.width(), box.height()) and box.left == 0 and box.bottom == 0,
                 f"SIZE {lef['size']} is the outline's bounding box {box}")
    kind = outline_kind(outline)
    if kind == "rectangle":
        die = kdb.Polygon(kdb.Box(0, 0, *lef["size"])) if lef["size"] else None
        report.check(outline == die, f"the outline is a rectangle equal to the die, {box.width() / UNIT} by "
                     f"{box.height() / UNIT} um")
        return outline
    if kind is None:
        report.check(False, f"the outline {outline} is neither a rectangle nor an L")
        return None
    notch = kdb.Region(box) - kdb.Region(outline)
    report.check(outline.num_points() == 6 and not notch.is_empty(), f"the outline is an L with the notch {notch.bbox()}")
    covering = kdb.Region()
    for layer, polygon in lef["obstructions"]:
        if layer != "OVERLAP":
            covering.insert(polygon)
    inside = covering & notch
    report.check(inside.is_empty(), f"no obstruction over the notch ({inside.area() / UNIT ** 2:.3f} um2 found)")
    return outline


def edges(outline):
    # On the L: west, south and the notch's inner vertical edge, which is the vertical edge off the bounding
    # box. On the rectangle: its four sides.
    box = outline.bbox()
    found = {}
    for edge in outline.each_edge():
        if edge.dx() == 0 and edge.p1.x == box.left:
            found["west"] = edge
        elif edge.dy() == 0 and edge.p1.y == box.bottom:
            found["south"] = edge
        elif edge.dx() == 0 and box.left < edge.p1.x < box.right:
            found["notch"] = edge
        elif outline.is_box() and edge.dx() == 0:
            found["east"] = edge
        elif outline.is_box():
            found["north"] = edge
    return found


def required_edge(name, kind):
    for prefix, edge in PIN_EDGES[kind].items():
        if name.startswith(prefix):
            return edge
    return "west"


def on_edge(box, edge, gap):
    low_y, high_y = sorted((edge.p1.y, edge.p2.y))
    low_x, high_x = sorted((edge.p1.x, edge.p2.x))
    if edge.dx() == 0:
        reach = min(abs(box.right - edge.p1.x), abs(box.left - edge.p1.x))
        return reach <= gap and low_y <= box.bottom and box.top <= high_y
    reach = min(abs(box.top - edge.p1.y), abs(box.bottom - edge.p1.y))
    return reach <= gap and low_x <= box.left and box.right <= high_x


def pin_checks(lef, outline, report):
    kind = outline_kind(outline)
    sides = edges(outline)
    expected = {"west", "south", "notch"} if kind == "L" else {"west", "south", "east", "north"}
    report.check(set(sides) == expected, f"outline edges found: {sorted(sides)}")
    gap = to_dbu(MAX_EDGE_GAP)
    off = []
    south = []
    signals = 0
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        signals += 1
        edge = sides.get(required_edge(name, kind))
        if not pin["shapes"] or edge is None or not all(on_edge(polygon.bbox(), edge, gap) for _, polygon in pin["shapes"]):
            off.append(name)
        if kind == "rectangle" and any(on_edge(polygon.bbox(), sides["south"], gap) for _, polygon in pin["shapes"]):
            south.append(name)
    report.check(signals > 0 and not off, f"{signals} signal pins on their edges"
                 + (f"; off their edge: {len(off)}, such as {', '.join(off[:3])}" if off else ""))
    if kind == "rectangle":
        report.check(not south, f"{len(south)} signal pins on the south edge"
                     + (f", such as {', '.join(south[:3])}" if south else ""))
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        report.check(pin is not None and pin["use"] == use and {"M8", "M9"} <= set(layers),
                     f"{name} is a {use} pin with straps on {', '.join(layers) or 'no layer'}")


def overlap_tech(tech_lef, work):
    # the kit's technology LEF declares its OVERLAP layer only in a comment
    os.makedirs(work, exist_ok=True)
    text = open(tech_lef).read()
    text, count = re.subn(r"^#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP", "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP",
                          text, flags=re.M)
    if count != 1 and not re.search(r"^LAYER OVERLAP", text, re.M):
        return None
    tech_copy = os.path.join(work, "tech_overlap.lef")
    open(tech_copy, "w").write(text)
    return tech_copy


def klayout_checks(path, tech_copy, lef, outline, report):
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech_copy]
    layout = kdb.Layout()
    layout.read(path, options)
    cell = layout.cell(lef["name"])
    outlines = []
    pin_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if info.name == "OUTLINE":
                outlines.append(shape.polygon)
            elif info.name.endswith(".PIN"):
                pin_shapes += 1
    expected = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    report.check(len(outlines) == 1 and outline is not None and outlines[0] == outline,
                 f"KLayout reads the outline as {outlines[0] if outlines else 'nothing'}")
    report.check(pin_shapes == expected, f"KLayout reads {pin_shapes} pin shapes of {expected}")


def openroad_checks(path, tech_copy, libraries, work, lef, report):
    script = os.path.join(work, "read_back.tcl")
    with open(script, "w") as output:
        output.write(f"read_lef {tech_copy}\nread_lef {path}\n")
        for library in libraries:
            output.write(f"read_liberty {library}\n")
        output.write(f"set master [[ord::get_db] findMaster {lef['name']}]\n"
                     "set overlap 0\n"
                     "foreach box [$master getObstructions] {\n"
                     "  if {[[$box getTechLayer] getName] eq \"OVERLAP\"} { incr overlap }\n"
                     "}\n"
                     "puts \"read back: [$master getWidth] [$master getHeight] [llength [$master getMTerms]] $overlap\"\n")
    try:
        run = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        report.check(False, f"OpenROAD read-back did not run: {error}")
        return
    found = re.search(r"^read back: (\d+) (\d+) (\d+) (\d+)$", run.stdout, re.M)
    errors = re.findall(r"^\[ERROR.*$", run.stdout + run.stderr, re.M)
    if run.returncode != 0 or not found or errors:
        report.check(False, f"OpenROAD read-back failed (exit {run.returncode}): {(errors or [run.stderr.strip()])[-1:]}")
        return
    width, height, pins, overlap = (int(value) for value in found.groups())
    report.check((width, height) == lef["size"] and pins == len(lef["pins"]) and overlap > 0,
                 f"OpenROAD reads {width / UNIT} by {height / UNIT} um, {pins} pins, {overlap} overlap boxes, "
                 f"and {len(libraries)} Liberty files")


def shift_session(netlist, cell_libraries, spef, sdc):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views_shift.tcl")
    environment = dict(os.environ, SHIFT_LIBS=" ".join(cell_libraries), SHIFT_NETLIST=netlist, SHIFT_SPEF=spef,
                       SHIFT_SDC=sdc)
    try:
        return subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=1800,
                              env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        return error


def shift_checks(netlist, cell_libraries, spefs, shift_constraints, report):
    # Every scan flop's scan input must get a hold check from each delivered shift file, read in the open
    # timer as an SoC reads it: the delivered netlist, the kit's Liberty of the corner and the parasitics.
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=6) as pool:
        for corner, paths in sorted(shift_constraints.items()):
            if not cell_libraries.get(corner) or corner not in spefs:
                report.check(False, f"{corner}: Liberty files and parasitics for the shift timing")
                continue
            for path in paths:
                sessions[(corner, path)] = pool.submit(shift_session, os.path.abspath(netlist),
                                                       [os.path.abspath(library) for library in cell_libraries[corner]],
                                                       os.path.abspath(spefs[corner]), os.path.abspath(path))
    for (corner, path), future in sessions.items():
        run = future.result()
        what = f"{corner}: {os.path.basename(path)}"
        if not isinstance(run, subprocess.CompletedProcess):
            report.check(False, f"{what}: the timer did not run: {run}")
            continue
        found = re.search(r"^shift count: (\d+) (\d+) (\d+) (\S+)$", run.stdout, re.M)
        errors = re.findall(r"^Error.*$", run.stdout + run.stderr, re.M)
        if run.returncode != 0 or not found or errors:
            report.check(False, f"{what}: the timer failed (exit {run.returncode}): "
                         f"{(errors or [run.stderr.strip() or run.stdout.strip()[-200:]])[-1:]}")
            continue
        flops, inputs, timed, worst = int(found.group(1)), int(found.group(2)), int(found.group(3)), float(found.group(4))
        report.check(flops > 0 and timed == flops,
                     f"{what} times {timed} of {flops} scan flops' scan inputs for hold"
                     + (f" (worst {worst:.1f} ps)" if timed else "")
                     + f"; {inputs - flops} cells with a scan input are off the scan_en tree")


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                node["attributes"][name] = value
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["kind"], child["arguments"] = name, arguments
                    node["groups"].append(child)
                else:
                    node["attributes"][name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise SystemExit(f"check_views: cannot read {path} near '{' '.join(tokens[position - 1:position + 4])}'")
        return node

    return group()


def children(node, kind):
    return [child for child in node["groups"] if child["kind"] == kind]


def liberty_pins(cell):
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["arguments"][0]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            pins[pin["arguments"][0]] = pin
    return pins


def table_value(table, templates, point):
    rows = [[float(value) for value in row.split(",")] for row in table["attributes"]["values"]]
    template = templates.get(table["arguments"][0], {"attributes": {}})
    axes = []
    for index in (1, 2):
        given = table["attributes"].get(f"index_{index}", template["attributes"].get(f"index_{index}"))
        if given is not None:
            variable = template["attributes"][f"variable_{index}"]
            axes.append(([float(value) for value in given[0].split(",")], point[variable]))
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        flat = [value for row in rows for value in row]
        return interpolate(axes[0][0], flat, axes[0][1])
    return interpolate(axes[0][0], [interpolate(axes[1][0], row, axes[1][1]) for row in rows], axes[0][1])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = next((i for i in range(1, len(index)) if at <= index[i]), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def read_sdc(path):
    sdc = {"clocks": {}, "inputs": {}, "outputs": {}, "loads": {}, "late_derate": None}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
            waveform = re.search(r"-waveform \{(\S+) (\S+)\}", line)
            port = re.search(r"\[get_ports \{(\S+)\}\]", line).group(1)
            sdc["clocks"][name] = {"period": period, "rise": float(waveform.group(1)) if waveform else 0.0,
                                   "port": port, "uncertainty": 0.0, "early": 0.0, "late": 0.0}
        elif words[0] == "set_clock_uncertainty" and "-setup" in words:
            sdc["clocks"][words[-1]]["uncertainty"] = float(words[words.index("-setup") + 1])
        elif words[0] == "set_clock_latency" and "-source" in words:
            clock = re.search(r"\[get_clocks \{(\S+)\}\]", line).group(1)
            side = "early" if "-early" in words else "late"
            sdc["clocks"][clock][side] = float(words[-3])
        elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            if "-reference_pin" in words or "-clock_fall" in words or "-source_latency_included" not in words:
                raise SystemExit(f"check_views: port delay not in the form that make views writes: {line.strip()}")
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            port = re.search(r"\[get_ports \{(\S+)\}\]\s*$", line).group(1)
            kind = "inputs" if words[0] == "set_input_delay" else "outputs"
            sdc[kind].setdefault(port, []).append((clock, float(words[1])))
        elif words[0] == "set_timing_derate" and words[1:2] == ["-late"] and len(words) == 3:
            sdc["late_derate"] = float(words[2])
        elif words[0] == "set_load":
            sdc["loads"][re.search(r"\[get_ports \{(\S+)\}\]", line).group(1)] = float(words[-3])
    return sdc


def separation(launch, capture):
    # the shortest time from a launching rising edge to a later capturing one, over their common period
    span = math.lcm(int(round(launch["period"])), int(round(capture["period"])))
    best = None
    for step in range(span // int(round(launch["period"]))):
        start = launch["rise"] + step * launch["period"]
        cycles = math.floor((start - capture["rise"]) / capture["period"]) + 1
        gap = capture["rise"] + cycles * capture["period"] - start
        best = gap if best is None else min(best, gap)
    return best


def budget_checks(corner, library_path, sdc_path, lef, slew, report):
    library = parse_liberty(library_path)
    templates = {group["arguments"][0]: group for group in library["groups"][0]["groups"]
                 if group["kind"] == "lu_table_template"}
    cells = children(library["groups"][0], "cell")
    report.check(len(cells) == 1 and cells[0]["arguments"][0] == lef["name"],
                 f"{corner}: Liberty holds the one cell {lef['name']}")
    if len(cells) != 1:
        return
    pins = liberty_pins(cells[0])
    missing = sorted(set(pins) - set(lef["pins"]))
    report.check(pins and not missing, f"{corner}: {len(pins)} Liberty pins, all in the LEF"
                 + (f"; not in the LEF: {', '.join(missing[:5])}" if missing else ""))

    sdc = read_sdc(sdc_path)
    clock_of_port = {clock["port"]: name for name, clock in sdc["clocks"].items()}
    # The model's setup arcs hold the on-chip variation, and its delay arcs don't, so those get the
    # constraints' late derate.
    derate = sdc["late_derate"]
    report.check(derate is not None and derate >= 1.0, f"{corner}: late derate {derate} from the constraints")
    if derate is None:
        return
    worst = {}
    unmet = []
    checked = 0
    without_arc = []
    for kind, arc_types in (("inputs", ("setup_rising",)), ("outputs", ("rising_edge",))):
        for port, delays in sdc[kind].items():
            pin = pins.get(port)
            if pin is None:
                unmet.append(f"{port} (no Liberty pin)")
                continue
            load = sdc["loads"].get(port, 0.0) + float(pin["attributes"].get("capacitance", 0.0))
            arcs = [timing for timing in children(pin, "timing") if timing["attributes"].get("timing_type") in arc_types]
            if not arcs:
                without_arc.append(port)
            for timing in arcs:
                related = timing["attributes"]["related_pin"]
                arc_clock = sdc["clocks"][clock_of_port[related]]
                tables = [group for group in timing["groups"]
                          if group["kind"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                points = [{"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                           "input_net_transition": clock_slew, "total_output_net_capacitance": load}
                          for clock_slew in (0.0, slew) for data_slew in (0.0, slew)]
                value = max(table_value(table, templates, point) for table in tables for point in points)
                if kind == "outputs":
                    value *= derate
                for clock_name, delay in delays:
                    clock = sdc["clocks"][clock_name]
                    if kind == "inputs":
                        slack = separation(clock, arc_clock) + arc_clock["early"] - arc_clock["uncertainty"] - delay - value
                    else:
                        slack = separation(arc_clock, clock) - clock["uncertainty"] - delay - value - arc_clock["late"]
                    checked += 1
                    if kind not in worst or slack < worst[kind][0]:
                        worst[kind] = (slack, port)
                    if slack < 0:
                        unmet.append(f"{port} ({slack:.1f} ps)")
    figures = ", ".join(f"{kind} worst {slack:.1f} ps at {port}" for kind, (slack, port) in sorted(worst.items()))
    if without_arc:
        figures += f"; {len(without_arc)} ports with a budget and no arc, such as {', '.join(sorted(without_arc)[:3])}"
    report.check(checked > 0 and not unmet, f"{corner}: {checked} port budgets met by the Liberty arcs ({figures})"
                 + (f"; unmet: {len(unmet)}, such as {', '.join(unmet[:3])}" if unmet else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lib", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--sdc", action="append", default=[], help="CORNER=PATH, the functional constraints")
    parser.add_argument("--shift-sdc", action="append", default=[], help="CORNER=PATH, a shift mode constraint file")
    parser.add_argument("--cell-lib", action="append", default=[], help="CORNER=PATH, the kit's and the SRAMs' Liberty")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--netlist", help="the netlist of the hand-off views")
    parser.add_argument("--slew", type=float, default=80.0, help="largest clock and data slew at the ports, in ps")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    libraries = dict(entry.split("=", 1) for entry in args.lib)
    constraints = dict(entry.split("=", 1) for entry in args.sdc)
    shift_constraints = {}
    for entry in args.shift_sdc:
        corner, path = entry.split("=", 1)
        shift_constraints.setdefault(corner, []).append(path)
    cell_libraries = {}
    for entry in args.cell_lib:
        corner, path = entry.split("=", 1)
        cell_libraries.setdefault(corner, []).append(path)
    spefs = dict(entry.split("=", 1) for entry in args.spef)

    report = Report()
    shift_files = [path for paths in shift_constraints.values() for path in paths]
    shift_inputs = [args.netlist or "the netlist", *spefs.values(), *[path for paths in cell_libraries.values() for path in paths]]
    for path in [args.lef, args.tech_lef, *libraries.values(), *constraints.values(), *shift_files, *shift_inputs]:
        if not os.path.isfile(path):
            report.check(False, f"{path} is missing")
    if report.failed:
        print(f"views check failed: {report.failed} checks")
        return 1
    report.check(bool(libraries) and set(libraries) == set(constraints),
                 f"Liberty and constraints for the corners {sorted(libraries)}")
    report.check(set(shift_constraints) == set(libraries),
                 f"shift constraints for the corners {sorted(shift_constraints)}")

    lef = read_lef(args.lef)
    outline = outline_checks(lef, report)
    if outline is not None:
        pin_checks(lef, outline, report)
    tech_copy = overlap_tech(args.tech_lef, args.work)
    report.check(tech_copy is not None, f"a copy of {args.tech_lef} declares the OVERLAP layer")
    if tech_copy is not None:
        klayout_checks(args.lef, tech_copy, lef, outline, report)
        openroad_checks(os.path.abspath(args.lef), tech_copy, [os.path.abspath(path) for path in libraries.values()],
                        args.work, lef, report)
    for corner in sorted(libraries):
        if corner in constraints:
            budget_checks(corner, libraries[corner], constraints[corner], lef, args.slew, report)
    shift_checks(args.netlist, cell_libraries, spefs, shift_constraints, report)

    if report.failed:
        print(f"views check failed: {report.failed} checks")
        return 1
    print("views check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
