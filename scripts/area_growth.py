#!/usr/bin/env python3
"""Cell area from the scan netlist to the routed chip, by cause."""

import argparse
import re
import sys

# Each AREA line of a step's log gives the cell area after one change, so the
# difference to the line before it is that change's share.
CAUSES = {
    "place_global": "global placement: timing-driven buffering",
    "place_electrical": "placement: slew, capacitance and fanout repair",
    "place_setup": "placement: setup repair",
    "clock_tree": "clock tree: buffers",
    "clock_status": "clock tree: status register buffer",
    "clock_func_electrical": "clock tree step: slew and capacitance repair (func)",
    "clock_func_setup": "clock tree step: setup repair (func)",
    "clock_func_hold": "clock tree step: hold repair (func, fast)",
    "clock_shift_hold": "clock tree step: hold repair (shift, fast)",
    "route_func_electrical": "global route: slew and capacitance repair (func)",
    "route_func_setup": "global route: setup repair (func)",
    "route_func_hold": "global route: hold repair (func, fast)",
    "route_shift_hold": "global route: hold repair (shift, fast)",
    "route_antenna": "global route: antenna diodes",
    "route_antenna_after_routing": "detailed route: antenna diodes",
    "eco_repair": "ECO: repair on extracted wires",
}
STARTS = {"place_start", "clock_start", "route_start", "eco_start"}

KINDS = [
    ("hold buffers", lambda name, master: re.match(r"hold\d+$", name)),
    ("clock buffers", lambda name, master: name.startswith(("clkbuf", "clkload", "clknet")) or name == "clkbuf_status"),
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("tie cells", lambda name, master: master.startswith("sg13g2_tie")),
    ("repair buffers", lambda name, master: re.match(r"(rebuffer|split|fanout|load|max_length|max_cap|remap|wire|input|output|eco)\d+", name)),
    ("clock gates", lambda name, master: master in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")),
    ("scan flops", lambda name, master: master.startswith("sg13g2_sdf")),
    ("other flops and latches", lambda name, master: master.startswith(("sg13g2_df", "sg13g2_dl"))),
]


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        kind = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                kind = None
            elif words[0] == "CLASS" and macro:
                kind = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]) * float(words[3]), kind)
    return sizes


def read_components(def_path):
    components = []
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                components.append((match.group(1).replace("\\", ""), match.group(2)))
    return components


def composition(def_path, sizes):
    totals = {kind: [0, 0.0] for kind, _ in KINDS}
    totals["other logic"] = [0, 0.0]
    for name, master in read_components(def_path):
        if master not in sizes:
            raise SystemExit(f"FAIL area growth: no LEF size for {master}")
        area, kind = sizes[master]
        if kind != "CORE" or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        label = next((label for label, test in KINDS if test(name, master)), "other logic")
        totals[label][0] += 1
        totals[label][1] += area
    return totals


def steps(logs):
    rows = []
    for path in logs:
        previous = None
        for line in open(path):
            match = re.match(r"AREA (\S+) cells (\d+) area_um2 ([\d.]+)", line)
            if not match:
                continue
            label, count, area = match.group(1), int(match.group(2)), float(match.group(3))
            if label in STARTS or previous is None:
                if rows and label in STARTS:
                    carried = rows[-1][3]
                    if abs(area - carried) > 1.0:
                        rows.append(("legalization and clean-up between steps", area - carried, count - rows[-1][4], area, count))
                elif not rows:
                    rows.append(("netlist entering placement", 0.0, 0, area, count))
            elif label in CAUSES or label.endswith("_end"):
                if not label.endswith("_end"):
                    rows.append((CAUSES[label], area - previous[0], count - previous[1], area, count))
                elif abs(area - previous[0]) > 1.0:
                    rows.append(("legalization and clean-up between steps", area - previous[0], count - previous[1], area, count))
            else:
                raise SystemExit(f"FAIL area growth: unknown step {label} in {path}")
            previous = (area, count)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", action="append", required=True, help="step logs in flow order")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    rows = steps(args.log)
    if not rows:
        print("FAIL area growth: no AREA lines in the logs")
        return 1
    start = rows[0][3]
    print(f"{'cause':58s} {'cells':>7s} {'um2':>10s} {'% of start':>10s}")
    for cause, area, count, _, _ in rows[1:]:
        if abs(area) >= 1.0 or count:
            print(f"{cause:58s} {count:7d} {area:10.0f} {100 * area / start:9.1f}%")
    final = rows[-1][3]
    print(f"{'netlist entering placement':58s} {rows[0][4]:7d} {start:10.0f}")
    print(f"{'after the last step':58s} {rows[-1][4]:7d} {final:10.0f} {100 * (final - start) / start:+9.1f}%")

    print()
    sizes = read_sizes(args.lef)
    totals = composition(args.def_path, sizes)
    total = sum(area for _, area in totals.values())
    print(f"{'routed cells by kind':58s} {'cells':>7s} {'um2':>10s} {'share':>10s}")
    for label, (count, area) in totals.items():
        print(f"{label:58s} {count:7d} {area:10.0f} {100 * area / total:9.1f}%")
    print(f"{'all':58s} {sum(c for c, _ in totals.values()):7d} {total:10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
