#!/usr/bin/env python3
"""Macro enables of sundial_chip over the idle and partial-load windows, from their activity dumps."""

import argparse
import sys

ENABLES = ("A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN")

# macro instances by column count: banks 4 to 7 of the 512-column part stand
# in a block of their own, and its tables and spectrum macros in generate blocks
BANK_MACROS = {}
MACROS = []


def name_macros(columns):
    banks = columns // 64
    for bank in range(banks):
        prefix = "u_core.g_upper." if bank >= 4 else "u_core."
        BANK_MACROS[bank] = [f"{prefix}u_bank{bank}.u_buf{buffer}.u_macro" for buffer in range(2)]
        MACROS.extend(BANK_MACROS[bank])
    if columns == 256:
        MACROS.extend(["u_core.u_gate0.u_skew.u_macro", "u_core.u_gate1.u_skew.u_macro", "u_core.u_spectrum.u_ram.u_macro"])
    else:
        MACROS.extend([f"u_core.u_gate{lane}.g_skew_{columns}.u_skew.u_macro" for lane in range(2)])
        MACROS.extend([f"u_core.u_spectrum.g_macro[{index}].u_ram.u_macro" for index in range(columns // 256)])


def bank_macros():
    return [macro for bank in sorted(BANK_MACROS) for macro in BANK_MACROS[bank]]


def enabled_macros(path, scope):
    """Each macro's enable pins in the dump, and the ones that were ever 1 or unknown."""
    codes = {}
    stack = []
    with open(path) as dump:
        for line in dump:
            if line.startswith("$scope"):
                stack.append(line.split()[2].lstrip("\\"))
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                instance = ".".join(stack)
                if fields[4] in ENABLES and instance.startswith(scope + "."):
                    macro = instance[len(scope) + 1:]
                    if macro in MACROS:
                        codes.setdefault(fields[3], []).append((macro, fields[4]))
            elif line.startswith("$enddefinitions"):
                break

        pins = {}
        for entries in codes.values():
            for macro, pin in entries:
                pins.setdefault(macro, set()).add(pin)
        active = {}
        for line in dump:
            if line[0] in "1xXzZ":
                code = line[1:].rstrip()
                for macro, pin in codes.get(code, []):
                    active.setdefault(macro, set()).add(f"{pin}={line[0]}")
    return pins, active


def complete(pins):
    missing = [macro for macro in MACROS if not {"A_MEN", "A_BIST_MEN"} <= pins.get(macro, set())]
    missing += [macro for macro in bank_macros() if not {"B_MEN", "B_BIST_MEN"} <= pins.get(macro, set())]
    return missing


def describe(active):
    return "; ".join(f"{macro} {' '.join(sorted(values))}" for macro, values in sorted(active.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", help="activity dump of the idle window")
    parser.add_argument("--partial", help="activity dump of the partial-load window")
    parser.add_argument("--masked", type=int, nargs="+", default=[], help="banks masked in the partial-load run")
    parser.add_argument("--scope", default="power_dump.bench.dut")
    parser.add_argument("--columns", type=int, choices=(256, 512), default=256)
    args = parser.parse_args()
    name_macros(args.columns)

    failed = False
    if not args.idle and not args.partial:
        print("FAIL macro enables: no activity dump given")
        return 1

    if args.idle:
        pins, active = enabled_macros(args.idle, args.scope)
        missing = complete(pins)
        if missing:
            print(f"FAIL macro enables idle: enable pins of {len(missing)} macros not in {args.idle}, such as {missing[0]}")
            failed = True
        elif active:
            print(f"FAIL macro enables idle: {len(active)} of {len(MACROS)} macros enabled: {describe(active)}")
            failed = True
        else:
            print(f"PASS macro enables idle: none of {len(MACROS)} macros enabled (MEN and BIST_MEN never 1 or unknown)")

    if args.partial:
        if not args.masked:
            print("FAIL macro enables partial: no masked bank named")
            return 1
        pins, active = enabled_macros(args.partial, args.scope)
        missing = complete(pins)
        masked = [macro for bank in args.masked for macro in BANK_MACROS.get(bank, [])]
        busy = {macro: values for macro, values in active.items() if macro in masked}
        working = [macro for macro in bank_macros() if macro not in masked and macro in active]
        if missing:
            print(f"FAIL macro enables partial: enable pins of {len(missing)} macros not in {args.partial}, such as {missing[0]}")
            failed = True
        elif not working:
            print("FAIL macro enables partial: no unmasked bank's macro is enabled, so the window holds no load")
            failed = True
        elif busy:
            print(f"FAIL macro enables partial: {len(busy)} of {len(masked)} macros of masked banks enabled: {describe(busy)}")
            failed = True
        else:
            print(f"PASS macro enables partial: none of the {len(masked)} macros of banks {' '.join(map(str, args.masked))} "
                  f"enabled, while {len(working)} macros of the other banks are")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
