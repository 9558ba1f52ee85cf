#!/usr/bin/env python3
"""Share of the flops of a sundial_chip netlist whose clock passes a clock gate."""

import argparse
import sys
from collections import Counter

import netlist

MIN_SHARE = 90.0


def clock_path(design, flop):
    """Clock gates met from a flop's clock pin back to the clock's source, and that source."""
    gates = []
    net = design.net(flop, "CLK")
    for _ in range(200):
        driver = design.drivers.get(net)
        if driver is None:
            return gates, f"port {net}" if net in design.ports else f"undriven net {net}"
        name, _, _ = driver
        kind = design.kind(name)
        if kind == "clock_gate":
            gates.append(name)
            net = design.net(name, "CLK")
        elif kind == "logic" and design.is_buffer(name):
            cell = design.cells[design.master(name)]
            net = design.net(name, next(iter(cell.inputs)))
        else:
            return gates, f"{design.master(name)} {name}"
    return gates, "a loop of buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--minimum", type=float, default=MIN_SHARE)
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist, netlist.read_liberty(netlist.liberty_files()))
    if design.unknown:
        print(f"FAIL clock-gate share: cells without a Liberty view {sorted(design.unknown)[:5]}")
        return 1

    # free spare flops have their clock tied off and take no edge
    spares = [name for name in design.instances if design.kind(name) == "flop" and design.free_spare(name)]
    flops = [name for name in design.instances if design.kind(name) == "flop" and name not in spares]
    if not flops:
        print(f"FAIL clock-gate share: no flops in {args.netlist}")
        return 1

    gated = 0
    root_gated = 0
    open_gates = set()
    sources = Counter()
    ungated_sources = Counter()
    for flop in flops:
        gates, source = clock_path(design, flop)
        sources[source] += 1
        working = [gate for gate in gates if design.constant(design.net(gate, "GATE")) != 1]
        open_gates.update(gate for gate in gates if gate not in working)
        if working:
            gated += 1
            if any(".u_clkrst." in gate for gate in working):
                root_gated += 1
        else:
            ungated_sources[source] += 1

    gate_count = sum(1 for name in design.instances if design.kind(name) == "clock_gate")
    share = 100.0 * gated / len(flops)
    print(f"netlist {args.netlist}")
    print(f"flops {len(flops)}, clock gates {gate_count}, gates tied open {len(open_gates)}, free spare flops left out {len(spares)}")
    print(f"behind a clock gate {gated}, of which behind a root gate {root_gated}")
    for source, count in sources.most_common():
        print(f"clock source {source}: {count} flops, {ungated_sources[source]} of them ungated")
    verdict = "PASS" if share >= args.minimum else "FAIL"
    print(f"{verdict} clock-gate share: {share:.1f}% of {len(flops)} flops behind a clock gate (at least {args.minimum:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
