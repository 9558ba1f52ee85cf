#!/usr/bin/env python3
"""Signals through the mouths of each bank channel of a placement, against the mouths' tracks, and cell area by unit."""

import argparse
import re
import sys
from collections import Counter, defaultdict

TRACK_PITCH = 0.42
METAL5_ADJUSTMENT = 0.15
BANK_MASTER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"


def read_def(path, sizes):
    units = 1000
    components = {}
    nets = defaultdict(list)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if re.match(r"^(COMPONENTS|NETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master = match.group(1), match.group(2)
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    width, height = sizes.get(master, (0.0, 0.0))
                    components[name] = (master, x, y, width, height)
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                for inst, _ in re.findall(r"\( (\S+) (\S+) \)", line):
                    if inst != "PIN":
                        nets[net].append(inst)
    return components, nets


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    return parts[1] if parts[0] == "u_core" and len(parts) > 2 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--metal3-adjustment", type=float, default=0.5)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components, nets = read_def(args.def_path, sizes)
    banks = {name: value for name, value in components.items() if value[0] == BANK_MASTER}
    if len(banks) != 8:
        sys.exit(f"FAIL channel report: {len(banks)} bank macros in {args.def_path}, not 8")

    # a channel lies between the two macros of a bank's pair
    channels = []
    for bank in range(4):
        pair = [value for name, value in banks.items() if re.search(rf"u_bank{bank}\.u_buf[01]\.u_macro$", name.replace("\\", ""))]
        if len(pair) != 2:
            sys.exit(f"FAIL channel report: bank {bank} has {len(pair)} macros")
        lower, upper = sorted(pair, key=lambda value: value[2])
        channels.append((f"bank{bank}", lower[1], lower[2] + lower[4], lower[1] + lower[3], upper[2],
                         {name for name, value in banks.items() if value in pair}))

    lines = ["channel   height   cells   nets out   west mouth   east mouth   tracks a mouth   fullest mouth"]
    for label, x0, y0, x1, y1, macros in channels:
        inside = {name for name, (master, x, y, width, height) in components.items()
                  if name in macros or (not master.startswith(("RM_", "sg13g2_IOPad", "bondpad", "sg13g2_Filler", "sg13g2_Corner"))
                                        and x0 <= x <= x1 and y0 <= y <= y1)}
        west = east = 0
        for net, insts in nets.items():
            ins = [inst for inst in insts if inst in inside]
            outs = [inst for inst in insts if inst not in inside and inst in components]
            if not ins or not outs:
                continue
            if any(components[inst][0].startswith("sg13g2_tie") for inst in insts):
                continue
            mean_x = sum(components[inst][1] for inst in outs) / len(outs)
            if mean_x < (x0 + x1) / 2:
                west += 1
            else:
                east += 1
        height = y1 - y0
        tracks = height / TRACK_PITCH * (1 - args.metal3_adjustment) + height / TRACK_PITCH * (1 - METAL5_ADJUSTMENT)
        cells = len(inside) - len(macros)
        lines.append(f"{label:8s} {height:6.1f} um {cells:6d} {west + east:9d} {west:11d} {east:12d} {tracks:13.0f} "
                     f"{100 * max(west, east) / tracks:12.0f}%")

    # cell area by unit, for cells whose names keep their unit
    area = Counter()
    for name, (master, x, y, width, height) in components.items():
        unit = unit_of(name)
        if unit and not master.startswith("RM_"):
            area[unit] += width * height
    lines.append("")
    lines.append("unit             named cell area")
    for unit, value in area.most_common():
        lines.append(f"{unit:16s} {value:10.0f} um2")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
