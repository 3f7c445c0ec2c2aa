#!/usr/bin/env python3
# Global route congestion map
"""Draw the overflowing gcells of a global route congestion report as a PNG over the die."""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import colour, die_size, write_png  # noqa: E402

BOX = re.compile(r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)")
COMMENT = re.compile(r"capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)")


def read_report(path):
    """Each entry's box and overflow, in tracks."""
    entries = []
    overflow = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if line.startswith("comment:"):
                match = COMMENT.search(line)
                if not match:
                    sys.exit(f"congestion_map: {path} line {number} cannot be read: {line}")
                overflow = int(match.group(2)) - int(match.group(1))
            elif line.startswith("bbox"):
                match = BOX.search(line)
                if not match or overflow is None:
                    sys.exit(f"congestion_map: {path} line {number} cannot be read: {line}")
                entries.append([float(value) for value in match.groups()] + [overflow])
                overflow = None
    return numpy.array(entries).reshape(-1, 5)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose die the map covers")
    parser.add_argument("--scale", type=float, default=10.0, help="overflow in tracks at the top of the colour scale")
    parser.add_argument("--pixel-um", type=float, default=0.5, help="width of a pixel")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    print(f"congestion_map: reading {args.report}")
    entries = read_report(args.report)
    width, height = die_size(args.def_file)
    columns = int(numpy.ceil(width / args.pixel_um))
    rows = int(numpy.ceil(height / args.pixel_um))
    overflow = numpy.zeros((rows, columns))

    # Mark each gcell with its overflow, north up
    for x0, y0, x1, y1, tracks in entries:
        first_column = int(x0 / args.pixel_um)
        last_column = max(first_column + 1, int(numpy.ceil(x1 / args.pixel_um)))
        top = rows - int(numpy.ceil(y1 / args.pixel_um))
        bottom = max(top + 1, rows - int(y0 / args.pixel_um))
        region = overflow[max(top, 0):bottom, first_column:last_column]
        numpy.maximum(region, tracks, out=region)

    pixels = colour(overflow / args.scale)
    pixels[overflow <= 0] = 235

    # Frame the die and add the colour scale at the east edge
    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = 0
    scale = colour(numpy.linspace(1.0, 0.0, rows)[:, None].repeat(6, axis=1))
    gap = numpy.full((rows, 4, 3), 255, dtype=numpy.uint8)
    write_png(args.out, numpy.concatenate([pixels, gap, scale], axis=1))

    total = int(entries[:, 4].sum()) if len(entries) else 0
    print(f"congestion_map: {len(entries)} overflowing gcells, {total} tracks over capacity")
    print(f"congestion_map: wrote {args.out}, scale 0 to {args.scale:g} tracks at the east edge")


if __name__ == "__main__":
    main()
