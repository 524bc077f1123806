#!/usr/bin/env python3
"""Judge the utilization at placement and the SLVT share of the final layout."""

import argparse
import os
import re
import subprocess
import sys

FLOORPLAN_CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_floorplan.py")
UTILIZATION = re.compile(r"^(ok|FAIL)\s+utilization over the (?:L-shaped )?core ([\d.]+) % \(target ([\d.]+) %\)$")
SLVT = re.compile(r"^(ok|FAIL)\s+SLVT share ([\d.]+) % of (\d+) cells$")
TIME_LIMIT_S = 600


def measure(def_file, pattern, configs, lefs):
    if not os.path.isfile(def_file):
        return None, f"no DEF at {def_file}"
    command = [sys.executable, FLOORPLAN_CHECK, "--def", def_file]
    for config in configs:
        command += ["--config", config]
    for lef in lefs:
        command += ["--lef", lef]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return None, f"the floorplan check on {def_file} ran out of time"
    except OSError as error:
        return None, f"the floorplan check could not start: {error}"
    lines = [match for match in map(pattern.match, result.stdout.splitlines()) if match]
    if len(lines) != 1:
        tail = " | ".join(result.stdout.splitlines()[-2:] + result.stderr.splitlines()[-2:])
        return None, (f"the floorplan check on {def_file} gave {len(lines)} such lines "
                      f"(exit {result.returncode}): {tail}")
    return lines[0], None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--final", required=True, help="DEF after routing")
    parser.add_argument("--config", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    failures = []

    utilization, problem = measure(args.placed, UTILIZATION, args.config, args.lef)
    if problem:
        failures.append(problem)
    else:
        print(f"utilization over the core at placement: {utilization.group(2)} % "
              f"(target {utilization.group(3)} %)")
        if utilization.group(1) != "ok":
            failures.append("utilization is off its target")

    # the Vt swap after the clock tree spends the SLVT share, so only the final layout counts
    slvt, problem = measure(args.final, SLVT, args.config, args.lef)
    if problem:
        failures.append(problem)
    else:
        print(f"SLVT share of the final layout: {slvt.group(2)} % of {slvt.group(3)} cells")
        if slvt.group(1) != "ok":
            failures.append("the SLVT share is over its limit")

    for failure in failures:
        print(f"layout share check failed: {failure}")
    if failures:
        return 1
    print("layout share check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
