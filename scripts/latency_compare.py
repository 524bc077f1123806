#!/usr/bin/env python3
"""Compare the release latency that the workload run prints on the RTL and on a netlist."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE release_latency_cycles (\S+)\s*$")
LATENCY_MAX = 20


def read_latency(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    figures = [match.group(1) for match in map(FIGURE.match, lines) if match]
    if len(figures) != 1:
        return None, f"{path} prints the latency {len(figures)} times, not once"
    if not re.fullmatch(r"\d+", figures[0]):
        return None, f"{path} prints an unreadable latency: {figures[0]}"
    if "BENCH FAIL" in lines or "BENCH PASS" not in lines:
        return None, f"{path} is not a passing run"
    return int(figures[0]), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="log of the workload run on the RTL")
    parser.add_argument("--netlist", required=True, help="log of the workload run on the netlist")
    args = parser.parse_args()
    failures = []
    latency = {}
    for name, path in (("RTL", args.rtl), ("netlist", args.netlist)):
        latency[name], problem = read_latency(path)
        if problem:
            failures.append(problem)
        else:
            print(f"release latency on the {name}: {latency[name]} cycles")
    if not failures:
        if latency["RTL"] != latency["netlist"]:
            failures.append(f"the netlist's latency {latency['netlist']} differs from the RTL's {latency['RTL']}")
        if latency["RTL"] > LATENCY_MAX:
            failures.append(f"latency {latency['RTL']} is over {LATENCY_MAX} cycles")
    for failure in failures:
        print(f"latency check failed: {failure}")
    if failures:
        return 1
    print("latency check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
