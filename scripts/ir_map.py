#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

# 3x5 glyphs for the scale labels, a row a string.
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "000", "111", "111", "101"], "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"], "S": ["111", "100", "111", "001", "111"],
}

# Blue through green and yellow to red.
RAMP = numpy.array([[48, 18, 59], [50, 110, 230], [30, 200, 200], [120, 230, 60],
                    [250, 200, 40], [240, 90, 20], [150, 10, 10]], dtype=float)


def colour(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[high] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def text(image, x, y, string, scale=3, ink=(255, 255, 255)):
    for glyph in string:
        rows = GLYPHS[glyph]
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = ink
        x += 4 * scale


def outline(image, x0, y0, x1, y1, ink, width=1):
    image[y0:y0 + width, x0:x1] = ink
    image[y1 - width:y1, x0:x1] = ink
    image[y0:y1, x0:x0 + width] = ink
    image[y0:y1, x1 - width:x1] = ink


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--summary", required=True, help="ir.txt of ir_map.tcl, which names the supply")
    parser.add_argument("--boxes", required=True, help="die, macros and sources from ir_map.tcl")
    parser.add_argument("--image", required=True)
    parser.add_argument("--bin", type=float, default=6.0, help="map cell in um")
    parser.add_argument("voltages")
    args = parser.parse_args()

    with open(args.summary) as source:
        found = re.search(r"supply ([0-9.]+) V", source.readline())
    if not found:
        sys.exit(f"ir-map: {args.summary} names no supply voltage")
    supply = float(found.group(1))
    nominal = supply if args.net == "VDD" else 0.0
    points = []
    with open(args.voltages) as source:
        reader = csv.DictReader(source)
        for row in reader:
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]), row["Instance"]))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir-map: unread line in {args.voltages}: {row}")
    if not points:
        sys.exit(f"ir-map: no voltages in {args.voltages}")

    die = None
    macros = []
    sources = []
    with open(args.boxes) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([float(value) for value in fields[1:5]])
            elif fields[0] == "source" and fields[1] == args.net:
                sources.append([float(value) for value in fields[2:5]])
            elif fields[0] != "source":
                sys.exit(f"ir-map: unread line in {args.boxes}: {line.strip()}")
    if die is None or not sources:
        sys.exit(f"ir-map: {args.boxes} has no die or no {args.net} source")

    # Each map cell shows the worst drop of the pins in it.
    columns = int(numpy.ceil((die[2] - die[0]) / args.bin))
    rows = int(numpy.ceil((die[3] - die[1]) / args.bin))
    drop = numpy.full((rows, columns), numpy.nan)
    worst = max(points, key=lambda point: abs(point[2] - nominal))
    for x, y, volts, _ in points:
        column = min(columns - 1, int((x - die[0]) / args.bin))
        row = rows - 1 - min(rows - 1, int((y - die[1]) / args.bin))
        value = abs(volts - nominal)
        if numpy.isnan(drop[row, column]) or value > drop[row, column]:
            drop[row, column] = value
    highest = abs(worst[2] - nominal)
    mean = sum(abs(point[2] - nominal) for point in points) / len(points)

    # MAP
    scale = 3
    image = numpy.zeros((rows * scale, columns * scale + 150, 3), dtype=numpy.uint8)
    shaded = colour(numpy.nan_to_num(drop, nan=0.0) / highest)
    shaded[numpy.isnan(drop)] = (40, 40, 40)
    image[:, :columns * scale] = numpy.repeat(numpy.repeat(shaded, scale, axis=0), scale, axis=1)

    def pixel(x, y):
        return int((x - die[0]) / args.bin * scale), int((rows - (y - die[1]) / args.bin) * scale)

    for x0, y0, x1, y1 in macros:
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        image[top:bottom, left:right] = (90, 90, 90)
        outline(image, left, top, right, bottom, (255, 255, 255))
    for x, y, size in sources:
        left, top = pixel(x - size / 2, y + size / 2)
        right, bottom = pixel(x + size / 2, y - size / 2)
        image[max(0, top - 2):bottom + 2, max(0, left - 2):right + 2] = (255, 255, 255)
        image[top:bottom, left:right] = (0, 0, 0)
    centre_x, centre_y = pixel(worst[0], worst[1])
    for offset in range(-12, 13):
        for thickness in (-1, 0, 1):
            for x, y in ((centre_x + offset, centre_y + thickness), (centre_x + thickness, centre_y + offset)):
                if 0 <= y < image.shape[0] and 0 <= x < columns * scale:
                    image[y, x] = (255, 0, 255)

    # SCALE
    bar_left = columns * scale + 30
    bar_top = 60
    bar_bottom = image.shape[0] - 60
    ramp = colour(numpy.linspace(1.0, 0.0, bar_bottom - bar_top))
    image[bar_top:bar_bottom, bar_left:bar_left + 30] = ramp[:, None, :]
    text(image, bar_left, 20, args.net)
    text(image, bar_left - 10, bar_top - 25 + 0, f"{highest * 1000:.1f}")
    text(image, bar_left + 5, bar_bottom + 10, "0")
    text(image, bar_left + 5, bar_bottom + 30, "mV")

    write_png(args.image, image)
    share = 100.0 * highest / supply
    print(f"{args.net}: worst drop {highest * 1000:.1f} mV ({share:.2f}% of {supply:g} V) at "
          f"{worst[0]:.1f} {worst[1]:.1f} um ({worst[3]}), mean {mean * 1000:.1f} mV over {len(points)} pins, map {args.image}")


if __name__ == "__main__":
    main()
