#!/usr/bin/env python3
"""Pad list of sundial_chip from the final layout, held to the interface's pad rules and the RTL's pad ring."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SIDES = ("west", "south", "east", "north")

# corner each side is counted from, and the direction of its list
SIDE_START = {"west": "northwest", "south": "southwest", "east": "southeast", "north": "northwest"}
SIDE_DIRECTION = {"west": "north to south", "south": "west to east", "east": "south to north", "north": "west to east"}

SUPPLIES = ("VDD", "VSS", "IOVDD", "IOVSS")
COUNTS = {"signal": 61, "VDD": 5, "VSS": 5, "IOVDD": 3, "IOVSS": 3}
TOTAL = 77

# Ports by side, and the core supplies that every side carries
SIDE_PORTS = {
    "west": {"clk", "ev0_valid", "ev0_ref", "ev0_col", "ev0_ts"},
    "south": {"ev1_valid", "ev1_ref", "ev1_col", "ev1_ts"},
    "east": {"spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "tck", "tms", "tdi", "tdo", "trst_n",
             "rst_n", "test_mode", "scan_en", "scan_in", "status"},
    "north": set(),
}
SIDE_SUPPLIES = {
    "west": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "south": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "east": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "north": {"VDD": 2, "VSS": 2, "IOVDD": 0, "IOVSS": 0},
}

# The sensor's bond order of one lane's fields. Lane 0 has clk in the middle.
LANE_FIELDS = ["valid", "ref"] + [f"col[{bit}]" for bit in range(7, -1, -1)] + [f"ts[{bit}]" for bit in range(9, -1, -1)]
LANE_SIDE = {0: "west", 1: "south"}

ROTATED = {"W", "E", "FW", "FE"}


class PadListError(Exception):
    pass


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, passed, text):
        if not passed:
            self.failures.append(text)


def lef_paths():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    return [os.path.join(lef_dir, "sg13g2_io.lef"), os.path.join(lef_dir, "bondpad_70x70.lef")]


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", match.group(2))
            if not size or not kind:
                raise PadListError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1)}
    return masters


def port_bit(name):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def pad_name(port):
    base, bit = port_bit(port)
    return f"pad_{base}" if bit is None else f"pad_{base}_{bit}"


def supply_pad_name(supply, side, index):
    return f"pad_{supply.lower()}_{side[0]}{index}"


# Interface: the pads section
def read_interface(path):
    text = open(path).read()
    pads = re.search(r"^Pads\n-+\n(.*?)(?=^\S[^\n]*\n-+\n)", text, re.S | re.M)
    ports = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n-+\n)", text, re.S | re.M)
    if not pads or not ports:
        raise PadListError(f"{path}: no Pads or Ports section")
    section = pads.group(1)
    prose = " ".join(section.split())

    def find(pattern, what):
        match = re.search(pattern, prose)
        if not match:
            raise PadListError(f"{path}: cannot read the {what} in the Pads section")
        return match

    words = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8, "nine": 9}

    def number(word):
        return int(word) if word.isdigit() else words[word]

    count = find(r"The die has (\d+) pads: (\w+) signal pads, (\w+) VDD, (\w+) VSS, (\w+) IOVDD and (\w+) IOVSS", "pad count")
    counts = dict(zip(("signal", "VDD", "VSS", "IOVDD", "IOVSS"), (number(word) for word in count.groups()[1:])))
    cells = {
        "input": find(r"Inputs use ``(\w+)``", "input pad cell").group(1),
        "status": find(r"status outputs use ``(\w+)``", "status pad cell").group(1),
        "spi_miso": find(r"``spi_miso`` and ``tdo`` use ``(\w+)``", "tri-state pad cell").group(1),
    }
    cells["tdo"] = cells["spi_miso"]
    supply_cells = find(r"Supply pads are ``(\w+)``, ``(\w+)``, ``(\w+)`` and ``(\w+)``", "supply pad cells").groups()
    cells.update(zip(SUPPLIES, supply_cells))
    find(r"named ``pad_<port>`` or ``pad_<port>_<bit>`` and a supply pad ``pad_<supply>_<side><index>``", "pad naming")

    return {"total": int(count.group(1)), "counts": counts, "cells": cells,
            "sides": read_side_table(path, section), "directions": read_port_table(path, ports.group(1))}


def table_rows(path, body, columns):
    lines = body.splitlines()
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+(\s+=+)+\s*", line)]
    if len(borders) < 3:
        raise PadListError(f"{path}: a table has no header and body borders")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    if len(spans) != columns:
        raise PadListError(f"{path}: a table has {len(spans)} columns, expected {columns}")
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = [line[start:spans[index + 1][0] if index + 1 < len(spans) else None].strip()
                 for index, (start, _) in enumerate(spans)]
        if line[0] != " ":
            rows.append(cells)
        elif rows:
            rows[-1] = [" ".join(filter(None, (old, new))) for old, new in zip(rows[-1], cells)]
        else:
            raise PadListError(f"{path}: a table row starts with a continuation line")
    return rows


def read_side_table(path, section):
    sides = {}
    for side, direction, listing in table_rows(path, section, 3):
        if side not in SIDES:
            raise PadListError(f"{path}: unknown side {side!r} in the pad table")
        stated = re.search(r"\s*\((\d+) pads[^)]*\)\s*$", listing)
        if not stated:
            raise PadListError(f"{path}: the {side} side gives no pad count")
        names, supply_index = [], Counter()
        for item in listing[:stated.start()].split(", "):
            item = item.strip()
            single = re.fullmatch(r"``(\w+(?:\[\d+\])?)``", item)
            bits = re.fullmatch(r"``(\w+)\[(\d+)\]`` \.\. ``(\w+)\[(\d+)\]``", item)
            if item in SUPPLIES:
                names.append(supply_pad_name(item, side, supply_index[item]))
                supply_index[item] += 1
            elif single:
                names.append(pad_name(single.group(1)))
            elif bits and bits.group(1) == bits.group(3):
                first, last = int(bits.group(2)), int(bits.group(4))
                step = 1 if last >= first else -1
                names += [f"pad_{bits.group(1)}_{bit}" for bit in range(first, last + step, step)]
            else:
                raise PadListError(f"{path}: cannot read {item!r} on the {side} side")
        sides[side] = {"direction": direction, "pads": names, "stated": int(stated.group(1))}
    return sides


def read_port_table(path, section):
    directions = {}
    for port, direction, _, _ in table_rows(path, section, 4):
        match = re.fullmatch(r"``(\w+?)(?:\[(\d+):(\d+)\])?``", port)
        if direction not in ("in", "out"):
            raise PadListError(f"{path}: port {port} has direction {direction!r}")
        if match:
            directions[match.group(1)] = direction
        elif port == "``ev1_*``":
            directions.update({name.replace("ev0_", "ev1_"): value for name, value in list(directions.items())
                               if name.startswith("ev0_")})
        else:
            raise PadListError(f"{path}: cannot read port {port!r}")
    return directions


# RTL: ports, and the pad ring by side
def read_rtl(path):
    text = open(path).read()
    header = re.search(r"module\s+sundial_chip\s*\((.*?)\);", text, re.S)
    if not header:
        raise PadListError(f"{path}: no module sundial_chip")
    ports = {}
    for direction, high, low, name in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        ports[name] = {"direction": "in" if direction == "input" else "out",
                       "bits": None if high == "" else list(range(int(high), int(low) - 1, -1))}

    sides, side = defaultdict(list), None
    for line in text.splitlines():
        heading = re.match(r"\s*//\s*(west|south|east|north) side\s*$", line)
        if heading:
            side = heading.group(1)
            continue
        pad = re.match(r"\s*\(\*\s*keep\s*\*\)\s*(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*)\);", line)
        if pad:
            if side is None:
                raise PadListError(f"{path}: pad {pad.group(2)} before any side heading")
            bond = re.search(r"\.pad\(\s*(\w+(?:\[\d+\])?)\s*\)", pad.group(3))
            sides[side].append({"name": pad.group(2), "cell": pad.group(1), "port": bond.group(1) if bond else None})
    if not ports or not sides:
        raise PadListError(f"{path}: no ports or no pad instances")
    return ports, dict(sides)


# Layout: die, pad and bond pad placements, and the ring's special nets
def def_statements(path):
    """Statements of the DEF's header, COMPONENTS and SPECIALNETS, with a special net cut to its connections."""
    section, words, head_done = None, [], False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|SPECIALNETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                elif stripped.startswith("NETS "):
                    return
                else:
                    yield None, stripped
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if not head_done:
                head, plus, _ = stripped.partition("+")
                words.append(head if section == "SPECIALNETS" else stripped)
                head_done = section == "SPECIALNETS" and bool(plus)
            if stripped.endswith(";"):
                yield section, " ".join(words).rstrip(" ;")
                words, head_done = [], False


def read_def(path, masters):
    scale, die = None, None
    components, connections = {}, defaultdict(list)
    for section, item in def_statements(path):
        if section is None:
            if item.startswith("UNITS DISTANCE MICRONS"):
                scale = float(item.split()[3])
            elif item.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", item)]
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if not match or match.group(2) not in masters:
                continue
            name, cell = match.group(1), match.group(2)
            if not name.startswith("IO_BOND_") and masters[cell]["class"] in ("PAD SPACER", "COVER"):
                continue
            components[name] = {"cell": cell, "x": int(match.group(3)), "y": int(match.group(4)),
                                "orientation": match.group(5)}
        else:
            name = re.match(r"- (\S+)", item)
            if name:
                connections[name.group(1)] += re.findall(r"\( (\S+) (\S+) \)", item)
    if scale is None or die is None or len(die) != 4 or not components:
        raise PadListError(f"{path}: no units, die area or pad components")

    for component in components.values():
        width, height = masters[component["cell"]]["size"]
        if component["orientation"] in ROTATED:
            width, height = height, width
        component["centre"] = (component["x"] / scale + width / 2, component["y"] / scale + height / 2)
    return {"die": [value / scale for value in die], "components": components, "connections": connections}


# Rules of the plan on one side's list, from whichever source
def check_side_rules(checks, source, side, names, supply_of, port_of):
    ports = [port_of[name] for name in names if name in port_of]
    foreign = sorted({port_bit(port)[0] for port in ports} - SIDE_PORTS[side])
    checks.expect(not foreign, f"{source}: {side} side carries {', '.join(foreign)}")
    supplies = Counter(supply_of[name] for name in names if name in supply_of)
    for supply in SUPPLIES:
        checks.expect(supplies[supply] == SIDE_SUPPLIES[side][supply],
                      f"{source}: {side} side has {supplies[supply]} {supply} pads, not {SIDE_SUPPLIES[side][supply]}")
    for lane, lane_side in LANE_SIDE.items():
        if side != lane_side:
            continue
        lane_ports = [port for port in ports if port.startswith(f"ev{lane}_")]
        bond_order = [f"ev{lane}_{field}" for field in LANE_FIELDS]
        checks.expect(lane_ports == bond_order,
                      f"{source}: lane {lane} on the {side} side is not in the sensor's bond order: {' '.join(lane_ports)}")
        if lane == 0:
            middle = len(ports) // 2
            checks.expect(len(ports) % 2 == 1 and ports[middle] == "clk",
                          f"{source}: clk is not in the middle of lane 0 ({ports.index('clk') + 1 if 'clk' in ports else 'no clk'} of {len(ports)})")


def side_of(centre, die):
    distance = {"west": centre[0] - die[0], "south": centre[1] - die[1],
                "east": die[2] - centre[0], "north": die[3] - centre[1]}
    return min(distance, key=distance.get)


def along(side, centre):
    return {"west": -centre[1], "south": centre[0], "east": centre[1], "north": centre[0]}[side]


def drive_of(cell):
    match = re.fullmatch(r"sg13g2_IOPad(In|Out(\d+)mA|TriOut(\d+)mA|InOut(\d+)mA|Vdd|Vss|IOVdd|IOVss)", cell)
    if not match:
        return None
    if match.group(1) == "In":
        return "input"
    if match.group(2):
        return f"{match.group(2)} mA output"
    if match.group(3):
        return f"{match.group(3)} mA tri-state output"
    if match.group(4):
        return f"{match.group(4)} mA bidirectional"
    return "supply"


def build(args):
    checks = Checks()
    interface = read_interface(args.interface)
    rtl_ports, rtl_sides = read_rtl(args.rtl)
    masters = read_lef(args.lef)
    layout = read_def(args.layout, masters)

    # counts
    checks.expect(interface["counts"] == COUNTS and interface["total"] == TOTAL,
                  f"interface: pad counts {interface['total']} = {interface['counts']}, the plan has {TOTAL} = {COUNTS}")
    checks.expect(sum(COUNTS.values()) == TOTAL, f"the plan's counts do not add up to {TOTAL}")

    # the interface's side table
    for side in SIDES:
        entry = interface["sides"].get(side)
        if entry is None:
            checks.expect(False, f"interface: no {side} side in the pad table")
            continue
        checks.expect(entry["direction"] == SIDE_DIRECTION[side],
                      f"interface: {side} side runs {entry['direction']}, the pad list counts {SIDE_DIRECTION[side]}")
        checks.expect(entry["stated"] == len(entry["pads"]),
                      f"interface: {side} side lists {len(entry['pads'])} pads and states {entry['stated']}")
    listed_total = sum(len(entry["pads"]) for entry in interface["sides"].values())
    checks.expect(listed_total == TOTAL, f"interface: the sides list {listed_total} pads, not {TOTAL}")

    # ports and pad cells of the RTL
    port_of, supply_of, cell_of = {}, {}, {}
    for side, pads in rtl_sides.items():
        for pad in pads:
            checks.expect(pad["name"] not in cell_of, f"rtl: pad {pad['name']} twice")
            cell_of[pad["name"]] = pad["cell"]
            if pad["port"]:
                port_of[pad["name"]] = pad["port"]
            else:
                supply = re.fullmatch(r"pad_(vdd|vss|iovdd|iovss)_([wsen])(\d+)", pad["name"])
                checks.expect(bool(supply) and supply.group(2) == side[0],
                              f"rtl: supply pad {pad['name']} on the {side} side is not named pad_<supply>_<side><index>")
                if supply:
                    supply_of[pad["name"]] = supply.group(1).upper()
    port_bits = [name if info["bits"] is None else f"{name}[{bit}]"
                 for name, info in rtl_ports.items() for bit in (info["bits"] or [None])]
    bonded = Counter(port_of.values())
    for port in port_bits:
        checks.expect(bonded[port] == 1, f"rtl: port {port} has {bonded[port]} pads")
    for name, port in port_of.items():
        checks.expect(name == pad_name(port), f"rtl: pad {name} bonds {port}, so it must be named {pad_name(port)}")
        base = port_bit(port)[0]
        checks.expect(base in rtl_ports, f"rtl: pad {name} bonds {port}, which is no port")
        direction = rtl_ports.get(base, {}).get("direction")
        checks.expect(interface["directions"].get(base) == direction,
                      f"interface: port {base} is {interface['directions'].get(base)}, the RTL has {direction}")
        rule = "status" if base == "status" else base if base in ("spi_miso", "tdo") else "input" if direction == "in" else None
        checks.expect(rule is not None and cell_of[name] == interface["cells"].get(rule),
                      f"rtl: {name} is a {cell_of[name]}, the interface gives {interface['cells'].get(rule, 'no cell')}")
    for name, supply in supply_of.items():
        checks.expect(cell_of[name] == interface["cells"][supply],
                      f"rtl: {name} is a {cell_of[name]}, the interface gives {interface['cells'][supply]}")
    checks.expect(len(port_of) == COUNTS["signal"] and len(cell_of) == TOTAL,
                  f"rtl: {len(cell_of)} pads with {len(port_of)} signal pads")

    # side lists: interface, RTL and the plan's rules
    for side in SIDES:
        listed = interface["sides"].get(side, {}).get("pads", [])
        in_rtl = [pad["name"] for pad in rtl_sides.get(side, [])]
        checks.expect(listed == in_rtl, f"rtl: the {side} side's pads differ from the interface's list "
                      f"(first difference at {next((i + 1 for i, pair in enumerate(zip(listed, in_rtl)) if pair[0] != pair[1]), min(len(listed), len(in_rtl)) + 1)})")
        check_side_rules(checks, "interface", side, listed, supply_of, port_of)

    # the layout
    die = layout["die"]
    pads = {name: component for name, component in layout["components"].items() if not name.startswith("IO_BOND_")}
    missing, foreign = sorted(set(cell_of) - set(pads)), sorted(set(pads) - set(cell_of))
    checks.expect(not missing and not foreign, f"layout: pads missing {missing[:4]}, pads not in the RTL {foreign[:4]}")
    placed = defaultdict(list)
    for name, component in pads.items():
        side = side_of(component["centre"], die)
        placed[side].append((along(side, component["centre"]), name))
        checks.expect(cell_of.get(name, component["cell"]) == component["cell"],
                      f"layout: {name} is a {component['cell']}, the RTL has {cell_of.get(name)}")
    rows = []
    for side in SIDES:
        order = [name for _, name in sorted(placed[side])]
        listed = interface["sides"].get(side, {}).get("pads", [])
        if order != listed:
            wrong = [f"{index + 1}: {have} for {want}" for index, (have, want) in
                     enumerate(zip(order + ["none"] * len(listed), listed + ["none"] * len(order))) if have != want]
            checks.expect(False, f"layout: {side} side, counted {SIDE_DIRECTION[side]}, differs from the interface at "
                          + ", ".join(wrong[:4]))
        check_side_rules(checks, "layout", side, order, supply_of, port_of)
        for index, name in enumerate(order):
            rows.append((side, index + 1, name))

    # bond pads and the nets they are bonded to
    for name in pads:
        bond = layout["components"].get(f"IO_BOND_{name}")
        checks.expect(bond is not None, f"layout: {name} has no bond pad")
        if name in port_of:
            joined = layout["connections"].get(port_of[name], [])
            checks.expect(("PIN", port_of[name]) in joined and (name, "pad") in joined,
                          f"layout: {name} is not on the net of port {port_of[name]}")
        elif name in supply_of:
            joined = layout["connections"].get(supply_of[name], [])
            checks.expect((f"IO_BOND_{name}", "pad") in joined, f"layout: the bond pad of {name} is not on {supply_of[name]}")

    return checks, rows, layout, cell_of, port_of, supply_of


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def write(path, command, rows, layout, cell_of, port_of, supply_of):
    die = layout["die"]
    components = layout["components"]
    per_side = Counter(side for side, _, _ in rows)
    signal_per_side = Counter(side for side, _, name in rows if name in port_of)

    sides = [[side, SIDE_START[side], SIDE_DIRECTION[side], str(signal_per_side[side]),
              str(per_side[side] - signal_per_side[side])] for side in SIDES]
    pad_rows = []
    for side, order, name in rows:
        if name in port_of:
            function, domain = f"``{port_of[name]}``", "pad ring"
        else:
            function = supply_of[name]
            domain = "core" if supply_of[name] in ("VDD", "VSS") else "pad ring"
        centre = components[name]["centre"]
        bond = components[f"IO_BOND_{name}"]["centre"]
        pad_rows.append([side, str(order), f"``{name}``", f"``{cell_of[name]}``", function, domain,
                         drive_of(cell_of[name]), f"{centre[0]:.1f}, {centre[1]:.1f}", f"{bond[0]:.1f}, {bond[1]:.1f}"])

    lines = [
        f".. Generated by ``{command}`` (scripts/pad_list.py) from the final layout. Do not edit.",
        "",
        "Sundial-TGH pad list",
        "====================",
        "",
        f"The die is {die[2] - die[0]:,.0f} um square and carries {len(rows)} pads in one ring of SG13G2 I/O cells:",
        f"{COUNTS['signal']} signal pads, {COUNTS['VDD']} VDD and {COUNTS['VSS']} VSS pads for the core, and "
        f"{COUNTS['IOVDD']} IOVDD and {COUNTS['IOVSS']} IOVSS",
        "pads for the ring. Lane 0 and ``clk`` are on the west side and lane 1 on the south side,",
        "both in the sensor's bond order, with ``clk`` in the middle of lane 0. The host, test",
        "and status pins are on the east side. The north side carries core supplies only,",
        "west of the process monitor's keep-out in the northeast corner, and every side has",
        "at least one VDD and one VSS pad.",
        "",
        "Each pad cell has a 70 x 70 um bond pad directly outside it, towards the die edge,",
        "and the bond wire lands there. Coordinates are in um from the die's lower left",
        "corner and give the centres of the pad cell and of its bond pad.",
        "",
        "Sides",
        "-----",
        "",
        "Each side is numbered from 1 at the corner named below, in the sensor's bond order",
        "on the two lane sides.",
        "",
        *table(["side", "numbered from", "direction", "signal pads", "supply pads"], sides),
        "",
        "Supplies",
        "--------",
        "",
        "Every pad cell is joined by abutment to all four rails of the ring: VDD and VSS",
        "of the core (1.2 V) and IOVDD and IOVSS of the pad ring (3.3 V). The supply column",
        "names the domain of the pad's bond wire. A VDD or VSS pad feeds the core rails,",
        "which the core ring and grid take from all ten of them. An IOVDD or IOVSS pad feeds",
        "the ring's I/O rails. A signal pad drives or receives its bond wire at the ring's",
        "3.3 V level, so it is listed under the pad ring, while its core-side pin (``p2c``,",
        "``c2p``, ``c2p_en``) works at the core's level.",
        "",
        "Pads",
        "----",
        "",
        *table(["side", "no.", "instance", "cell", "function", "supply", "direction and drive",
                "centre x, y", "bond pad x, y"], pad_rows),
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--rtl", default="rtl/sundial_chip.sv")
    parser.add_argument("--lef", nargs="+", default=None)
    parser.add_argument("--command", default="make pad-list", help="the command named in the generated file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    args.lef = args.lef or lef_paths()

    try:
        checks, rows, layout, cell_of, port_of, supply_of = build(args)
    except (PadListError, OSError) as error:
        print(f"FAIL pad list: {error}")
        return 1
    for failure in checks.failures:
        print(f"FAIL pad list: {failure}")
    if checks.failures:
        count = len(checks.failures)
        print(f"FAIL pad list: {count} disagreement{'s' if count > 1 else ''}, {args.output} not written")
        return 1
    write(args.output, args.command, rows, layout, cell_of, port_of, supply_of)
    print(f"PASS pad list: {len(rows)} pads on the sides and in the order of the interface, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
