#!/usr/bin/env python3
"""Compare the expected passes of two sets of case files.

Every pass of every run in OLD must expect the same grids in NEW, and NEW may
add passes after them. OLD and NEW are folders of case files, or rev:REVISION
for the committed tests/cases of a revision. Exit status 1 on any difference
or unreadable file.
"""

import os
import subprocess
import sys


def reader(source):
    if source.startswith("rev:"):
        revision = source[4:]

        def read(name):
            result = subprocess.run(["git", "show", f"{revision}:tests/cases/{name}"], capture_output=True,
                                    text=True)
            if result.returncode:
                raise OSError(result.stderr.strip())
            return result.stdout

        listing = subprocess.run(["git", "ls-tree", "--name-only", f"{revision}:tests/cases"], capture_output=True,
                                 text=True, check=True).stdout.split()
        return read, listing

    def read(name):
        with open(os.path.join(source, name)) as handle:
            return handle.read()

    return read, sorted(os.listdir(source))


def parse_expects(text, name):
    expects = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == "expect":
            if len(fields) != 4:
                raise ValueError(f"{name}: bad expect line: {line}")
            expects[int(fields[1], 16)] = (int(fields[2], 16), int(fields[3], 16))
    if not expects:
        raise ValueError(f"{name}: no expect lines")
    return expects


def parse_slots(text, name):
    slots = {}
    for line in text.splitlines():
        if not line or line.startswith("//"):
            continue
        address, word = line.split()
        if not address.startswith("@"):
            raise ValueError(f"{name}: bad grid line: {line}")
        index = int(address[1:], 16)
        slots.setdefault(index // 1024, {})[index % 1024] = int(word, 16)
    return slots


def passes(read, run):
    expects = parse_expects(read(run + ".cmd"), run + ".cmd")
    slots = parse_slots(read(run + ".grid"), run + ".grid")
    result = {}
    for index, (first, count) in expects.items():
        grids = set()
        for slot in range(first, first + count):
            grids.add(tuple(sorted(slots.get(slot, {}).items())))
        result[index] = grids
    return result


def main():
    if len(sys.argv) != 3:
        print("usage: compare_cases.py OLD NEW", file=sys.stderr)
        return 2
    read_old, old_files = reader(sys.argv[1])
    read_new, new_files = reader(sys.argv[2])
    runs = sorted(name[:-4] for name in old_files if name.endswith(".cmd"))
    if not runs:
        print(f"FAIL no case files in {sys.argv[1]}")
        return 1
    failed = False
    print(f"{'run':14} {'old passes':>10} {'equal':>6} {'new passes':>10}")
    for run in runs:
        if run + ".cmd" not in new_files:
            print(f"FAIL {run}: missing in {sys.argv[2]}")
            failed = True
            continue
        try:
            old = passes(read_old, run)
            new = passes(read_new, run)
        except (OSError, ValueError) as error:
            print(f"FAIL {run}: {error}")
            failed = True
            continue
        equal = sum(1 for index, grids in old.items() if new.get(index) == grids)
        print(f"{run:14} {len(old):10} {equal:6} {len(new):10}")
        for index in sorted(old):
            if new.get(index) != old[index]:
                print(f"FAIL {run}: pass {index} expects other grids")
                failed = True
                break
    print("FAIL grids differ" if failed else "every pass of the old cases expects the same grids")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
