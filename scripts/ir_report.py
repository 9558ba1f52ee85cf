#!/usr/bin/env python3
"""Static IR drop of the core rails from the sign-off's voltage and current files, as a table and pictures."""

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")
MAP_PIXELS = 300
MARGIN = 16
TOP = 34
BAR_WIDTH = 14
RIGHT = 90
BOTTOM = 44

# 5x7 glyphs, drawn at twice their size
GLYPHS = {
    "0": ("01110", "10001", "10011", "10101", "11001", "10001", "01110"),
    "1": ("00100", "01100", "00100", "00100", "00100", "00100", "01110"),
    "2": ("01110", "10001", "00001", "00010", "00100", "01000", "11111"),
    "3": ("11110", "00001", "00001", "01110", "00001", "00001", "11110"),
    "4": ("00010", "00110", "01010", "10010", "11111", "00010", "00010"),
    "5": ("11111", "10000", "11110", "00001", "00001", "10001", "01110"),
    "6": ("00110", "01000", "10000", "11110", "10001", "10001", "01110"),
    "7": ("11111", "00001", "00010", "00100", "01000", "01000", "01000"),
    "8": ("01110", "10001", "10001", "01110", "10001", "10001", "01110"),
    "9": ("01110", "10001", "10001", "01111", "00001", "00010", "01100"),
    ".": ("00000", "00000", "00000", "00000", "00000", "01100", "01100"),
    " ": ("00000",) * 7,
    "D": ("11100", "10010", "10001", "10001", "10001", "10010", "11100"),
    "S": ("01111", "10000", "10000", "01110", "00001", "00001", "11110"),
    "V": ("10001", "10001", "10001", "10001", "10001", "01010", "00100"),
    "m": ("00000", "00000", "11010", "10101", "10101", "10001", "10001"),
    "u": ("00000", "00000", "10001", "10001", "10001", "10011", "01101"),
    "d": ("00001", "00001", "01101", "10011", "10001", "10001", "01111"),
    "r": ("00000", "00000", "10110", "11001", "10000", "10000", "10000"),
    "o": ("00000", "00000", "01110", "10001", "10001", "10001", "01110"),
    "p": ("00000", "00000", "11110", "10001", "11110", "10000", "10000"),
}


def read_def(path, rail):
    """Die size and the rail's pin shapes in um, each named after the bond pad that it lies on."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    bond_pads = {}
    for name, x, y in re.findall(r"^\s*- IO_BOND_(\S+) bondpad_\w+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
        bond_pads[name] = (int(x) / units, int(y) / units)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if pins is None:
        raise ValueError(f"{path}: no PINS section")
    shapes = []
    for block in re.split(r"^\s*- ", pins.group(1), flags=re.M):
        if not re.match(rf"\S+ \+ NET {rail} ", block):
            continue
        for layer, x0, y0, x1, y1, x, y in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", block):
            box = [(int(x) + int(x0)) / units, (int(y) + int(y0)) / units, (int(x) + int(x1)) / units, (int(y) + int(y1)) / units]
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            name = min(bond_pads, key=lambda pad: abs(bond_pads[pad][0] + 35 - centre[0]) + abs(bond_pads[pad][1] + 35 - centre[1]),
                       default="")
            shapes.append({"layer": layer, "box": box, "pad": name})
    if not shapes:
        raise ValueError(f"{path}: no pin shape of net {rail}")
    return die, shapes


def read_voltages(path, rail, supply):
    """(x, y, drop in V, instance) of every supply terminal."""
    points = []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            voltage = float(row[5])
            drop = supply - voltage if rail == "VDD" else voltage
            points.append((float(row[3]), float(row[4]), drop, row[0].replace("\\", "")))
    if not points:
        raise ValueError(f"{path}: no terminals")
    return points


def pad_currents(path, shapes):
    """Current into each pin shape, summed over the grid segments that cross its edge."""
    def inside(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    currents = [0.0] * len(shapes)
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            for index, shape in enumerate(shapes):
                if inside(shape["box"], x0, y0) != inside(shape["box"], x1, y1):
                    currents[index] += float(row[6])
    return currents


def colour(fraction):
    stops = ((0.0, (40, 40, 150)), (0.35, (30, 160, 200)), (0.65, (240, 220, 60)), (1.0, (200, 30, 30)))
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = rgb

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                self.put(x, y, rgb)

    def frame(self, x0, y0, x1, y1, rgb):
        self.fill(x0, y0, x1, y0, rgb)
        self.fill(x0, y1, x1, y1, rgb)
        self.fill(x0, y0, x0, y1, rgb)
        self.fill(x1, y0, x1, y1, rgb)

    def text(self, x, y, string, rgb=(0, 0, 0)):
        for character in string:
            for row, bits in enumerate(GLYPHS[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + 2 * column, y + 2 * row, x + 2 * column + 1, y + 2 * row + 1, rgb)
            x += 12

    def write_png(self, path, comment):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", b"Comment\x00" + comment.encode())
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(path, rail, die, points, shapes, worst, full_scale_mv, comment):
    image = Image(MARGIN + MAP_PIXELS + RIGHT, TOP + MAP_PIXELS + BOTTOM)
    scale = MAP_PIXELS / max(die[2] - die[0], die[3] - die[1])

    def pixel(x, y):
        return MARGIN + int((x - die[0]) * scale), TOP + MAP_PIXELS - 1 - int((y - die[1]) * scale)

    # worst drop in each pixel, grey where no cell or macro pin lies
    worst_in_pixel = {}
    for x, y, drop, _ in points:
        key = pixel(x, y)
        if drop > worst_in_pixel.get(key, -1.0):
            worst_in_pixel[key] = drop
    image.fill(MARGIN, TOP, MARGIN + MAP_PIXELS - 1, TOP + MAP_PIXELS - 1, (225, 225, 225))
    for (x, y), drop in worst_in_pixel.items():
        image.put(x, y, colour(drop * 1e3 / full_scale_mv))
    image.frame(*pixel(die[0], die[3]), *pixel(die[2], die[1]), (0, 0, 0))

    for shape in shapes:
        x0, y0 = pixel(shape["box"][0], shape["box"][3])
        x1, y1 = pixel(shape["box"][2], shape["box"][1])
        image.fill(x0, y0, x1, y1, (0, 0, 0))

    # the worst terminal as a black cross edged in white
    x, y = pixel(worst[0], worst[1])
    for offset in range(-6, 7):
        for side in (-1, 1):
            image.put(x + offset, y + side, (255, 255, 255))
            image.put(x + side, y + offset, (255, 255, 255))
    for offset in range(-6, 7):
        image.put(x + offset, y, (0, 0, 0))
        image.put(x, y + offset, (0, 0, 0))

    image.text(MARGIN, 8, f"{rail} drop")

    # colour bar in mV
    bar_left = MARGIN + MAP_PIXELS + 14
    for row in range(MAP_PIXELS):
        image.fill(bar_left, TOP + row, bar_left + BAR_WIDTH - 1, TOP + row, colour(1.0 - row / (MAP_PIXELS - 1)))
    image.frame(bar_left - 1, TOP - 1, bar_left + BAR_WIDTH, TOP + MAP_PIXELS, (0, 0, 0))
    step = 2 if full_scale_mv <= 12 else 5
    for tick in range(0, int(full_scale_mv) + 1, step):
        y = TOP + MAP_PIXELS - 1 - round(tick / full_scale_mv * (MAP_PIXELS - 1))
        image.fill(bar_left + BAR_WIDTH, y, bar_left + BAR_WIDTH + 3, y, (0, 0, 0))
        image.text(bar_left + BAR_WIDTH + 6, y - 7, str(tick))
    image.text(bar_left - 2, TOP + MAP_PIXELS + 8, "mV")

    # scale bar of 500 um
    length = round(500 * scale)
    y = TOP + MAP_PIXELS + 14
    image.fill(MARGIN, y, MARGIN + length, y + 3, (0, 0, 0))
    image.text(MARGIN + length + 8, y - 5, "500 um")
    image.write_png(path, comment)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for the die and the supply pins")
    parser.add_argument("--ir", required=True, help="folder with RAIL.voltage.csv and RAIL.current.csv")
    parser.add_argument("--report", required=True, help="the sign-off's report.json, for its power and drop")
    parser.add_argument("--supply", type=float, default=1.2, help="nominal supply of the analysis, V")
    parser.add_argument("--limit", type=float, default=1.6, help="worst drop allowed per rail, percent of the supply")
    parser.add_argument("--table", required=True)
    parser.add_argument("--pictures", help="folder for ir_vdd.png and ir_vss.png")
    parser.add_argument("--command", default="make ir-report")
    args = parser.parse_args()

    try:
        figures = json.load(open(args.report))["figures"]
        rails = {}
        for rail in RAILS:
            die, shapes = read_def(args.def_file, rail)
            points = read_voltages(os.path.join(args.ir, f"{rail}.voltage.csv"), rail, args.supply)
            currents = pad_currents(os.path.join(args.ir, f"{rail}.current.csv"), shapes)
            # Fillers and antenna diodes tie with the cells beside them, so a cell that draws current names the spot.
            worst = max(points, key=lambda point: (point[2], not point[3].startswith(("FILLER", "ANTENNA"))))
            rails[rail] = {"die": die, "shapes": shapes, "points": points, "currents": currents, "worst": worst,
                           "mean": sum(point[2] for point in points) / len(points)}
        core_current = (figures["power_mw"] - figures["pad_power_mw"]) / args.supply
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL ir report: {error}")
        return 1

    failed = False
    lines = [f".. Generated by ``{args.command}`` (scripts/ir_report.py) from {args.ir} and {args.def_file}.", ""]
    lines += ["Worst static drop per core rail at full load, with the supply at "
              f"{args.supply:g} V and at most {args.limit:g}% allowed.", ""]
    rows = [("rail", "worst drop", "share", "mean drop", "at (x, y) um", "terminal of", "verdict")]
    for rail, result in rails.items():
        x, y, drop, instance = result["worst"]
        share = 100.0 * drop / args.supply
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        rows.append((rail, f"{drop * 1e3:.2f} mV", f"{share:.3f}%", f"{result['mean'] * 1e3:.2f} mV",
                     f"{x:.1f}, {y:.1f}", f"``{instance}``", verdict))
        print(f"{verdict} ir {rail}: {share:.3f}% ({drop * 1e3:.2f} mV) at ({x:.1f}, {y:.1f}) um, {instance}, "
              f"at most {args.limit:g}%")
    lines += table(rows) + [""]

    lines += ["Current of each core supply pad, summed over the grid segments that cross the edge of its pin shape "
              "in the current file.", ""]
    rows = [("pad", "rail", "pin at (x, y) um", "current", "share")]
    for rail, result in rails.items():
        total = sum(result["currents"])
        for shape, current in sorted(zip(result["shapes"], result["currents"]), key=lambda item: item[0]["pad"]):
            box = shape["box"]
            rows.append((shape["pad"], rail, f"{(box[0] + box[2]) / 2:.0f}, {(box[1] + box[3]) / 2:.0f}",
                         f"{current * 1e3:.2f} mA", f"{100.0 * current / total:.1f}%"))
        rows.append(("all", rail, "", f"{total * 1e3:.2f} mA", ""))
        # A segment that passes over a pin shape without ending in it would be missed, so the sum must match.
        if abs(total * 1e3 - core_current) > 0.02 * core_current:
            print(f"FAIL ir {rail} pads: {total * 1e3:.2f} mA in all, against {core_current:.2f} mA from the core power")
            failed = True
    lines += table(rows) + [""]
    lines += [f"The sign-off gives {figures['ir_drop_pct']:.3f}% ({figures['ir_drop_mv']:.1f} mV) as the worse rail, "
              f"and {figures['power_mw'] - figures['pad_power_mw']:.1f} mW of core power less the pads "
              f"({core_current:.2f} mA at {args.supply:g} V)."]

    with open(args.table, "w") as output:
        output.write("\n".join(lines) + "\n")

    if args.pictures:
        full_scale_mv = max(2.0, 2.0 * -(-max(result["worst"][2] for result in rails.values()) * 1e3 // 2))
        for rail, result in rails.items():
            draw(os.path.join(args.pictures, f"ir_{rail.lower()}.png"), rail, result["die"], result["points"],
                 result["shapes"], result["worst"], full_scale_mv,
                 f"Generated by {args.command} (scripts/ir_report.py) from {args.ir}")
    return 1 if failed else 0


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, body[0], rule] + body[1:] + [rule]


if __name__ == "__main__":
    sys.exit(main())
