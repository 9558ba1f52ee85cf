#!/usr/bin/env python3
"""Spare cells of a routed sundial_chip layout: size, leakage, reach and ties."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)_(\d+)$")
REVISION_TIE = re.compile(r"u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$")
ROTATED = {"E", "W", "FE", "FW"}
POWER_UNITS = {"fW": 1e-15, "pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
PERCENTILE = 95


class ReadError(Exception):
    pass


# LEF: class and size of every macro

def read_lef(path, masters):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise ReadError(f"cannot read LEF {path}: {error}")
    macro = None
    properties = False
    for number, line in enumerate(lines, 1):
        tokens = line.split()
        if not tokens:
            continue
        where = f"{path}:{number}"
        if tokens[0] == "PROPERTYDEFINITIONS" or tokens == ["END", "PROPERTYDEFINITIONS"]:
            properties = tokens[0] != "END"
        elif properties:
            continue
        elif tokens[0] == "MACRO":
            if len(tokens) != 2:
                raise ReadError(f"{where}: cannot parse '{line.strip()}'")
            macro = {"name": tokens[1], "class": None, "size": None, "pins": False}
        elif macro is None:
            continue
        elif tokens[0] in ("PIN", "OBS"):
            macro["pins"] = True
        elif tokens[0] == "CLASS" and not macro["pins"]:
            if len(tokens) not in (3, 4) or tokens[-1] != ";":
                raise ReadError(f"{where}: cannot parse '{line.strip()}'")
            macro["class"] = tuple(tokens[1:-1])
        elif tokens[0] == "SIZE" and not macro["pins"]:
            try:
                if len(tokens) != 5 or tokens[2] != "BY" or tokens[4] != ";":
                    raise ValueError
                macro["size"] = (float(tokens[1]), float(tokens[3]))
            except ValueError:
                raise ReadError(f"{where}: cannot parse '{line.strip()}'")
        elif tokens[0] == "END" and len(tokens) == 2 and tokens[1] == macro["name"]:
            if macro["class"] is None or macro["size"] is None:
                raise ReadError(f"{where}: macro {macro['name']} has no CLASS or no SIZE")
            masters[macro["name"]] = macro
            macro = None
    if macro is not None:
        raise ReadError(f"{path}: macro {macro['name']} has no END")


def category(master):
    name = master["name"]
    kind = master["class"]
    if kind[0] == "CORE":
        if len(kind) == 1 or kind[1] in ("TIEHIGH", "TIELOW"):
            return "standard"
        if kind[1] == "SPACER":
            return "decap" if "decap" in name else "fill"
        return {"ANTENNACELL": "antenna", "WELLTAP": "tap"}.get(kind[1])
    return {"PAD": "pad ring", "COVER": "bond pad", "BLOCK": "macro"}.get(kind[0])


# Liberty: leakage and pin directions of every cell

def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    unit = None
    cells = {}
    cell = None
    pin = None
    depth = 0
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        where = f"{path}:{number}"
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{", stripped)
        if group and depth == 1 and group.group(1) == "cell":
            cell = {"leakage": None, "pins": {}}
            cells[group.group(2)] = cell
        elif group and depth == 2 and cell is not None and group.group(1) == "pin":
            pin = {"direction": None, "clock": False}
            cell["pins"][group.group(2)] = pin
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;$", stripped)
        if attribute:
            key, value = attribute.groups()
            if depth == 1 and key == "leakage_power_unit":
                match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([fpnum]?W)", value)
                if not match:
                    raise ReadError(f"{where}: cannot parse '{stripped}'")
                unit = (value, float(match.group(1)) * POWER_UNITS[match.group(2)])
            elif depth == 2 and cell is not None and key == "cell_leakage_power":
                try:
                    cell["leakage"] = float(value)
                except ValueError:
                    raise ReadError(f"{where}: cannot parse '{stripped}'")
            elif depth == 3 and pin is not None and key == "direction":
                pin["direction"] = value
            elif depth == 3 and pin is not None and key == "clock":
                pin["clock"] = value == "true"
        depth += stripped.count("{") - stripped.count("}")
        if depth < 2:
            cell = None
        if depth < 3:
            pin = None
    if depth != 0:
        raise ReadError(f"{path}: braces do not balance, the file is cut short")
    if unit is None:
        raise ReadError(f"{path}: no leakage_power_unit in the library header")
    return unit, cells


# DEF: components and the connections of nets and special nets

def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error}")
    scale = None
    declared = {}
    counted = defaultdict(int)
    components = {}
    nets = {}
    ended = set()
    section = None
    pending = []
    net = None
    connecting = False
    with handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens:
                continue
            where = f"{path}:{number}"
            if section is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(tokens[3])
                elif tokens[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if len(tokens) != 3 or not tokens[1].isdigit():
                        raise ReadError(f"{where}: cannot parse '{line.strip()}'")
                    section = tokens[0]
                    declared[section] = int(tokens[1])
                elif tokens == ["END", "DESIGN"]:
                    ended.add("DESIGN")
                continue
            if tokens == ["END", section]:
                if pending or net is not None:
                    raise ReadError(f"{where}: the last statement of {section} has no ';'")
                ended.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                pending += tokens
                if pending[-1] != ";":
                    continue
                statement, pending = pending, []
                if statement[0] != "-" or len(statement) < 4:
                    raise ReadError(f"{where}: cannot parse '{' '.join(statement)}'")
                place = None
                for index, token in enumerate(statement):
                    if token in ("PLACED", "FIXED", "COVER"):
                        try:
                            if statement[index + 1] != "(" or statement[index + 4] != ")":
                                raise ValueError
                            x = int(statement[index + 2])
                            y = int(statement[index + 3])
                            place = (x / scale, y / scale, statement[index + 5])
                        except (ValueError, IndexError, TypeError):
                            raise ReadError(f"{where}: cannot parse '{' '.join(statement)}'")
                components[statement[1]] = (statement[2], place)
                counted[section] += 1
                continue

            # nets: connections up to the first '+', then only USE matters
            if net is None:
                if tokens[0] != "-" or len(tokens) < 2:
                    raise ReadError(f"{where}: cannot parse '{line.strip()}'")
                net = nets.setdefault(tokens[1], {"use": None, "pins": []})
                counted[section] += 1
                tokens = tokens[2:]
                connecting = True
            elif not connecting and tokens[0] not in ("+", "NEW", "("):
                raise ReadError(f"{where}: cannot parse '{line.strip()}'")
            index = 0
            while connecting and index < len(tokens):
                token = tokens[index]
                if token in ("+", ";"):
                    connecting = False
                    break
                if token != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")" \
                   or (tokens[index + 1] == "*" and section != "SPECIALNETS"):
                    raise ReadError(f"{where}: cannot parse the connections in '{line.strip()}'")
                net["pins"].append((tokens[index + 1], tokens[index + 2]))
                index += 4
            if "USE" in tokens:
                position = tokens.index("USE")
                if position == 0 or tokens[position - 1] != "+" or position + 1 >= len(tokens):
                    raise ReadError(f"{where}: cannot parse '{line.strip()}'")
                net["use"] = tokens[position + 1]
            if tokens and tokens[-1] == ";":
                net = None
    if scale is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS line")
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "DESIGN"):
        if name not in ended:
            raise ReadError(f"{path}: no {name} section or no END {name}, the file may be cut short")
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if counted[name] != declared[name]:
            raise ReadError(f"{path}: {counted[name]} statements read in {name}, its header declares {declared[name]}")
    return components, nets


# group report of the spares step

def read_groups(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise ReadError(f"cannot read group report {path}: {error}")
    groups = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("spare_g"):
            continue
        match = re.match(r"spare_g(\d+) .*, (\d+) spares, \d+ inputs on (\d+) tie-offs$", line)
        if not match:
            raise ReadError(f"{path}:{number}: cannot parse '{line}'")
        groups[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if not groups:
        raise ReadError(f"{path}: no group lines")
    return groups


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


def centre(master, place):
    width, height = master["size"]
    x, y, orient = place
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def report(args):
    lines = []
    faults = []

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    unit, cells = read_liberty(args.liberty)
    components, nets = read_def(args.layout)

    # classify every instance
    counts = defaultdict(int)
    standard = []
    for name, (master_name, place) in components.items():
        master = masters.get(master_name)
        if master is None:
            raise ReadError(f"{args.layout}: no LEF macro for {master_name} of {name}")
        kind = category(master)
        if kind is None:
            raise ReadError(f"{args.layout}: no rule for LEF class {' '.join(master['class'])} of {master_name}")
        counts[kind] += 1
        if kind != "standard":
            continue
        if place is None:
            raise ReadError(f"{args.layout}: {name} is not placed")
        if master_name not in cells or cells[master_name]["leakage"] is None:
            raise ReadError(f"{args.liberty}: no cell_leakage_power for {master_name}")
        standard.append(name)

    # spares by group and kind
    spares = {}
    groups = defaultdict(list)
    revision_ties = 0
    for name in standard:
        master_name = components[name][0]
        if REVISION_TIE.search(name):
            revision_ties += 1
        if not name.startswith("spare_g"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise ReadError(f"{args.layout}: cannot parse the spare name {name}")
        group, kind = int(match.group(1)), match.group(2)
        if kind != "tieoff" and "sg13g2_" + kind != master_name:
            faults.append(f"FAIL {name}: named as {kind} but is a {master_name}")
        spares[name] = (group, kind)
        groups[group].append(name)
    if not any(kind != "tieoff" for group, kind in spares.values()):
        raise ReadError(f"{args.layout}: the layout holds no spare cells")

    if args.groups:
        expected = read_groups(args.groups)
        for group in sorted(set(expected) | set(groups)):
            found = [spares[name][1] for name in groups.get(group, [])]
            held = (sum(kind != "tieoff" for kind in found), found.count("tieoff"))
            if expected.get(group) != held:
                faults.append(f"FAIL group {group:02d}: {held[0]} spares and {held[1]} tie-offs in the layout, "
                              f"group report has {expected.get(group)}")

    # nets seen from the pins, a special net's '*' from every component
    net_of = {}
    for net_name, net in nets.items():
        for component, pin in net["pins"]:
            if component not in ("PIN", "*") and component not in components:
                raise ReadError(f"{args.layout}: net {net_name} names no component {component}")
            net_of[(component, pin)] = net_name

    def is_tieoff_net(net_name):
        for component, pin in nets[net_name]["pins"]:
            if spares.get(component, (None, None))[1] == "tieoff" \
               and cells[components[component][0]]["pins"].get(pin, {}).get("direction") == "output":
                return True
        return False

    def is_clock_net(net_name):
        net = nets[net_name]
        if net["use"] == "CLOCK":
            return True
        for component, pin in net["pins"]:
            if component in ("PIN", "*") or component in spares:
                continue
            library_cell = cells.get(components[component][0])
            if library_cell and library_cell["pins"].get(pin, {}).get("clock"):
                return True
        return False

    # ties of every spare
    # A spare whose output drives a net has been used by a fix: its pins are
    # the fix's, and it no longer counts as free.
    inputs = 0
    outputs = 0
    used = []
    for name, (group, kind) in sorted(spares.items()):
        if kind == "tieoff":
            continue
        pins = cells[components[name][0]]["pins"]
        if not pins:
            raise ReadError(f"{args.liberty}: no pins for {components[name][0]}")
        driven = [pin for pin, data in pins.items() if data["direction"] == "output"
                  and net_of.get((name, pin)) is not None and len(nets[net_of[(name, pin)]]["pins"]) > 1]
        if driven:
            for pin in driven:
                net_name = net_of[(name, pin)]
                drivers = [(component, other) for component, other in nets[net_name]["pins"]
                           if component not in ("PIN", "*")
                           and cells.get(components[component][0], {}).get("pins", {}).get(other, {}).get("direction") == "output"]
                if len(drivers) > 1:
                    faults.append(f"FAIL {name} output {pin} is connected to net {net_name}")
            used.append(name)
            continue
        for pin, data in sorted(pins.items()):
            net_name = net_of.get((name, pin), net_of.get(("*", pin)))
            if data["direction"] == "input":
                inputs += 1
                if net_name is None:
                    faults.append(f"FAIL {name} input {pin} is unconnected, not on a tie-off net")
                    continue
                if not is_tieoff_net(net_name):
                    faults.append(f"FAIL {name} input {pin} is on net {net_name}, not on a tie-off net")
                if is_clock_net(net_name):
                    faults.append(f"FAIL {name} input {pin} is on clock net {net_name}")
            elif data["direction"] == "output":
                outputs += 1
                if net_name is not None and len(nets[net_name]["pins"]) > 1:
                    faults.append(f"FAIL {name} output {pin} is connected to net {net_name}")
            else:
                raise ReadError(f"{args.liberty}: pin {pin} of {components[name][0]} has no direction input or output")

    # size and leakage
    def area(name):
        width, height = masters[components[name][0]]["size"]
        return width * height

    def leakage(name):
        return cells[components[name][0]]["leakage"]

    by_kind = defaultdict(list)
    used_by_kind = defaultdict(int)
    for name, (group, kind) in spares.items():
        if name in used:
            used_by_kind[kind] += 1
        else:
            by_kind[kind].append(name)
    spare_names = [name for name, (group, kind) in spares.items() if kind != "tieoff"]
    for kind in used_by_kind:
        if not by_kind[kind]:
            faults.append(f"FAIL no free spare {kind} is left")
    tieoff_names = by_kind["tieoff"]
    all_spares = list(spares)
    standard_area = sum(area(name) for name in standard)
    standard_leakage = sum(leakage(name) for name in standard)
    spare_leakage = sum(leakage(name) for name in all_spares)
    unit_name, unit_watts = unit

    # distance from every logic cell to every group centre
    group_centres = {}
    for group, names in groups.items():
        points = [centre(masters[components[name][0]], components[name][1]) for name in names]
        group_centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    logic = [name for name in standard if name not in spares]
    order = sorted(group_centres)
    distances = []
    for name in logic:
        x, y = centre(masters[components[name][0]], components[name][1])
        distances.append([abs(x - group_centres[g][0]) + abs(y - group_centres[g][1]) for g in order])
    reach = {}
    for kind, names in by_kind.items():
        holders = frozenset(spares[name][0] for name in names)
        if holders not in reach:
            columns = [index for index, g in enumerate(order) if g in holders]
            nearest = [min(row[index] for index in columns) for row in distances]
            farthest = max(range(len(nearest)), key=nearest.__getitem__)
            reach[holders] = (max(nearest), percentile(nearest, PERCENTILE), logic[farthest])
    all_groups = frozenset(order)
    if all_groups not in reach:
        nearest = [min(row) for row in distances]
        farthest = max(range(len(nearest)), key=nearest.__getitem__)
        reach[all_groups] = (max(nearest), percentile(nearest, PERCENTILE), logic[farthest])

    # report
    excluded = ", ".join(f"{kind} {counts[kind]}" for kind in ("fill", "decap", "antenna", "tap", "pad ring", "bond pad", "macro"))
    lines.append(f"layout: {args.layout}")
    lines.append(f"groups: {len(groups)}")
    lines.append(f"spare cells: {len(spare_names)}")
    lines.append(f"tie-off cells: {len(tieoff_names)}")
    lines.append(f"spare and tie-off cells: {len(all_spares)}")
    lines.append(f"spare area um2: {sum(area(name) for name in spare_names):.1f}")
    lines.append(f"tie-off area um2: {sum(area(name) for name in tieoff_names):.1f}")
    lines.append(f"spare and tie-off area um2: {sum(area(name) for name in all_spares):.1f}")
    lines.append(f"standard cells: {len(standard)}")
    lines.append(f"standard cell area um2: {standard_area:.1f}")
    lines.append(f"left out of the standard cells: {excluded}")
    lines.append(f"spare and tie-off share of standard cells %: {100 * len(all_spares) / len(standard):.2f}")
    lines.append(f"spare and tie-off share of standard cell area %: {100 * sum(area(n) for n in all_spares) / standard_area:.2f}")
    lines.append(f"leakage corner: {os.path.basename(args.liberty)}")
    lines.append(f"leakage unit: {unit_name} per cell, from the library header")
    lines.append(f"spare and tie-off leakage nW: {spare_leakage * unit_watts * 1e9:.1f}")
    lines.append(f"standard cell leakage nW: {standard_leakage * unit_watts * 1e9:.1f}")
    lines.append(f"spare and tie-off share of standard cell leakage %: {100 * spare_leakage / standard_leakage:.2f}")
    lines.append(f"revision tie cells: {revision_ties} (counted as logic, not as spares)")
    lines.append(f"logic cells: {len(logic)}")
    largest, typical, farthest = reach[all_groups]
    for kind, names in by_kind.items():
        kind_largest, kind_typical, _ = reach[frozenset(spares[name][0] for name in names)]
        if kind_largest > args.max_um or kind_typical > args.p95_um:
            faults.append(f"FAIL {kind}: a logic cell lies {kind_largest:.1f} um from the nearest group with one "
                          f"(p{PERCENTILE} {kind_typical:.1f} um), over the bounds of {args.max_um:.0f} and {args.p95_um:.0f} um")
    farthest = farthest.replace("\\", "")
    lines.append(f"largest distance to a group um: {largest:.1f} ({farthest})")
    lines.append(f"p{PERCENTILE} distance to a group um: {typical:.1f}")
    lines.append(f"spare inputs checked: {inputs}")
    lines.append(f"spare outputs checked: {outputs}")
    lines.append(f"used spares: {len(used)}" + (f" ({', '.join(name.replace(chr(92), '') for name in used)})" if used else ""))
    lines.append("")

    lines.append("The table counts the free spares. Distances are Manhattan, from a logic cell's centre to the")
    lines.append("centre of the nearest group")
    lines.append(f"that holds the kind. The p{PERCENTILE} figure is by nearest rank over {len(logic)} logic cells.")
    header = f"{'kind':<12} {'cells':>6} {'groups':>6} {'area_um2':>9} {'leakage_nW':>10} {'max_um':>7} {'p' + str(PERCENTILE) + '_um':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    for kind in sorted(by_kind, key=lambda kind: (kind == "tieoff", kind)):
        names = by_kind[kind]
        holders = frozenset(spares[name][0] for name in names)
        largest, typical, _ = reach[holders]
        lines.append(f"{kind:<12} {len(names):>6} {len(holders):>6} {sum(area(n) for n in names):>9.1f} "
                     f"{sum(leakage(n) for n in names) * unit_watts * 1e9:>10.2f} {largest:>7.1f} {typical:>7.1f}")
    lines.append(f"{'total':<12} {len(all_spares):>6} {len(groups):>6} {sum(area(n) for n in all_spares):>9.1f} "
                 f"{spare_leakage * unit_watts * 1e9:>10.2f}")
    lines.append("")

    if faults:
        lines += faults
        lines.append(f"SPARES FAIL: {len(faults)} faults")
    else:
        lines.append(f"PASS spare inputs: {inputs} on tie-off nets, none on a clock net")
        lines.append(f"PASS spare outputs: {outputs} unconnected")
        lines.append("SPARES PASS")
    return lines, not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--groups", help="group report of the spares step")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-um", type=float, default=1000.0, help="bound on the distance from any logic cell to a group")
    parser.add_argument("--p95-um", type=float, default=350.0, help="bound on that distance for 95%% of the logic cells")
    args = parser.parse_args()
    try:
        lines, passed = report(args)
    except ReadError as error:
        lines, passed = [f"FAIL {error}", "SPARES FAIL"], False
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
