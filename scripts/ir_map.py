#!/usr/bin/env python3
# Static IR drop map
"""Draw the drop of one supply net as a PNG heat map from a sign-off voltage table."""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy


def read_voltages(path):
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        for row in reader:
            try:
                rows.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError) as error:
                sys.exit(f"ir_map: {path} line {reader.line_num} cannot be read: {error}")
    if not rows:
        sys.exit(f"ir_map: {path} holds no voltages")
    return numpy.array(rows)


def die_size(path):
    with open(path) as text:
        content = text.read(200000)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    if not units or not die:
        sys.exit(f"ir_map: {path} has no DIEAREA or UNITS line")
    scale = float(units.group(1))
    return int(die.group(3)) / scale, int(die.group(4)) / scale


def colour(share):
    # Blue through green and yellow to red as the drop rises to the scale's top
    stops = numpy.array([[0, 0, 160], [0, 170, 80], [240, 220, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the rise above 0")
    parser.add_argument("--scale-pct", type=float, default=3.0, help="drop at the top of the colour scale")
    parser.add_argument("--bin-um", type=float, default=1.0, help="width of a pixel")
    parser.add_argument("--zoom", type=int, default=1, help="pixels on each side of a bin")
    parser.add_argument("--def", dest="def_file", help="DEF whose die the map covers, else the points' extent")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    points = read_voltages(args.voltages)
    drop = points[:, 2] if args.ground else args.supply - points[:, 2]
    drop_pct = 100.0 * drop / args.supply

    # Bin the worst drop of each pixel, north up
    width, height = die_size(args.def_file) if args.def_file else (points[:, 0].max(), points[:, 1].max())
    columns = int(numpy.ceil(width / args.bin_um)) + 1
    rows = int(numpy.ceil(height / args.bin_um)) + 1
    worst = numpy.full((rows, columns), -1.0)
    column_index = (points[:, 0] / args.bin_um).astype(int)
    row_index = rows - 1 - (points[:, 1] / args.bin_um).astype(int)
    numpy.maximum.at(worst, (row_index, column_index), drop_pct)

    pixels = colour(worst / args.scale_pct)
    pixels[worst < 0] = 255

    # Add the colour scale at the east edge, 0 at the bottom
    scale = colour(numpy.linspace(1.0, 0.0, rows)[:, None].repeat(3, axis=1))
    gap = numpy.full((rows, 2, 3), 255, dtype=numpy.uint8)
    pixels = numpy.concatenate([pixels, gap, scale], axis=1)
    pixels = pixels.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)
    write_png(args.out, pixels)

    at = int(numpy.argmax(drop_pct))
    print(f"points {len(points)}, worst drop {drop_pct[at]:.3f}% ({1000 * drop[at]:.2f} mV) "
          f"at ({points[at, 0]:.1f}, {points[at, 1]:.1f}) um, mean {drop_pct.mean():.3f}%")
    print(f"wrote {args.out}: {columns} x {rows} bins of {args.bin_um} um, scale 0 to {args.scale_pct}% "
          f"at the east edge")


if __name__ == "__main__":
    main()
