#!/usr/bin/env python3
"""Moves one pin of the views' LEF onto the bond pad of its nearest signal neighbour."""

import argparse
import math
import re
import sys


def read_pins(lef_path):
    pins = {}
    order = []
    name = None
    with open(lef_path) as lef:
        for number, line in enumerate(lef):
            start = re.match(r"^\s*PIN\s+(\S+)", line)
            if start:
                name = start.group(1)
                pins[name] = {"use": "SIGNAL", "rects": []}
                order.append(name)
                continue
            if name is None:
                continue
            if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
                name = None
                continue
            use = re.match(r"^\s*USE\s+(\S+)\s*;", line)
            if use:
                pins[name]["use"] = use.group(1)
            rect = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if rect:
                pins[name]["rects"].append((number, [float(value) for value in rect.groups()], line))
    return pins, order


def read_pads(def_path):
    units = None
    pads = {}
    section = False
    with open(def_path) as layout:
        for line in layout:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                pad = re.match(r"^\s*- (\S+) bondpad_70x70 \+ \S+ \( (-?\d+) (-?\d+) \)", line)
                if pad:
                    pads[(int(pad.group(2)), int(pad.group(3)))] = pad.group(1)
    if units is None or not pads:
        sys.exit(f"no distance units or no bond pads in {def_path}")
    return units, pads


def pad_under(rect, units, pads, pin):
    x0, y0, x1, y1 = (round(value * units) for value in rect)
    name = pads.get((x0, y0))
    if name is None or (x1 - x0, y1 - y0) != (70 * units, 70 * units):
        sys.exit(f"pin {pin} at ({rect[0]:.3f} {rect[1]:.3f}) is not a bond pad of the layout")
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the bond pads' names")
    parser.add_argument("--pin", default="status[3]")
    parser.add_argument("--output", required=True, help="LEF with the pin moved")
    parser.add_argument("--expected", required=True, help="FAIL lines the view check must print")
    args = parser.parse_args()

    pins, order = read_pins(args.lef)
    if args.pin not in pins or len(pins[args.pin]["rects"]) != 1:
        sys.exit(f"pin {args.pin} has no single shape in {args.lef}")
    number, moved, _ = pins[args.pin]["rects"][0]

    # Nearest other signal pin with a single shape. Ties go to the higher
    # pad, then the one further east, so that the choice never depends on
    # the LEF's order.
    candidates = []
    for name in order:
        pin = pins[name]
        if name == args.pin or pin["use"] in ("POWER", "GROUND") or len(pin["rects"]) != 1:
            continue
        rect = pin["rects"][0][1]
        distance = math.hypot(rect[0] - moved[0], rect[1] - moved[1])
        candidates.append((round(distance, 3), -rect[1], -rect[0], name))
    if not candidates:
        sys.exit(f"no other signal pin in {args.lef}")
    target = min(candidates)[3]
    _, target_rect, target_line = pins[target]["rects"][0]

    units, pads = read_pads(args.def_path)
    own_pad = pad_under(moved, units, pads, args.pin)
    target_pad = pad_under(target_rect, units, pads, target)

    with open(args.lef) as lef:
        lines = lef.readlines()
    lines[number] = target_line
    with open(args.output, "w") as output:
        output.writelines(lines)

    sharing = ", ".join(name for name in order if name in (args.pin, target))
    with open(args.expected, "w") as expected:
        expected.write(f"FAIL pin {args.pin} at ({target_rect[0]:.3f} {target_rect[1]:.3f}) lies on {target_pad}, "
                       f"which is not on net {args.pin}\n")
        expected.write(f"FAIL bond pad {target_pad} carries 2 pin shapes ({sharing})\n")
        expected.write(f"FAIL bond pad {own_pad} has no pin\n")
    print(f"{args.pin} moved from ({moved[0]:.3f} {moved[1]:.3f}) onto {target_pad} of {target}")


if __name__ == "__main__":
    main()
