#!/usr/bin/env python3
"""Hold a placed (or later) layout of sundial_chip and the flow's settings to the floorplan."""

import argparse
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
KEEPOUT_SIDE = 350.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["TopMetal1", "TopMetal2"]
CHANNEL_RANGE = (100.0, 140.0)
SPINE_RANGE = (180.0, 220.0)
SCAN_CHAINS = 4

# Pads of each side are compared in this direction, which is the order of
# the side's list in the RTL.
SIDE_ORDER = {"west": "north to south", "south": "west to east", "east": "south to north", "north": "west to east"}

ROTATED = {"W", "E", "FW", "FE"}
ORIENTATION_NAME = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, text):
        self.lines.append(f"     {text}")


def lef_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    files = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    files += [os.path.join(sram, name + ".lef") for name in (
        "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist",
        "RM_IHPSG13_1P_256x48_c2_bm_bist")]
    return files


def read_masters(files):
    masters = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        status, x, y, orientation = ("UNPLACED", 0, 0, "N") if not place else (
            place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2), "status": status, "x": x / scale, "y": y / scale, "orientation": orientation}

    blockages = []
    for item in statements(section(text, "BLOCKAGES")):
        layer = re.search(r"-\s+LAYER\s+(\S+)", item)
        kind = layer.group(1) if layer else ("SOFT" if "+ SOFT" in item else "PLACEMENT") if "PLACEMENT" in item else "OTHER"
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            blockages.append((kind, [int(value) / scale for value in rect.groups()]))

    special = defaultdict(set)
    for item in statements(section(text, "SPECIALNETS")):
        name = re.match(r"-\s+(\S+)", item).group(1)
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", item):
            if int(wire.group(2)) > 0:
                special[name].add(wire.group(1))

    nets = {}
    for item in statements(section(text, "NETS")):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        head = item.split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wires = []
        routing = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s+(.*?)(?=\+\s*[A-Z]|$)", item, re.S)
        for segment in re.split(r"\bNEW\b", routing.group(1)) if routing else []:
            tokens = segment.split()
            if not tokens:
                continue
            points = []
            for point in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", segment):
                x = points[-1][0] if point.group(1) == "*" else int(point.group(1)) / scale
                y = points[-1][1] if point.group(2) == "*" else int(point.group(2)) / scale
                points.append((x, y))
            wires.append((tokens[0], points))
        nets[name] = {"pins": pins, "wires": wires}

    return {"die": die, "rows": rows, "components": components, "blockages": blockages,
            "special": special, "nets": nets}


def box_of(component, masters):
    width, height, _ = masters[component["master"]]
    if component["orientation"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def rtl_pad_sides(path):
    sides = {}
    side = None
    for line in open(path):
        heading = re.match(r"\s*//\s*(west|south|east|north) side", line)
        if heading:
            side = heading.group(1)
            sides[side] = []
            continue
        pad = re.match(r"\s*\(\*\s*keep\s*\*\)\s*sg13g2_IOPad\w+\s+(pad_\w+)", line)
        if pad and side:
            sides[side].append(pad.group(1))
    return sides


def utilization_of(layout, masters, core):
    cell_area = 0.0
    macro_area = 0.0
    for component in layout["components"].values():
        width, height, kind = masters[component["master"]]
        if kind == "BLOCK":
            macro_area += width * height
        elif kind == "CORE" and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * (cell_area + macro_area) / (core_area - KEEPOUT_SIDE ** 2), cell_area, macro_area, core_area


# The core is sized for the netlist that enters placement, scan flops
# included. What the clock tree and the repairs add later is only reported.
def check_utilization(report, start, layout, masters, core, target):
    utilization, cell_area, macro_area, core_area = utilization_of(start, masters, core)
    report.check("utilization at the start", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of the core less the keep-out (target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}); "
                 f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    utilization, cell_area, _, _ = utilization_of(layout, masters, core)
    report.note(f"utilization of this layout {utilization:.1f}%, cells {cell_area:.0f} um2")


def check_keepout(report, layout, masters, keepout):
    inside = [name for name, component in layout["components"].items()
              if masters[component["master"]][2] in ("CORE", "BLOCK") and overlaps(box_of(component, masters), keepout)]
    report.check("keep-out cells", not inside,
                 f"{len(inside)} cells or macros in the keep-out" + (f", such as {inside[0]}" if inside else ""))

    rows = [row for row in layout["rows"] if row[0] < keepout[2] and keepout[0] < row[2] and keepout[1] <= row[1] < keepout[3]]
    report.check("keep-out rows", not rows, f"{len(rows)} rows reach into the keep-out")

    placement = any(kind == "PLACEMENT" and covers(rect, keepout) for kind, rect in layout["blockages"])
    report.check("keep-out placement blockage", placement, "a hard placement blockage covers it" if placement else "no hard placement blockage covers it")
    for layer in SIGNAL_LAYERS:
        blocked = any(kind == layer and covers(rect, keepout) for kind, rect in layout["blockages"])
        report.check(f"keep-out routing blockage {layer}", blocked, "covered" if blocked else "not covered")

    crossing = []
    for name, net in layout["nets"].items():
        for layer, points in net["wires"]:
            for start, end in zip(points, points[1:] or points):
                segment = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
                if overlaps((segment[0] - 1e-3, segment[1] - 1e-3, segment[2] + 1e-3, segment[3] + 1e-3), keepout):
                    crossing.append(name)
                    break
    crossing = sorted(set(crossing))
    report.check("keep-out signal wires", not crossing,
                 f"{len(crossing)} signal nets wired in the keep-out" + (f", such as {crossing[0]}" if crossing else ""))


def check_pads(report, layout, masters, rtl_path, keepout, east_reach):
    die = layout["die"]
    expected = rtl_pad_sides(rtl_path)
    placed = defaultdict(list)
    for name, component in layout["components"].items():
        if not name.startswith("pad_") or masters[component["master"]][2] != "PAD":
            continue
        box = box_of(component, masters)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0], "south": centre[1] - die[1], "north": die[3] - centre[1]}
        side = min(distances, key=distances.get)
        along = {"west": -centre[1], "south": centre[0], "east": centre[1], "north": centre[0]}[side]
        placed[side].append((along, name, box))

    for side in ("west", "south", "east", "north"):
        order = [name for _, name, _ in sorted(placed[side])]
        want = expected.get(side, [])
        if order == want:
            report.check(f"pads {side}", True, f"{len(order)} pads in the pad list's order, {SIDE_ORDER[side]}")
        else:
            missing = [name for name in want if name not in order]
            extra = [name for name in order if name not in want]
            first = next((index for index, (a, b) in enumerate(zip(order, want)) if a != b), None)
            report.check(f"pads {side}", False,
                         f"{len(order)} pads, {len(want)} in the list; missing {missing[:3]}, foreign {extra[:3]}"
                         + (f", {order[first]} stands where the list has {want[first]}" if first is not None else ""))

        boxes = sorted(placed[side])
        for (_, left, left_box), (_, right, right_box) in zip(boxes, boxes[1:]):
            if any(re.match(r"pad_(io)?v(dd|ss)_", name) for name in (left, right)):
                if side in ("west", "east"):
                    gap = max(left_box[1], right_box[1]) - min(left_box[3], right_box[3])
                else:
                    gap = max(left_box[0], right_box[0]) - min(left_box[2], right_box[2])
                if gap < 1.0 - 1e-3:
                    report.check(f"pad filler {left} {right}", False, f"supply pad abuts a pad ({gap:.2f} um apart)")

    # A small die lets the top east signal pads reach a little past the
    # keep-out's south edge; their wires must still stay out of it.
    east_signal = [name for _, name, box in placed["east"] if not re.match(r"pad_(io)?v(dd|ss)_", name) and box[3] > keepout[1] + east_reach]
    where = "south of the keep-out" if east_reach == 0 else f"within {east_reach:.0f} um of the keep-out's south edge"
    report.check(f"east signal pads {where}", not east_signal, f"{len(east_signal)} east signal pads reach past it {east_signal[:3]}")
    north = [name for _, name, box in placed["north"] if box[2] > keepout[0]]
    report.check("north pads west of the keep-out", not north, f"{len(north)} north pads reach past it {north[:3]}")


def check_macros(report, layout, masters, core, bank_count, columns):
    macros = {name: component for name, component in layout["components"].items() if masters[component["master"]][2] == "BLOCK"}
    turned = [f"{name} {ORIENTATION_NAME.get(c['orientation'], c['orientation'])}" for name, c in macros.items() if c["orientation"] in ROTATED]
    report.check("macro rotation", not turned, f"{len(macros)} macros, {len(turned)} turned by 90 degrees {turned[:2]}")
    fixed = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM", "COVER")]
    report.check("macros fixed", not fixed, f"{len(fixed)} macros not fixed {fixed[:2]}")

    # Bank k is in pair column k % columns and pair row k // columns, counted
    # from the southwest. Generated names carry the unit's number in brackets.
    banks = {}
    for name, component in macros.items():
        match = re.search(r"bank\[?([0-9]+)\]?[./](.*[./])?u_buf([01])[./]u_macro$", name)
        if match and int(match.group(1)) < bank_count:
            banks[(int(match.group(1)), int(match.group(3)))] = box_of(component, masters) + (component["orientation"],)
    if len(banks) != 2 * bank_count:
        report.check("bank pairs", False, f"{len(banks)} bank macros found, {2 * bank_count} expected")
        return
    for bank in range(bank_count):
        upper, lower = banks[(bank, 0)], banks[(bank, 1)]
        channel = upper[1] - lower[3]
        good = upper[4] == "N" and lower[4] == "FS" and abs(upper[0] - lower[0]) < 1e-3 and CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]
        report.check(f"bank {bank} pair", good,
                     f"buffer 0 {ORIENTATION_NAME[upper[4]]} over buffer 1 {ORIENTATION_NAME[lower[4]]}, channel {channel:.1f} um")
    for bank in range(bank_count - columns):
        back = banks[(bank + columns, 1)][1] - banks[(bank, 0)][3]
        above = f" above bank {bank}" if bank >= columns else ""
        report.check(f"pair rows back to back, column {bank % columns}{above}", 0.0 <= back <= 10.0,
                     f"{back:.2f} um between the pair rows")
    for column in range(columns - 1):
        spine = banks[(column + 1, 0)][0] - banks[(column, 0)][2]
        report.check("spine" if columns == 2 else f"spine {column}", SPINE_RANGE[0] <= spine <= SPINE_RANGE[1],
                     f"{spine:.1f} um between the pair columns")

    array_south = min(box[1] for box in banks.values())
    spectrum = sorted(name for name in macros if re.search(r"u_spectrum[./](.*[./])?u_macro$", name))
    for name, component in macros.items():
        box = box_of(component, masters)
        if name in spectrum:
            label = "spectrum store" if len(spectrum) == 1 else f"spectrum store {spectrum.index(name)}"
            report.check(label, component["orientation"] == "FS" and box[3] <= array_south,
                         f"{ORIENTATION_NAME[component['orientation']]} (pins up) south of the bank array")
        lane = re.search(r"gate\[?([01])\]?[./](.*[./])?u_macro$", name) if re.match(r"RM_IHPSG13_1P_\d+x16_", component["master"]) else None
        if lane:
            edge = abs(box[0] - core[0]) < 1e-3 if lane.group(1) == "0" else abs(box[1] - core[1]) < 1e-3
            report.check(f"skew table {lane.group(1)}", edge, "on the west edge" if lane.group(1) == "0" else "on the south edge")


def check_layers(report, layout, flow_dir):
    settings = ""
    for name in ("setup.tcl", "floorplan.tcl", "place.tcl"):
        path = os.path.join(flow_dir, name)
        if os.path.exists(path):
            settings += open(path).read()
    ranges = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", settings)
    good = bool(ranges) and all(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS for low, high in ranges)
    report.check("flow signal layers", good, ", ".join(f"{low} to {high}" for low, high in ranges) or "no set_routing_layers")

    used = set()
    for net in layout["nets"].values():
        used.update(layer for layer, _ in net["wires"])
    report.check("signal wire layers", used <= set(SIGNAL_LAYERS), f"signal wires on {sorted(used) or 'no layer yet'}")

    grid_text = open(os.path.join(flow_dir, "grid.tcl")).read()
    ring_layers = re.findall(r"add_pdn_ring\s.*?-layers\s+\{([^}]*)\}", grid_text, re.S)
    mesh = re.findall(r"add_pdn_stripe\s+-grid\s+core_grid\s+-layer\s+(\S+)\s+-width\s+\S+\s+-pitch", grid_text)
    good = bool(ring_layers) and all(sorted(layers.split()) == GRID_LAYERS for layers in ring_layers) and sorted(mesh) == GRID_LAYERS
    report.check("flow grid layers", good, f"ring on {ring_layers}, core straps on {mesh}")
    for supply in ("VDD", "VSS"):
        layers = layout["special"].get(supply, set())
        good = set(GRID_LAYERS) <= layers and layers <= {"Metal1", "Metal5"} | set(GRID_LAYERS)
        report.check(f"grid {supply}", good, f"wires on {sorted(layers)}")


def check_chains(report, layout, masters):
    components = layout["components"]
    pin_net = {}
    loads = defaultdict(list)
    for name, net in layout["nets"].items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = name
            loads[name].append((inst, pin))

    # spare flops stay off the chains until a fix uses them (their Q gets a load)
    spare_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf") and name.startswith("spare_g")
                   and len(loads.get(pin_net.get((name, "Q")), [])) <= 1}
    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")} - spare_flops

    # The next stop of a chain: the scan input of a scan flop or the chain's
    # tail buffer, reached through the buffers and inverters that repair put
    # on the net. The second value counts the inverters on the way.
    def next_stop(net, chain):
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, inversions = frontier.pop(0)
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst in scan_flops and pin == "SCD":
                    return inst, inversions
                if re.search(rf"u_scan_tail[./]u_tail{chain}$", inst) and pin == "A":
                    return "tail", inversions
            for inst, pin in loads.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if pin != "A" or "u_scan_tail" in inst:
                    continue
                if re.match(r"sg13g2_(buf|dlygate)", master):
                    frontier.append((pin_net.get((inst, "X")), inversions))
                elif re.match(r"sg13g2_inv", master):
                    frontier.append((pin_net.get((inst, "Y")), inversions + 1))
        return None, 0

    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = pin_net.get((f"pad_scan_in_{chain}", "p2c"))
        count = 0
        inverting = 0
        last = None
        ended = False
        while True:
            stop, inversions = next_stop(net, chain)
            inverting += inversions % 2
            if stop == "tail":
                ended = True
                break
            if stop is None or stop in seen:
                break
            seen.add(stop)
            count += 1
            last = stop
            net = pin_net.get((stop, "Q"))
        lengths.append(count)
        good = ended and count > 0 and not re.search(r"stage1_q", last or "")
        report.check(f"scan chain {chain}", good,
                     f"{count} flops from scan_in[{chain}]" + (" to its tail buffer" if ended else ", not reaching its tail buffer")
                     + (f", {inverting} inverting links" if inverting else "")
                     + (f", ending on the synchronizer stage {last}" if last and re.search(r"stage1_q", last) else ""))
    if lengths:
        spread = max(lengths) - min(lengths)
        report.check("scan chain balance", spread <= max(2, max(lengths) // 100), f"lengths {lengths}")
    off = len(scan_flops - seen)
    report.check("scan flops on chains", off == 0, f"{len(scan_flops)} scan flops, {off} on no chain"
                 + (f", {len(spare_flops)} free spare flops left off" if spare_flops else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start-def", help="the layout that enters placement (default: --def)")
    parser.add_argument("--rtl", default="rtl/sundial_chip.sv")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--report")
    parser.add_argument("--target-utilization", type=float, default=TARGET_UTILIZATION,
                        help="starting utilization of the part's floorplan, in percent")
    parser.add_argument("--east-pad-reach", type=float, default=0.0,
                        help="how far, in um, east signal pads may reach past the keep-out's south edge")
    parser.add_argument("--banks", type=int, default=4, help="histogram banks, each a pair of macros")
    parser.add_argument("--bank-columns", type=int, default=2, help="columns of bank pairs in the array")
    args = parser.parse_args()

    masters = read_masters(lef_files())
    layout = read_def(args.def_path)
    start = read_def(args.start_def) if args.start_def else layout
    unknown = sorted({c["master"] for c in list(layout["components"].values()) + list(start["components"].values())} - set(masters))
    report = Report()
    report.check("masters", not unknown, f"{len(unknown)} masters without a LEF {unknown[:3]}")
    if unknown:
        for component in list(layout["components"].values()) + list(start["components"].values()):
            masters.setdefault(component["master"], (0.0, 0.0, "UNKNOWN"))

    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + 3.78) if rows else tuple(layout["die"])
    keepout = (core[2] - KEEPOUT_SIDE, core[3] - KEEPOUT_SIDE, core[2], core[3])
    report.note(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um, keep-out from {keepout[0]:.2f} {keepout[1]:.2f}")

    check_utilization(report, start, layout, masters, core, args.target_utilization)
    check_keepout(report, layout, masters, keepout)
    check_pads(report, layout, masters, args.rtl, keepout, args.east_pad_reach)
    check_macros(report, layout, masters, core, args.banks, args.bank_columns)
    check_layers(report, layout, args.flow)
    check_chains(report, layout, masters)

    verdict = "FLOORPLAN CHECK " + ("PASS" if report.failures == 0 else f"FAIL ({report.failures} failed)")
    text = "\n".join(report.lines + [verdict]) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
