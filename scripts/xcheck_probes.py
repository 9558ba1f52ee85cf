#!/usr/bin/env python3
"""Probe list of the X check: the control pins of a sundial_chip netlist, as an include for its testbench."""

import argparse
import sys

import netlist

# Enables and clocks of each macro port. An unknown MEN or WEN makes the
# kit's model skip the access without a warning.
MACRO_PINS = ("CLK", "MEN", "WEN", "REN", "BIST_EN", "BIST_CLK", "BIST_MEN", "BIST_WEN", "BIST_REN")
PAD_ENABLES = ("pad_spi_miso", "pad_tdo")


def reference(instance, pin):
    return f"dut.\\{instance} .{pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--macros", type=int, default=11, help="SRAM macros that the part has")
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist, netlist.read_liberty(netlist.liberty_files()))
    probes = [(f"status[{bit}]", f"status[{bit}]") for bit in range(4)]
    for pad in PAD_ENABLES:
        if pad not in design.instances:
            print(f"FAIL X check probes: no instance {pad} in {args.netlist}")
            return 1
        probes.append((reference(pad, "c2p_en"), f"{pad}/c2p_en"))

    macros = 0
    gates = 0
    for name in sorted(design.instances):
        kind = design.kind(name)
        if kind == "macro":
            macros += 1
            cell = design.cells[design.master(name)]
            for port in ("A", "B"):
                for pin in MACRO_PINS:
                    if f"{port}_{pin}" in cell.inputs:
                        probes.append((reference(name, f"{port}_{pin}"), f"{name}/{port}_{pin}"))
        elif kind == "clock_gate":
            gates += 1
            probes.append((reference(name, "GATE"), f"{name}/GATE"))

    if macros != args.macros or gates == 0:
        print(f"FAIL X check probes: {macros} macros and {gates} clock gates in {args.netlist}")
        return 1

    with open(args.output, "w") as output:
        output.write(f"localparam int PROBES = {len(probes)};\n\n")
        output.write("task automatic sample_probes();\n")
        for index, (signal, label) in enumerate(probes):
            output.write(f"  probe({index}, {signal}, \"{label}\");\n")
        output.write("endtask\n")
    print(f"X check probes: {len(probes)} pins (4 status, 2 pad enables, {macros} macros, {gates} clock gates)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
