#!/usr/bin/env python3
"""Picture of the global route's demand on the horizontal layers under the banks.

Each pixel is one gcell of the route guides, coloured by the number of nets
whose guides cover it on the named layers, from black (none) through yellow
to red at the given full count. Macro outlines from the DEF are drawn in grey.
"""

import argparse
import re
import subprocess
import sys
import tempfile

import numpy


def read_guides(path, layers):
    boxes = []
    net = None
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5:
                if fields[4] in layers:
                    boxes.append((net, *map(int, fields[:4])))
            elif fields[0] not in "()":
                sys.exit(f"congestion picture: unparsed guide line: {line.strip()}")
    if not boxes:
        sys.exit(f"congestion picture: no guides on {' '.join(layers)} in {path}")
    return boxes


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    units = 1000
    macros = []
    with open(def_path) as layout:
        for line in layout:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             line)
            if found and found.group(2) in sizes:
                width, height = sizes[found.group(2)]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(found.group(3)), int(found.group(4))
                macros.append((x, y, x + round(width * units), y + round(height * units)))
            if line.startswith("NETS"):
                break
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layers", nargs="+", default=["M2", "M4"])
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--full", type=int, default=24, help="net count drawn red")
    parser.add_argument("--scale", type=int, default=4, help="pixels per gcell")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    boxes = read_guides(args.guide, set(args.layers))
    gcell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in boxes)
    x_start, y_start = round(args.area[0] * 1000), round(args.area[1] * 1000)
    columns = round((args.area[2] - args.area[0]) * 1000 / gcell)
    rows = round((args.area[3] - args.area[1]) * 1000 / gcell)

    # nets per gcell, each net counted once in a gcell
    seen = set()
    count = numpy.zeros((rows, columns), dtype=int)
    for net, x0, y0, x1, y1 in boxes:
        for column in range(max(0, (x0 - x_start) // gcell), min(columns, (x1 - x_start + gcell - 1) // gcell)):
            for row in range(max(0, (y0 - y_start) // gcell), min(rows, (y1 - y_start + gcell - 1) // gcell)):
                if (net, row, column) not in seen:
                    seen.add((net, row, column))
                    count[row, column] += 1

    share = numpy.clip(count / args.full, 0.0, 1.0)
    image = numpy.zeros((rows, columns, 3))
    image[..., 0] = numpy.clip(2 * share, 0, 1)
    image[..., 1] = numpy.clip(2 * share, 0, 1) * numpy.clip(2 - 2 * share, 0, 1)
    image[count >= args.full] = (1.0, 0.0, 0.0)

    for x0, y0, x1, y1 in read_macros(args.def_path, args.lef):
        c0, c1 = (x0 - x_start) // gcell, (x1 - x_start) // gcell
        r0, r1 = (y0 - y_start) // gcell, (y1 - y_start) // gcell
        for column in (c0, c1):
            if 0 <= column < columns:
                image[max(0, r0):min(rows, r1 + 1), column] = 0.6
        for row in (r0, r1):
            if 0 <= row < rows:
                image[row, max(0, c0):min(columns, c1 + 1)] = 0.6

    pixels = (numpy.flipud(image) * 255).astype(numpy.uint8)
    pixels = pixels.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(b"P6 %d %d 255\n" % (pixels.shape[1], pixels.shape[0]))
        raw.write(pixels.tobytes())
        raw.flush()
        command = ["convert", raw.name]
        if args.title:
            command += ["-background", "white", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "14",
                        "label:" + args.title, "+swap", "-append"]
        command += ["-colors", "32", "PNG8:" + args.out]
        subprocess.run(command, check=True)
    print(f"congestion picture: {args.out}, {columns} x {rows} gcells of {gcell / 1000:.2f} um, "
          f"most nets in a gcell {count.max()}, gcells at {args.full} or more {int((count >= args.full).sum())}")


if __name__ == "__main__":
    main()
