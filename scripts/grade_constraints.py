#!/usr/bin/env python3
"""The 111 MHz grade's SDC files, made from the 100 MHz part's and the grade's table of figures."""

import argparse
import os
import re
import shlex
import sys
from collections import defaultdict


def read_table(path):
    rows = defaultdict(list)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = shlex.split(line, posix=True)
            if len(fields) != 4 or not fields[1].isdigit() or not fields[2]:
                sys.exit(f"{path}:{number}: want a file, a count, the 100 MHz text and the grade's")
            name, count, old, new = fields
            rows[name].append((int(count), old, new, number))
    return rows


def grade_text(text, rows, name, table_path):
    # One pass over the 100 MHz text, so that a replacement is never read
    # again by a later row.
    olds = [old for _, old, _, _ in rows]
    if len(set(olds)) != len(olds):
        sys.exit(f"{table_path}: {name} has the same 100 MHz text in two rows")
    replacement = {old: new for _, old, new, _ in rows}
    found = defaultdict(int)
    pattern = re.compile("|".join(re.escape(old) for old in sorted(olds, key=len, reverse=True)))

    def replace(match):
        found[match.group(0)] += 1
        return replacement[match.group(0)]

    result = pattern.sub(replace, text)
    faults = [f"{table_path}:{number}: {name} holds {old!r} {found[old]} times, the table says {count}"
              for count, old, _, number in rows if found[old] != count]
    return result, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="constraints", help="folder of the 100 MHz SDC files")
    parser.add_argument("--figures", default="constraints/grade111/figures.txt")
    parser.add_argument("--output", required=True, help="folder for the grade's SDC files")
    args = parser.parse_args()

    table = read_table(args.figures)
    sources = sorted(name for name in os.listdir(args.source) if name.endswith(".sdc"))
    faults = [f"{args.figures}: no rows for {name}, which the grade needs" for name in sources if name not in table]
    faults += [f"{args.figures}: rows for {name}, which is not in {args.source}" for name in table if name not in sources]

    results = {}
    for name in sources:
        if name not in table:
            continue
        with open(os.path.join(args.source, name), newline="") as source:
            results[name], file_faults = grade_text(source.read(), table[name], name, args.figures)
        faults += file_faults
    if faults:
        print("\n".join(f"FAIL grade constraints: {fault}" for fault in faults))
        sys.exit(1)

    # A file is written only when it changes, because synthesis follows the
    # SDC's time stamp.
    os.makedirs(args.output, exist_ok=True)
    for name, text in results.items():
        path = os.path.join(args.output, name)
        if os.path.exists(path):
            with open(path, newline="") as current:
                if current.read() == text:
                    continue
        with open(path + ".new", "w", newline="") as output:
            output.write(text)
        os.replace(path + ".new", path)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
