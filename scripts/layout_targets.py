#!/usr/bin/env python3
"""Layout targets that sign-off gives no figure for, held on the final layout.

  cells added    cells of the final database (physical and spare cells aside, from
                 flow/cell_kinds.tcl) less the instances of the synthesized netlist
  cell area      sign-off's cell_area_um2 less the spare cells' area (the spare report)
  overflow       gcell edges over capacity in the congestion report of the global route
                 that detailed routing follows, which its log must say it wrote
  drop per rail  sign-off's drop items, one for each rail, against a bound for each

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


def congestion_edges(log_path, report_path):
    """Edges over capacity after the last incremental route that writes report_path.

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
    written = False
    stale = False
    ended = False
    for line in lines[start + 1:]:
        found = re.match(r"^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity", line)
        if found:
            counted = int(found.group(1))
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
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--grt-log", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--max-added", type=int, required=True)
    parser.add_argument("--max-area", type=float, required=True)
    parser.add_argument("--max-drop", action="append", required=True, metavar="RAIL=PCT")
    args = parser.parse_args()

    failed = False
    try:
        synthesized = synthesized_instances(args.synth)
        total = kinds_total(args.kinds)
        area_spares, spare_cells = spare_area(args.spares)
        cell_area, drops = signoff_figures(args.signoff)
        edges = congestion_edges(args.grt_log, args.congestion)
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
    for bound in args.max_drop:
        rail, limit = bound.split("=")
        if rail not in drops:
            verdict(False, f"drop on {rail}: sign-off's report has no item for it")
            continue
        verdict(drops[rail] <= float(limit), f"drop on {rail} {drops[rail]}%, at most {float(limit)}%")
    print("LAYOUT TARGETS FAIL" if failed else "LAYOUT TARGETS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
