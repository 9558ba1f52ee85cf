#!/usr/bin/env python3
"""Standard-cell power of sundial_chip by unit and by clock gate, from the per-cell power of bench windows."""

import argparse
import re
import sys
from collections import defaultdict

import netlist

CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK", "BIST_CLK"}
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "wire")
UNIT_NAMES = {
    "u_core.u_rx0": "receiver 0", "u_core.u_rx1": "receiver 1",
    "u_core.u_gate0": "gate unit 0", "u_core.u_gate1": "gate unit 1",
    "u_core.u_tracker": "tracker", "u_core.u_xbar": "crossbar",
    "u_core.u_bank0": "bank 0", "u_core.u_bank1": "bank 1", "u_core.u_bank2": "bank 2", "u_core.u_bank3": "bank 3",
    "u_core.u_fitter": "fitter", "u_core.u_spectrum": "spectrum store",
    "u_core.u_regs": "register file", "u_core.u_spi": "SPI target", "u_core.u_tap": "TAP",
    "u_core.u_mbist": "BIST control", "u_core.u_clkrst": "clock and reset", "u_core.u_status": "status",
    "u_core.u_scan_tail": "status",
}
ROW_ORDER = list(dict.fromkeys(UNIT_NAMES.values())) + ["clock tree, ungated", "clock tree, gated", "hold buffers",
                                                         "repair buffers", "other"]


def read_cells(path):
    """name -> (master, internal, switching, leakage, toggle rate) in mW and toggles per ns."""
    cells = {}
    for line in open(path):
        name, master, internal, switching, leakage, density = line.split()
        cells[name.replace("\\", "")] = (master, float(internal) * 1e3, float(switching) * 1e3,
                                         float(leakage) * 1e3, float(density) * 1e-9)
    return cells


def named_unit(name):
    match = re.match(r"(u_core\.u_\w+?)[.\[]", name + ".")
    return match.group(1) if match and match.group(1) in UNIT_NAMES else None


def clock_network(design):
    """Buffers, inverters, muxes and gates on the way from the clock pads to every clock pin."""
    nets = set()
    for name, (master, pins) in design.instances.items():
        kind = design.kind(name)
        if kind in ("flop", "latch", "clock_gate", "macro"):
            for pin in CLOCK_PINS & set(pins):
                nets.update(pins[pin])
    cells = set()
    pending = list(nets)
    while pending:
        driver = design.drivers.get(pending.pop())
        if driver is None or driver[0] in cells:
            continue
        name = driver[0]
        kind = design.kind(name)
        if kind == "clock_gate":
            inputs = ["CLK"]
        elif kind == "logic" and (design.is_buffer(name) or "clock_mux" in name):
            inputs = [pin for pin in design.instances[name][1] if pin in design.cells[design.master(name)].inputs]
        else:
            continue
        cells.add(name)
        for pin in inputs:
            for net in design.instances[name][1].get(pin, []):
                if net not in nets:
                    nets.add(net)
                    pending.append(net)
    return cells


def gate_of(design, name, clock_cells, memo):
    """The nearest clock gate above a cell's clock pin, 'spi' for the SPI clock, else 'ungated'."""
    if name in memo:
        return memo[name]
    pins = design.instances[name][1]
    net = next((pins[pin][0] for pin in ("CLK", "A", "A0") if pin in pins and pins[pin]), None)
    result = "ungated"
    for _ in range(100):
        driver = design.drivers.get(net)
        if driver is None or driver[0] not in clock_cells:
            break
        if design.kind(driver[0]) == "clock_gate":
            result = driver[0]
            break
        if "clock_mux" in driver[0]:
            result = "spi"
            break
        net = design.instances[driver[0]][1].get("A", [None])[0]
    memo[name] = result
    return result


def assign_units(design, names, clock_cells):
    """Unit of every cell: its name's unit, or else the unit of most of the cells it drives."""
    units = {name: named_unit(name) for name in names}
    for _ in range(50):
        changed = False
        for name in names:
            if units[name] is not None or name not in design.instances:
                continue
            votes = defaultdict(int)
            master = design.cells.get(design.master(name))
            if master is None:
                continue
            for pin in master.outputs:
                for net in design.instances[name][1].get(pin, []):
                    for load, _, _ in design.loads.get(net, []):
                        if units.get(load):
                            votes[units[load]] += 1
            if votes:
                units[name] = max(sorted(votes), key=votes.get)
                changed = True
        if not changed:
            break
    return units


def row_of(name, unit, clock_cells, design, memo):
    if name in clock_cells and design.kind(name) != "clock_gate" and named_unit(name) is None:
        return "clock tree, ungated" if gate_of(design, name, clock_cells, memo) == "ungated" else "clock tree, gated"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return UNIT_NAMES.get(unit, "other")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--window", nargs=2, action="append", metavar=("NAME", "CELLS"), required=True,
                        help="a window's name and its per-cell power file")
    parser.add_argument("--gates", type=int, default=25, help="clock-gate groups to list")
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist, netlist.read_liberty(netlist.liberty_files()))
    windows = [(name, read_cells(path)) for name, path in args.window]
    clock_cells = clock_network(design)
    names = []
    for name, (master, *_rest) in windows[0][1].items():
        cell = design.cells.get(master)
        if cell is None or cell.kind in ("macro", "pad") or master.startswith(("sg13g2_IOPad", "bondpad")):
            continue
        names.append(name)
    units = assign_units(design, names, clock_cells)
    memo = {}

    # by unit, with the clock gates and flops apart from the logic
    table = defaultdict(lambda: defaultdict(float))
    split = defaultdict(lambda: defaultdict(float))
    for window, cells in windows:
        for name in names:
            master, internal, switching, leakage, _ = cells[name]
            total = internal + switching + leakage
            row = row_of(name, units[name], clock_cells, design, memo)
            kind = design.kind(name) if name in design.instances else "logic"
            part = "clock" if name in clock_cells else ("registers" if kind in ("flop", "latch") else "logic")
            table[row][window] += total
            table[row][(window, part)] += total
            split[window]["internal"] += internal
            split[window]["switching"] += switching
            split[window]["leakage"] += leakage
            split[window][part] += total
            split[window]["total"] += total

    window_names = [window for window, _ in windows]
    print("standard-cell power by unit, mW (total = clock gates and tree + registers + logic)")
    header = f"{'unit':18s}" + "".join(f"{window:>10s}" for window in window_names)
    header += "".join(f"  {window[:4]} c/r/l".rjust(24) for window in window_names)
    print(header)
    for row in ROW_ORDER:
        if row not in table:
            continue
        line = f"{row:18s}" + "".join(f"{table[row][window]:10.3f}" for window in window_names)
        for window in window_names:
            line += "  " + "/".join(f"{table[row][(window, part)]:.2f}" for part in ("clock", "registers", "logic")).rjust(22)
        print(line)
    print(f"{'total':18s}" + "".join(f"{split[window]['total']:10.3f}" for window in window_names))
    for part in ("internal", "switching", "leakage", "clock", "registers", "logic"):
        print(f"{part:18s}" + "".join(f"{split[window][part]:10.3f}" for window in window_names))

    # by clock gate: the gate, the tree below it and the cells it clocks
    groups = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(list)
    for name in names:
        kind = design.kind(name)
        if kind == "clock_gate":
            group = name
        elif kind in ("flop", "latch") or name in clock_cells:
            group = gate_of(design, name, clock_cells, memo)
            if kind in ("flop", "latch"):
                flops[group].append(name)
        else:
            continue
        for window, cells in windows:
            groups[group][window] += sum(cells[name][1:4])
    rank = window_names[1] if len(window_names) > 1 else window_names[0]
    print()
    print(f"clock-gate groups by {rank} power, mW, with the share of clock edges that each gate passes")
    print(f"{'gate':46s}{'unit':>16s}{'flops':>6s}" + "".join(f"{window:>9s}{'edges':>6s}" for window in window_names))
    for group in sorted(groups, key=lambda group: -groups[group][rank])[:args.gates]:
        unit = units.get(flops[group][0]) if flops[group] else units.get(group)
        if group in ("ungated", "spi"):
            unit = None
        line = f"{group:46s}{UNIT_NAMES.get(unit, ''):>16s}{len(flops[group]):6d}"
        for window, cells in windows:
            edges = f"{cells[group][4] / 0.2:6.2f}" if group in cells else " " * 6
            line += f"{groups[group][window]:9.3f}{edges}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
