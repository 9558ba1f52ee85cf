#!/usr/bin/env python3
"""Draw the global route's congestion map (a heat map dumped as CSV) over the die, with the macros outlined and a colour scale."""

import argparse
import os
import re
import struct
import sys
import zlib

# 5x7 glyphs of printable ASCII, space to tilde, seven rows of five bits each
FONT = (
    "00000000000000040404040000040A0A0A000000000A0A1F0A1F0A0A040F140E051E04181902040813030C12140815120D0C040800000000"
    "02040808080402080402020204080004150E1504000004041F040400000000000C04080000001F00000000000000000C0C00010204081000"
    "0E11131519110E040C040404040E0E11010204081F1F02040201110E02060A121F02021F101E0101110E0608101E11110E1F010204080808"
    "0E11110E11110E0E11110F01020C000C0C000C0C00000C0C000C04080204081008040200001F001F0000080402010204080E110102040004"
    "0E11010D15150E0E1111111F11111E11111E11111E0E11101010110E1C12111111121C1F10101E10101F1F10101E1010100E11101711110F"
    "1111111F1111110E04040404040E0702020202120C111214181412111010101010101F111B1515111111111119151311110E11111111110E"
    "1E11111E1010100E11111115120D1E11111E1412110F10100E01011E1F0404040404041111111111110E11111111110A041111111515150A"
    "11110A040A11111111110A0404041F01020408101F0E08080808080E001008040201000E02020202020E040A11000000000000000000001F"
    "0804020000000000000E010F110F1010161911111E00000E1010110E01010D1311110F00000E111F100E0609081C080808000F11110F010E"
    "1010161911111104000C0404040E0200060202120C101012141814120C04040404040E00001A151511110000161911111100000E1111110E"
    "00001E111E101000000D130F01010000161910101000000E100E011E08081C080809060000111111130D00001111110A040000111115150A"
    "0000110A040A11000011110F010E00001F0204081F0204040804040204040404040404080404020404080000000D120000"
)
# g, j, p, q and y drop two rows below the line
DESCENDERS = {
    "g": "00000F1111110F010E",
    "j": "02000602020202120C",
    "p": "00001E1111111E1010",
    "q": "00000F1111110F0101",
    "y": "0000111111110F010E",
}
TEXT_SCALE = 2
CHARACTER_WIDTH = 6 * TEXT_SCALE
LINE_HEIGHT = 11 * TEXT_SCALE

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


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


def read_grid(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL congestion map: no grid description {path}, so the picture cannot name its gcells and layers")
    pitch = None
    directions = {}
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["gcell"]:
            pitch = float(fields[1])
        elif fields[:1] == ["layer"]:
            directions.setdefault(fields[2], []).append(fields[1])
    if pitch is None or not directions:
        sys.exit(f"FAIL congestion map: {path} gives no gcell pitch or no routing layer")
    return pitch, directions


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
        return WHITE
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[WHITE] * width for _ in range(height)]

    def fill(self, left, top, right, bottom, shade):
        for row in range(max(0, top), min(self.height, bottom + 1)):
            for column in range(max(0, left), min(self.width, right + 1)):
                self.pixels[row][column] = shade

    def outline(self, left, top, right, bottom, shade):
        self.fill(left, top, right, top, shade)
        self.fill(left, bottom, right, bottom, shade)
        self.fill(left, top, left, bottom, shade)
        self.fill(right, top, right, bottom, shade)

    def text(self, left, top, string, shade=BLACK):
        for position, character in enumerate(string):
            index = ord(character) - 32
            if not 0 <= index < len(FONT) // 14:
                sys.exit(f"FAIL congestion map: no glyph for {character!r} in {string!r}")
            glyph = DESCENDERS.get(character, FONT[14 * index:14 * index + 14])
            for row in range(len(glyph) // 2):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        x = left + position * CHARACTER_WIDTH + column * TEXT_SCALE
                        y = top + row * TEXT_SCALE
                        self.fill(x, y, x + TEXT_SCALE - 1, y + TEXT_SCALE - 1, shade)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def wrap(text, width):
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--heatmap", required=True)
    parser.add_argument("--grid", help="gcell pitch and routing layers of the heat map (default: heatmap_grid.txt beside it)")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--keepout", type=float, default=350.0, help="side of the keep-out at the core's northeast corner, um")
    parser.add_argument("--core-margin", type=float, help="pad ring, core ring and spacing on each side of the core, um")
    parser.add_argument("--size", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_heatmap(args.heatmap)
    gcell, directions = read_grid(args.grid or os.path.join(os.path.dirname(args.heatmap), "heatmap_grid.txt"))
    die, macros = read_layout(args.def_path, args.lef)

    # caption
    margin = 20
    size = args.size
    bar_column = 190
    width = margin + size + bar_column + margin
    shares = " and one for its ".join(f"{direction} layers ({', '.join(layers)})" for direction, layers in directions.items())
    caption = [f"Congestion in the global route of {args.def_path}"]
    caption += wrap(
        f"Each {gcell:g} um gcell shows the higher of two shares, one for its {shares}: tracks taken by wires, "
        "blockages and the router's reserve, over all tracks of those layers. Pad cells and the keep-out block "
        "these layers and read 100%. Macros are drawn grey, the core outline grey and the keep-out magenta.",
        (width - 2 * margin) // CHARACTER_WIDTH)
    map_top = margin + len(caption) * LINE_HEIGHT + margin // 2
    canvas = Canvas(width, map_top + size + margin)
    for number, line in enumerate(caption):
        canvas.text(margin, margin + number * LINE_HEIGHT, line)

    # heat map over the die
    scale = size / (die[2] - die[0])

    def to_pixels(x, y):
        return margin + int((x - die[0]) * scale), map_top + size - 1 - int((y - die[1]) * scale)

    def box_pixels(box):
        left, top = to_pixels(box[0], box[3])
        right, bottom = to_pixels(box[2], box[1])
        return (max(margin, left), max(map_top, top), min(margin + size - 1, right), min(map_top + size - 1, bottom))

    for x0, y0, x1, y1, value in cells:
        canvas.fill(*box_pixels((x0, y0, x1, y1)), colour(value))

    # Macros block Metal1 to Metal4 and read as full; they are drawn grey.
    for box in macros:
        left, top, right, bottom = box_pixels(box)
        canvas.fill(left + 1, top + 1, right - 1, bottom - 1, (70, 70, 70))
        canvas.outline(left, top, right, bottom, (200, 200, 200))
    if args.core_margin:
        core_margin = args.core_margin
        core = (die[0] + core_margin, die[1] + core_margin, die[2] - core_margin, die[3] - core_margin)
        canvas.outline(*box_pixels(core), (120, 120, 120))
        canvas.outline(*box_pixels((core[2] - args.keepout, core[3] - args.keepout, core[2], core[3])), (255, 0, 255))
    canvas.outline(margin - 1, map_top - 1, margin + size, map_top + size, BLACK)

    # colour scale, 0% at the bottom and 100% at the top, with a box for over 100%
    bar_left = margin + size + 30
    bar_right = bar_left + 29
    bar_top = map_top + 4 * LINE_HEIGHT
    bar_bottom = map_top + size - LINE_HEIGHT
    canvas.text(bar_left, map_top, "use of")
    canvas.text(bar_left, map_top + LINE_HEIGHT, "tracks")
    over_top = map_top + 2 * LINE_HEIGHT + 4
    canvas.fill(bar_left, over_top, bar_right, over_top + LINE_HEIGHT - 6, WHITE)
    canvas.outline(bar_left, over_top, bar_right, over_top + LINE_HEIGHT - 6, BLACK)
    canvas.text(bar_right + 10, over_top + 1, ">100%")
    for row in range(bar_top, bar_bottom + 1):
        percent = 100 * (bar_bottom - row) / (bar_bottom - bar_top)
        canvas.fill(bar_left, row, bar_right, row, colour(percent))
    canvas.outline(bar_left - 1, bar_top - 1, bar_right + 1, bar_bottom + 1, BLACK)
    for percent in range(0, 101, 25):
        row = bar_bottom - round(percent * (bar_bottom - bar_top) / 100)
        canvas.fill(bar_right + 2, row, bar_right + 9, row + 1, BLACK)
        canvas.text(bar_right + 14, row - 6, f"{percent}%")

    canvas.write_png(args.out)
    hottest = max(value for *_, value in cells)
    over = sum(1 for *_, value in cells if value > 100)
    print(f"congestion map: {len(cells)} gcells of {gcell:g} um, highest {hottest:.1f}%, {over} over 100%, "
          f"{len(macros)} macros -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
