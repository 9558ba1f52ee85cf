#!/usr/bin/env python3
"""Draw the global route's congestion map (a heat map dumped as CSV) over the die, with the macros outlined."""

import argparse
import re
import struct
import sys
import zlib


def read_heatmap(path):
    cells = []
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("x0,y0,x1,y1"):
            sys.exit(f"FAIL congestion map: {path} is not a heat map dump")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            if len(fields) != 5:
                sys.exit(f"FAIL congestion map: line {number} of {path} does not parse: {line.strip()}")
            cells.append(tuple(float(field) for field in fields))
    if not cells:
        sys.exit(f"FAIL congestion map: {path} holds no cells")
    return cells


def read_layout(path, macro_masters):
    die = None
    macros = []
    units = 1000
    sizes = {}
    for lef in macro_masters:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if match:
                die = tuple(float(value) / units for value in match.groups())
            match = re.match(r"\s*- (\S+) (RM_\S+) \+ \S+ \( (\S+) (\S+) \) (\S+)", line)
            if match:
                width, height = sizes[match.group(2)]
                x, y = float(match.group(3)) / units, float(match.group(4)) / units
                if match.group(5) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"FAIL congestion map: no die area in {path}")
    return die, macros


# black through blue, green and yellow to red at full use, white above
def colour(percent):
    stops = [(0, (0, 0, 0)), (25, (20, 40, 160)), (50, (20, 160, 60)), (75, (230, 210, 30)), (100, (230, 30, 20))]
    if percent > 100:
        return (255, 255, 255)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--heatmap", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--keepout", type=float, default=350.0, help="side of the keep-out at the core's northeast corner, um")
    parser.add_argument("--core-margin", type=float, help="pad ring, core ring and spacing on each side of the core, um")
    parser.add_argument("--size", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_heatmap(args.heatmap)
    die, macros = read_layout(args.def_path, args.lef)
    scale = args.size / (die[2] - die[0])
    size = args.size
    pixels = [[(0, 0, 0)] * size for _ in range(size)]

    def to_pixels(x, y):
        return int((x - die[0]) * scale), size - 1 - int((y - die[1]) * scale)

    for x0, y0, x1, y1, value in cells:
        left, top = to_pixels(x0, y1)
        right, bottom = to_pixels(x1, y0)
        shade = colour(value)
        for row in range(max(0, top), min(size, bottom + 1)):
            for column in range(max(0, left), min(size, right + 1)):
                pixels[row][column] = shade

    def outline(box, shade):
        left, top = to_pixels(box[0], box[3])
        right, bottom = to_pixels(box[2], box[1])
        for column in range(max(0, left), min(size, right + 1)):
            for row in (top, bottom):
                if 0 <= row < size:
                    pixels[row][column] = shade
        for row in range(max(0, top), min(size, bottom + 1)):
            for column in (left, right):
                if 0 <= column < size:
                    pixels[row][column] = shade

    # Macros block Metal1 to Metal4 and read as full; they are drawn grey.
    def fill(box, shade):
        left, top = to_pixels(box[0], box[3])
        right, bottom = to_pixels(box[2], box[1])
        for row in range(max(0, top + 1), min(size, bottom)):
            for column in range(max(0, left + 1), min(size, right)):
                pixels[row][column] = shade

    for box in macros:
        fill(box, (70, 70, 70))
        outline(box, (200, 200, 200))
    if args.core_margin:
        margin = args.core_margin
        core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        outline(core, (120, 120, 120))
        outline((core[2] - args.keepout, core[3] - args.keepout, core[2], core[3]), (255, 0, 255))
    write_png(args.out, pixels, size, size)
    hottest = max(value for *_, value in cells)
    over = sum(1 for *_, value in cells if value > 100)
    print(f"congestion map: {len(cells)} gcells, highest {hottest:.1f}%, {over} over 100%, {len(macros)} macros -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
