#!/usr/bin/env python3
"""Static IR drop map of one supply rail, drawn as a PNG from the sign-off's voltage CSV and rail log."""
import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--voltages", required=True, help="RAIL.voltage.csv of the sign-off's ir folder")
parser.add_argument("--log", required=True, help="RAIL.log of the sign-off's ir folder")
parser.add_argument("--out", required=True)
parser.add_argument("--pixel", type=float, default=8.0, help="um of the die in one map pixel, above the 7.56 um rail pitch")
parser.add_argument("--zoom", type=int, default=3, help="image pixels per map pixel")
args = parser.parse_args()

# Colour scale from no drop to the worst drop, and light grey where no cell pin lies (macros, pads, keep-out)
STOPS = numpy.array([(0, 0, 160), (0, 120, 255), (0, 200, 120), (255, 220, 0), (220, 0, 0)], dtype=float)
EMPTY = (225, 225, 225)

# Digits and units for the scale, 5 rows high
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["0", "0", "0", "0", "1"], " ": ["0", "0", "0", "0", "0"],
    "m": ["00000", "00000", "11110", "10101", "10101"], "V": ["101", "101", "101", "101", "010"],
}


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    points = numpy.arange(len(STOPS))
    return numpy.stack([numpy.interp(position, points, STOPS[:, channel]) for channel in range(3)], axis=-1)


def draw_text(image, text, left, top, size=3):
    for character in text:
        rows = GLYPHS[character]
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[top + row * size:top + (row + 1) * size, left + column * size:left + (column + 1) * size] = 0
        left += (len(rows[0]) + 1) * size


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", pathlib.Path(args.log).read_text(), re.M)
    if supply is None:
        print(f"handoff: no supply voltage in {args.log}")
        return 1
    with open(args.voltages, newline="") as file:
        reader = csv.reader(file)
        header = next(reader)
        columns = [header.index(name) for name in ("X location", "Y location", "Voltage")]
        points = numpy.array([[float(row[column]) for column in columns] for row in reader])
    if len(points) == 0:
        print(f"handoff: no voltages in {args.voltages}")
        return 1
    x, y, drop = points[:, 0], points[:, 1], numpy.abs(points[:, 2] - float(supply[1]))

    # Worst drop in each pixel, north up
    left, bottom = x.min(), y.min()
    columns = int((x.max() - left) / args.pixel) + 1
    rows = int((y.max() - bottom) / args.pixel) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    row_index = rows - 1 - ((y - bottom) / args.pixel).astype(int)
    column_index = ((x - left) / args.pixel).astype(int)
    numpy.fmax.at(worst, (row_index, column_index), drop)
    top_drop = drop.max()
    picture = colours(worst / top_drop)
    picture[numpy.isnan(worst)] = EMPTY
    picture = picture.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)

    # Scale beside the map, worst drop at the top
    height, width, _ = picture.shape
    image = numpy.full((height + 40, width + 180, 3), 255, dtype=numpy.uint8)
    image[20:20 + height, 20:20 + width] = picture.astype(numpy.uint8)
    bar = colours(numpy.linspace(1.0, 0.0, height))[:, None, :].repeat(30, axis=1)
    image[20:20 + height, width + 40:width + 70] = bar.astype(numpy.uint8)
    for fraction in (1.0, 0.5, 0.0):
        label = f"{top_drop * fraction * 1e3:.1f} mV"
        draw_text(image, label, width + 80, 20 + int((1.0 - fraction) * (height - 15)))
    write_png(pathlib.Path(args.out), image)
    print(f"{args.out}: {len(drop)} pins, worst drop {top_drop * 1e3:.2f} mV, {args.pixel} um a pixel")
    return 0


sys.exit(main())
