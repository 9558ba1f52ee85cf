#!/usr/bin/env python3
"""Scan chain lengths of a sundial_chip netlist, traced from scan_in[i] to what status[i] shows in test mode."""

import argparse
import re
import sys

import netlist

CHAINS = 4
MAX_SPREAD = 4


def end_nets(design, chain):
    """Nets from which status[chain] follows in test mode, back through buffers, inverters and the test-mode mux."""
    test_mode = design.net("pad_test_mode", "p2c")
    ends = set()
    frontier = [design.net(f"pad_status_{chain}", "c2p")]
    while frontier:
        net = frontier.pop()
        if net is None or net in ends:
            continue
        ends.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        if design.is_buffer(name):
            cell = design.cells[design.master(name)]
            frontier.append(design.net(name, next(iter(cell.inputs))))
        elif re.match(r"sg13g2_mux2_", design.master(name)):
            select, inversions = design.net(name, "S"), 0
            for _ in range(50):
                source = design.drivers.get(select)
                if select == test_mode or source is None or not design.is_buffer(source[0]):
                    break
                cell = design.cells[design.master(source[0])]
                inversions += cell.functions[next(iter(cell.outputs))].startswith("!")
                select = design.net(source[0], next(iter(cell.inputs)))
            if select == test_mode:
                frontier.append(design.net(name, "A0" if inversions % 2 else "A1"))
    return ends


def next_stop(design, net, ends):
    """The next scan flop on a chain, or 'end', through buffers and inverters; with the inversions on the way."""
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, inversions = frontier.pop(0)
        if current is None or current in visited:
            continue
        visited.add(current)
        if current in ends:
            return "end", inversions
        for name, pin, _ in design.loads.get(current, []):
            if pin == "SCD" and design.kind(name) == "flop":
                return name, inversions
        for name, pin, _ in design.loads.get(current, []):
            if not design.is_buffer(name):
                continue
            cell = design.cells[design.master(name)]
            output = next(iter(cell.outputs))
            inverting = cell.functions[output].startswith("!")
            frontier.append((design.net(name, output), inversions + inverting))
    return None, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the lengths as the scan testbench's plusargs")
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist, netlist.read_liberty(netlist.liberty_files()))
    scan_flops = {name for name in design.instances if design.kind(name) == "flop" and "SCD" in design.instances[name][1]}
    spares = {name for name in scan_flops if design.free_spare(name)}
    scan_flops -= spares
    print(f"netlist {args.netlist}: {len(scan_flops)} scan flops")

    failed = False
    on_chains = set()
    lengths = []
    plusargs = []
    for chain in range(CHAINS):
        pad = f"pad_scan_in_{chain}"
        net = design.net(pad, "p2c") if pad in design.instances else None
        ends = end_nets(design, chain)
        count = 0
        inversions = 0
        stop = None
        while net is not None:
            stop, inverted = next_stop(design, net, ends)
            inversions += inverted
            if stop in (None, "end") or stop in on_chains:
                break
            on_chains.add(stop)
            count += 1
            net = design.net(stop, "Q")
        ended = stop == "end"
        lengths.append(count)
        plusargs += [f"+chain_length{chain}={count}", f"+chain_invert{chain}={inversions % 2}"]
        detail = f"{count} flops from scan_in[{chain}]"
        if ended:
            detail += f" to status[{chain}], {inversions} inverters on the way"
        elif stop is None:
            detail += f", then the chain reaches no scan flop and not status[{chain}]"
        else:
            detail += f", then it returns to {stop}"
        tail = f"u_core.u_scan_tail.u_tail{chain}"
        if tail not in design.instances:
            detail += f" (no tail buffer {tail})"
        print(f"{'PASS' if ended else 'FAIL'} scan chain {chain}: {detail}")
        failed |= not ended or count == 0

    spread = max(lengths) - min(lengths)
    off = len(scan_flops - on_chains)
    print(f"{len(on_chains)} scan flops on the chains, {off} on none, {len(spares)} free spare flops left off")
    balanced = spread <= MAX_SPREAD
    print(f"{'PASS' if balanced else 'FAIL'} scan chain balance: lengths {lengths}, spread {spread} (at most {MAX_SPREAD})")
    failed |= not balanced

    if args.plusargs:
        with open(args.plusargs, "w") as output:
            output.write("\n".join(plusargs) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
