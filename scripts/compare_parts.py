#!/usr/bin/env python3
"""Two parts that share a package: the same pad list and the same LEF pins."""

import argparse
import re
import sys


def lef_macro(path):
    """Outline and pins of the one macro in a LEF: shapes by pin, antenna lines apart."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1(?=\s)", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    outline = [line.strip() for line in body.splitlines() if re.match(r"\s*(FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY)\b", line)]
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1(?=\s)", body, re.M | re.S):
        shape, antenna = [], []
        for line in pin.group(2).splitlines():
            line = " ".join(line.split())
            if not line:
                continue
            (antenna if line.startswith("ANTENNA") else shape).append(line)
        pins[pin.group(1)] = (shape, antenna)
    if not pins:
        raise ValueError(f"{path}: no PIN in MACRO {macro.group(1)}")
    return macro.group(1), outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pads", nargs=2, metavar=("FIRST", "SECOND"), required=True, help="pad lists")
    parser.add_argument("--lef", nargs=2, metavar=("FIRST", "SECOND"), required=True, help="abstracts")
    args = parser.parse_args()

    failures = []
    notes = []

    pad_lists = []
    for path in args.pads:
        with open(path) as handle:
            pad_lists.append(handle.read().splitlines())
    if not pad_lists[0] or not pad_lists[1]:
        failures.append("pad list: an empty list")
    for number, (first, second) in enumerate(zip(*pad_lists), 1):
        if first != second:
            failures.append(f"pad list line {number}: '{first.strip()}' against '{second.strip()}'")
    if len(pad_lists[0]) != len(pad_lists[1]):
        failures.append(f"pad list: {len(pad_lists[0])} lines against {len(pad_lists[1])}")

    (first_name, first_outline, first_pins), (second_name, second_outline, second_pins) = map(lef_macro, args.lef)
    if first_name != second_name:
        failures.append(f"LEF macro {first_name} against {second_name}")
    if first_outline != second_outline:
        failures.append(f"LEF outline {first_outline} against {second_outline}")
    for name in sorted(set(first_pins) | set(second_pins)):
        if name not in first_pins or name not in second_pins:
            failures.append(f"pin {name} only in {args.lef[0] if name in first_pins else args.lef[1]}")
            continue
        (first_shape, first_antenna), (second_shape, second_antenna) = first_pins[name], second_pins[name]
        if first_shape != second_shape:
            difference = [line for line in second_shape if line not in first_shape] or second_shape
            failures.append(f"pin {name} differs: {'; '.join(difference)}")
        if first_antenna != second_antenna:
            notes.append(f"pin {name}: antenna figures differ")

    for line in notes:
        print(f"note: {line}")
    for line in failures:
        print(f"FAIL {line}")
    pin_count = len(set(first_pins) | set(second_pins))
    if failures:
        print(f"FAIL parts differ in {len(failures)} items")
        return 1
    print(f"PASS pad lists equal ({len(pad_lists[0])} lines), {pin_count} LEF pins and the outline equal")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
