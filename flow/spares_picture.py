#!/usr/bin/env python3
"""Mark the spare groups of a placed DEF on a picture of the whole die.

The picture must show the die from its origin at the given resolution, as
flow/picture.tcl draws it with PICTURE_DIE set. Each group is
drawn as a red ring at the centre of its cells with its number, inside a
cyan circle of the reach.
"""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_g(\d+)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_groups(def_path, sizes):
    units = None
    die = None
    cells = defaultdict(list)
    with open(def_path) as layout:
        for line in layout:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA (.*);", line)
            if found:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
                die = (max(x for x, _ in points), max(y for _, y in points))
            found = COMPONENT.match(line)
            if found and SPARE.match(found.group(1)):
                if found.group(2) not in sizes:
                    sys.exit(f"spares picture: no LEF size for {found.group(2)}")
                width, height = sizes[found.group(2)]
                cells[int(SPARE.match(found.group(1)).group(1))].append(
                    (int(found.group(3)) / units + width / 2, int(found.group(4)) / units + height / 2))
            if line.startswith("NETS"):
                break
    if units is None or die is None:
        sys.exit(f"spares picture: {def_path} has no units or die area")
    if not cells:
        sys.exit(f"spares picture: {def_path} holds no spare cells")
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in cells.items()}
    return centres, (die[0] / units, die[1] / units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--picture", required=True, help="picture of the die, from its origin")
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel of the picture")
    parser.add_argument("--config", required=True, help="the layout's settings, which give SPARE_REACH")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        reach_um = float(re.search(r"^export SPARE_REACH\s*=\s*([\d.]+)", open(args.config).read(), re.M).group(1))
    except (OSError, AttributeError) as error:
        sys.exit(f"spares picture: no SPARE_REACH in {args.config}: {error}")
    centres, (die_width, die_height) = read_groups(args.def_path, read_sizes(args.lef))
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True)
    if size.returncode != 0:
        sys.exit(f"spares picture: cannot read {args.picture}: {size.stderr.strip()}")
    width, height = map(int, size.stdout.split())
    if abs(width - die_width / args.resolution) > 2 or abs(height - die_height / args.resolution) > 2:
        sys.exit(f"spares picture: {args.picture} is {width} by {height} pixels, not the die at {args.resolution} um")

    def pixel(x, y):
        return x / args.resolution, height - y / args.resolution

    reach = reach_um / args.resolution
    drawing = ["-fill", "none", "-stroke", "rgba(0,255,255,0.55)", "-strokewidth", "1"]
    for x, y in centres.values():
        px, py = pixel(x, y)
        drawing += ["-draw", f"circle {px:.1f},{py:.1f} {px + reach:.1f},{py:.1f}"]
    drawing += ["-stroke", "red", "-strokewidth", "3"]
    for x, y in centres.values():
        px, py = pixel(x, y)
        drawing += ["-draw", f"circle {px:.1f},{py:.1f} {px + 9:.1f},{py:.1f}"]
    drawing += ["-stroke", "none", "-fill", "white", "-font", "DejaVu-Sans", "-pointsize", "13"]
    for group, (x, y) in sorted(centres.items()):
        px, py = pixel(x, y)
        # labels at the east edge go west of their ring
        label_x = px + 11 if px + 45 < width else px - 40
        drawing += ["-draw", f"text {label_x:.0f},{py - 6:.0f} 'g{group:02d}'"]
    title = (f"{len(centres)} spare groups of the placed layout, each a red ring at the centre of its cells, "
             f"with its reach of {reach_um:g} um in cyan")
    command = ["convert", args.picture, *drawing, "-background", "white", "-fill", "black", "-font", "DejaVu-Sans",
               "-pointsize", "14", "label:" + title, "+swap", "-append", "-colors", "64", "PNG8:" + args.out]
    subprocess.run(command, check=True)
    print(f"spares picture: {args.out}, {len(centres)} groups")


if __name__ == "__main__":
    sys.exit(main())
