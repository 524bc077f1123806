#!/usr/bin/env python3
"""Layout targets that sign-off gives no figure for, held on the final layout.

  cells added    cells of the final database (physical and spare cells aside, from
                 flow/cell_kinds.tcl) less the instances of the synthesized netlist
  cell area      sign-off's cell_area_um2 less the spare cells' area (the spare report)
  overflow       gcell edges over capacity in the congestion report of the global route
                 that detailed routing follows, which its log must say it wrote, and
                 optionally the router's count of tracks over against a reference
  reserve        optionally, the share of its tracks that global routing keeps back on
                 each layer, as the route's log gives it, exactly as bounded and with no
                 region of its own
  drop per rail  sign-off's drop items, one for each rail, against a bound for each; a
                 layout signed off under two configurations names each report, and
                 every bound names its report

Every input must be there and read in full: a missing file, a missing line or a line
that does not parse fails the check.
"""
import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def synthesized_instances(path):
    pattern = re.compile(r"^\s+[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*)\s*\($")
    count = 0
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
            elif pattern.match(line):
                count += 1
    if modules != 1 or count == 0:
        raise CheckError(f"{path}: {modules} modules and {count} instances, not one flat module")
    return count


def kinds_total(path):
    total = None
    with open(path) as report:
        for line in report:
            found = re.match(r"^cell kinds: cells, physical and spare cells aside\s+(\d+)\s*$", line)
            if found:
                total = int(found.group(1))
    if total is None:
        raise CheckError(f"{path}: no line of cells, physical and spare cells aside")
    return total


def spare_area(path):
    with open(path) as report:
        first = report.readline()
    found = re.match(r"^spares: (\d+) groups, (\d+) cells, ([0-9.]+) um2, ", first)
    if not found:
        raise CheckError(f"{path}: first line is not the spare summary: {first.strip()!r}")
    return float(found.group(3)), int(found.group(2))


def signoff_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "cell_area_um2" not in figures:
        raise CheckError(f"{path}: no cell_area_um2 figure")
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"^drop/(\w+)$", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"^([0-9.]+) %", item.get("text", ""))
        if not value:
            raise CheckError(f"{path}: drop item {item.get('name')} reads {item.get('text')!r}")
        drops[found.group(1)] = float(value.group(1))
    return figures["cell_area_um2"], drops


def labelled(entry, separator):
    """Splits LABEL<separator>REST, or gives no label where there is none."""
    label, found, rest = entry.partition(separator)
    if found and label and "/" not in label:
        return label, rest
    return None, entry


def routing_reserve(log_path):
    """Shares that global routing keeps back, by layer, as the route's log gives them.

    Every share must be set before the first global route. A region adjustment in the
    log, by its command or by its echo, is returned so that the check fails on it.
    """
    shares = {}
    regions = []
    late = []
    routed = False
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("global_route "):
                routed = True
            if "set_global_routing_region_adjustment" in line or line.startswith("global route: region"):
                regions.append(line.strip())
                continue
            if not line.startswith("global route: "):
                continue
            found = re.match(r"^global route: (\S+) keeps back ([0-9]*\.?[0-9]+) of its tracks$", line)
            if not found:
                raise CheckError(f"{log_path}: unread line {line!r}")
            shares.setdefault(found.group(1), []).append(float(found.group(2)))
            if routed:
                late.append(found.group(1))
    return shares, regions, late


def congestion_edges(log_path, report_path):
    """Edges and tracks over capacity after the last incremental route that writes report_path.

    The router names the edges over capacity in a GRT-9010 line and writes the report only
    when there are any; with none it says nothing, so the log must reach the next step. A
    route without markers after one with them writes the old markers and says so (GRT-1279).
    """
    name = "/" + report_path.rsplit("/", 1)[-1]
    with open(log_path) as log:
        lines = log.read().splitlines()
    start = None
    for index, line in enumerate(lines):
        found = re.match(r"^global_route -end_incremental .*-congestion_report_file (\S+)", line)
        if found and found.group(1).endswith(name):
            start = index
    if start is None:
        raise CheckError(f"{log_path}: no incremental global route writes {name[1:]}")
    counted = None
    tracks = None
    written = False
    stale = False
    ended = False
    for line in lines[start + 1:]:
        found = re.match(r"^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity(?: by (\d+) tracks)?", line)
        if found:
            counted = int(found.group(1))
            tracks = int(found.group(2)) if found.group(2) else None
            continue
        # a route that stores no markers writes the earlier route's into its report
        if re.match(r"^\[WARNING GRT-1279\] This global route stored no congestion markers\.", line):
            stale = True
            continue
        found = re.match(r"^wrote (\S+) sha256=", line)
        if found and found.group(1).endswith(name):
            written = True
            continue
        if re.match(r"^(Repair antennas|Estimate parasitics|estimate_parasitics|global_route |write_guides)", line):
            ended = True
            break
    if not ended:
        raise CheckError(f"{log_path}: the log ends before the step after the last global route")
    edges = 0
    if stale and counted is not None:
        raise CheckError(f"{log_path}: the last global route counts {counted} edges over capacity and stored no markers")
    if written and not stale:
        with open(report_path) as report:
            for line in report:
                if line.startswith("violation type:"):
                    edges += 1
                elif line.strip() and not re.match(r"^\t(srcs:|comment: capacity:\d+ usage:\d+ congestion:\d+|bbox = )", line):
                    raise CheckError(f"{report_path}: unread line {line.rstrip()!r}")
    if (counted or 0) != edges:
        raise CheckError(f"{log_path}: the router counts {counted or 0} edges over capacity, its report {edges}")
    if counted is not None and tracks is None:
        raise CheckError(f"{log_path}: the router's count of {counted} edges gives no tracks")
    return edges, tracks or 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--signoff", action="append", required=True, metavar="[LABEL=]REPORT")
    parser.add_argument("--grt-log", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--max-added", type=int, required=True)
    parser.add_argument("--max-area", type=float, required=True)
    parser.add_argument("--max-drop", action="append", required=True, metavar="[LABEL:]RAIL=PCT")
    parser.add_argument("--reserve", action="append", default=[], metavar="LAYER=SHARE")
    parser.add_argument("--overflow-reference", type=int, metavar="TRACKS")
    args = parser.parse_args()

    failed = False
    try:
        synthesized = synthesized_instances(args.synth)
        total = kinds_total(args.kinds)
        area_spares, spare_cells = spare_area(args.spares)
        reports = [labelled(entry, "=") for entry in args.signoff]
        labels = [label for label, _ in reports]
        if len(reports) > 1 and (None in labels or len(set(labels)) != len(labels)):
            raise CheckError("several sign-off reports need a label each")
        drops = {}
        areas = {}
        for label, path in reports:
            areas[label], drops[label] = signoff_figures(path)
        if len(set(areas.values())) != 1:
            raise CheckError(f"the sign-off reports give different cell areas: {areas}")
        cell_area = next(iter(areas.values()))
        bounds = []
        for entry in args.max_drop:
            label, bound = labelled(entry, ":")
            if label not in drops:
                raise CheckError(f"the drop bound {entry} names no sign-off report")
            rail, limit = bound.split("=")
            bounds.append((label, rail, float(limit)))
        reserve = {}
        for entry in args.reserve:
            layer, share = entry.split("=")
            reserve[layer] = float(share)
        if reserve:
            shares, regions, late = routing_reserve(args.grt_log)
        edges, tracks = congestion_edges(args.grt_log, args.congestion)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL  layout targets cannot be read: {error}")
        print("LAYOUT TARGETS FAIL")
        return 1

    def verdict(ok, text):
        nonlocal failed
        failed = failed or not ok
        print(f"{'PASS' if ok else 'FAIL'}  {text}")

    added = total - synthesized
    verdict(added <= args.max_added,
            f"cells added {added:,} ({total:,} less {synthesized:,} synthesized; "
            f"{spare_cells:,} spare cells aside), at most {args.max_added:,}")
    area = cell_area - area_spares
    verdict(area <= args.max_area,
            f"cell area without the spares {area:,.1f} um2 ({cell_area:,.1f} less {area_spares:,.1f}), "
            f"at most {args.max_area:,.1f} um2")
    verdict(edges == 0, f"global route: {edges} gcell edges over capacity in {args.congestion}")
    if args.overflow_reference is not None:
        below = tracks < args.overflow_reference
        verdict(below, f"global route: {tracks} tracks over the adjusted capacity, "
                f"{'below' if below else 'not below'} the reference {args.overflow_reference}")
    if reserve:
        for layer, share in reserve.items():
            if layer not in shares:
                verdict(False, f"global route: the log gives no share that {layer} keeps back")
                continue
            kept = " then ".join(f"{value:g}" for value in shares[layer])
            verdict(all(value == share for value in shares[layer]),
                    f"global route: {layer} keeps back {kept} of its tracks, exactly {share:g} wanted")
        for layer in sorted(set(shares) - set(reserve)):
            verdict(False, f"global route: {layer} keeps back {shares[layer][-1]:g} of its tracks, and no bound names it")
        for layer in late:
            verdict(False, f"global route: {layer}'s share is set after the first global route")
        for line in regions:
            verdict(False, f"global route: region adjustment in the log: {line}")
        if not regions:
            verdict(True, "global route: no region adjustment in the log")
    for label, rail, limit in bounds:
        named = f" under {label}" if label else ""
        if rail not in drops[label]:
            verdict(False, f"drop on {rail}{named}: sign-off's report has no item for it")
            continue
        verdict(drops[label][rail] <= limit, f"drop on {rail} {drops[label][rail]}%{named}, at most {limit}%")
    print("LAYOUT TARGETS FAIL" if failed else "LAYOUT TARGETS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
