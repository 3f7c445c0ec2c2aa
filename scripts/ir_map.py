#!/usr/bin/env python3
# Static IR drop map
"""Draw the drop of one supply net as a PNG heat map from a sign-off voltage table, with its colour scale
in mV and % of the supply and the worst point marked."""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

# Glyphs of 5 x 7 pixels, a string of five columns each, bit 0 at the top
GLYPHS = {
    "0": (0x3E, 0x51, 0x49, 0x45, 0x3E), "1": (0x00, 0x42, 0x7F, 0x40, 0x00), "2": (0x42, 0x61, 0x51, 0x49, 0x46),
    "3": (0x21, 0x41, 0x45, 0x4B, 0x31), "4": (0x18, 0x14, 0x12, 0x7F, 0x10), "5": (0x27, 0x45, 0x45, 0x45, 0x39),
    "6": (0x3C, 0x4A, 0x49, 0x49, 0x30), "7": (0x01, 0x71, 0x09, 0x05, 0x03), "8": (0x36, 0x49, 0x49, 0x49, 0x36),
    "9": (0x06, 0x49, 0x49, 0x29, 0x1E), ".": (0x00, 0x60, 0x60, 0x00, 0x00), "%": (0x23, 0x13, 0x08, 0x64, 0x62),
    " ": (0x00, 0x00, 0x00, 0x00, 0x00), "m": (0x7C, 0x04, 0x18, 0x04, 0x78), "V": (0x1F, 0x20, 0x40, 0x20, 0x1F),
    "D": (0x7F, 0x41, 0x41, 0x22, 0x1C), "S": (0x46, 0x49, 0x49, 0x49, 0x31), "w": (0x3C, 0x40, 0x30, 0x40, 0x3C),
    "o": (0x38, 0x44, 0x44, 0x44, 0x38), "r": (0x7C, 0x08, 0x04, 0x04, 0x08), "s": (0x48, 0x54, 0x54, 0x54, 0x20),
    "t": (0x04, 0x3F, 0x44, 0x40, 0x20), "a": (0x20, 0x54, 0x54, 0x54, 0x78), "u": (0x3C, 0x40, 0x40, 0x20, 0x7C),
    "(": (0x00, 0x1C, 0x22, 0x41, 0x00), ")": (0x00, 0x41, 0x22, 0x1C, 0x00), ",": (0x00, 0x50, 0x30, 0x00, 0x00),
    "-": (0x08, 0x08, 0x08, 0x08, 0x08), "_": (0x40, 0x40, 0x40, 0x40, 0x40), "f": (0x08, 0x7E, 0x09, 0x01, 0x02),
    "h": (0x7F, 0x08, 0x04, 0x04, 0x78), "c": (0x38, 0x44, 0x44, 0x44, 0x20), "l": (0x00, 0x41, 0x7F, 0x40, 0x00),
    "n": (0x7C, 0x08, 0x04, 0x04, 0x78), "e": (0x38, 0x54, 0x54, 0x54, 0x18), "p": (0x7C, 0x14, 0x14, 0x14, 0x08),
    "i": (0x00, 0x44, 0x7D, 0x40, 0x00), "g": (0x0C, 0x52, 0x52, 0x52, 0x3E), "b": (0x7F, 0x48, 0x44, 0x44, 0x38),
    "d": (0x38, 0x44, 0x44, 0x48, 0x7F), "v": (0x1C, 0x20, 0x40, 0x20, 0x1C), "y": (0x0C, 0x50, 0x50, 0x50, 0x3C),
    "k": (0x7F, 0x10, 0x28, 0x44, 0x00), "A": (0x7E, 0x11, 0x11, 0x11, 0x7E), "E": (0x7F, 0x49, 0x49, 0x49, 0x41),
    "C": (0x3E, 0x41, 0x41, 0x41, 0x22), "O": (0x3E, 0x41, 0x41, 0x41, 0x3E), "I": (0x00, 0x41, 0x7F, 0x41, 0x00),
    "R": (0x7F, 0x09, 0x19, 0x29, 0x46), "B": (0x7F, 0x49, 0x49, 0x49, 0x36), "F": (0x7F, 0x09, 0x09, 0x09, 0x01),
    ":": (0x00, 0x36, 0x36, 0x00, 0x00), "=": (0x14, 0x14, 0x14, 0x14, 0x14),
}


def fail(message):
    sys.exit(f"ir_map: FAIL {message}")


def read_voltages(path):
    rows = []
    try:
        table = open(path, newline="")
    except OSError as error:
        fail(f"cannot open {path}: {error}")
    with table:
        reader = csv.DictReader(table)
        for row in reader:
            try:
                rows.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError) as error:
                fail(f"{path} line {reader.line_num} cannot be read: {error}")
    if not rows:
        fail(f"{path} holds no voltages")
    return numpy.array(rows)


def die_size(path):
    try:
        with open(path) as text:
            content = text.read(200000)
    except OSError as error:
        fail(f"cannot open {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    if not units or not die:
        fail(f"{path} has no DIEAREA or UNITS line")
    scale = float(units.group(1))
    return int(die.group(3)) / scale, int(die.group(4)) / scale


def colour(share):
    # Blue through green and yellow to red as the drop rises to the scale's top
    stops = numpy.array([[0, 0, 160], [0, 170, 80], [240, 220, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def draw_text(pixels, text, left, top, size):
    """Draw text in black, each glyph pixel a square of size pixels, and return the width drawn."""
    x = left
    for character in text:
        if character not in GLYPHS:
            raise ValueError(f"no glyph for {character!r}")
        for column, bits in enumerate(GLYPHS[character]):
            for row in range(7):
                if bits >> row & 1:
                    y0, x0 = top + row * size, x + column * size
                    pixels[y0:y0 + size, x0:x0 + size] = 0
        x += 6 * size
    return x - left


def text_width(text, size):
    return len(text) * 6 * size


def mark(pixels, centre_row, centre_column, radius, thickness):
    """Draw a black ring with a white one inside it, so the mark shows on every colour."""
    rows, columns = numpy.ogrid[:pixels.shape[0], :pixels.shape[1]]
    distance = numpy.sqrt((rows - centre_row) ** 2 + (columns - centre_column) ** 2)
    pixels[(distance >= radius - thickness) & (distance < radius)] = 255
    pixels[(distance >= radius) & (distance < radius + thickness)] = 0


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
    parser.add_argument("--title", default="", help="line drawn above the map")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()
    if args.scale_pct <= 0 or args.supply <= 0 or args.zoom < 1 or args.bin_um <= 0:
        fail("the supply, the scale, the zoom and the bin must be above 0")

    points = read_voltages(args.voltages)
    drop = points[:, 2] if args.ground else args.supply - points[:, 2]
    drop_pct = 100.0 * drop / args.supply
    if drop.min() < -1e-6 * args.supply:
        at = int(numpy.argmin(drop))
        fail(f"{args.voltages} has a point beyond its supply, {points[at, 2]} V at "
             f"({points[at, 0]:.1f}, {points[at, 1]:.1f}) um")

    # Bin the worst drop of each bin, north up
    width, height = die_size(args.def_file) if args.def_file else (points[:, 0].max(), points[:, 1].max())
    outside = (points[:, 0] < 0) | (points[:, 1] < 0) | (points[:, 0] > width) | (points[:, 1] > height)
    if outside.any():
        at = int(numpy.argmax(outside))
        fail(f"{outside.sum()} points lie outside the die of {width} x {height} um, the first at "
             f"({points[at, 0]:.1f}, {points[at, 1]:.1f}) um")
    columns = int(numpy.ceil(width / args.bin_um)) + 1
    rows = int(numpy.ceil(height / args.bin_um)) + 1
    worst = numpy.full((rows, columns), -1.0)
    column_index = (points[:, 0] / args.bin_um).astype(int)
    row_index = rows - 1 - (points[:, 1] / args.bin_um).astype(int)
    numpy.maximum.at(worst, (row_index, column_index), drop_pct)

    zoom = args.zoom
    area = colour(worst / args.scale_pct)
    area[worst < 0] = 255
    area = area.repeat(zoom, axis=0).repeat(zoom, axis=1)

    # Mark the worst point
    at = int(numpy.argmax(drop_pct))
    radius = max(6, 4 * zoom)
    mark(area, (row_index[at] + 0.5) * zoom, (column_index[at] + 0.5) * zoom, radius, max(1, zoom))

    # Add the colour scale at the east edge, 0 at the bottom, with a label at every quarter in % and mV
    size = max(1, zoom)
    margin = 8 * size
    bar_width = 6 * zoom
    labels = []
    for quarter in range(5):
        share = quarter / 4
        labels.append((share, f"{share * args.scale_pct:.2f}% {10 * share * args.scale_pct * args.supply:.2f} mV"))
    label_width = max(text_width(text, size) for _, text in labels)
    map_height = area.shape[0]
    panel = numpy.full((map_height, 2 * size + bar_width + 4 * size + label_width + margin, 3), 255, dtype=numpy.uint8)
    panel[:, 2 * size:2 * size + bar_width] = colour(numpy.linspace(1.0, 0.0, map_height))[:, None, :]
    body = numpy.concatenate([area, panel], axis=1)

    # Add the header with the worst point and the title, and room below for the last label
    header = []
    if args.title:
        header.append(args.title)
    header.append(f"worst {drop_pct[at]:.3f}% {1000 * drop[at]:.2f} mV at ({points[at, 0]:.1f}, "
                  f"{points[at, 1]:.1f}) um")
    line = 10 * size
    top = len(header) * line + margin
    image = numpy.full((top + map_height + 4 * size + margin, max(body.shape[1],
                       max(text_width(text, size) for text in header) + 2 * margin), 3), 255, dtype=numpy.uint8)
    image[top:top + map_height, :body.shape[1]] = body
    for number, text in enumerate(header):
        draw_text(image, text, margin // 2, margin // 2 + number * line, size)
    for share, text in labels:
        row = top + int(round((1 - share) * (map_height - 1)))
        left = area.shape[1] + 2 * size + bar_width
        image[row:row + size, left:left + 3 * size] = 0
        draw_text(image, text, left + 4 * size, min(row - 3 * size, image.shape[0] - 8 * size), size)
    write_png(args.out, image)

    print(f"points {len(points)}, worst drop {drop_pct[at]:.3f}% ({1000 * drop[at]:.2f} mV) "
          f"at ({points[at, 0]:.1f}, {points[at, 1]:.1f}) um, mean {drop_pct.mean():.3f}%")
    print(f"wrote {args.out}: {columns} x {rows} bins of {args.bin_um} um, scale 0 to {args.scale_pct}% "
          f"({10 * args.scale_pct * args.supply:.2f} mV) at the east edge, worst point ringed")


if __name__ == "__main__":
    main()
