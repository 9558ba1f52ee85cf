#!/usr/bin/env python3
"""Renames the VCD identifier codes that begin with '#', which the power tool's reader takes for a time stamp."""

import argparse
import itertools
import os
import sys

CODE_CHARACTERS = [chr(c) for c in range(33, 127) if chr(c) != "#"]


def fresh_codes(used):
    for length in itertools.count(1):
        for letters in itertools.product(CODE_CHARACTERS, repeat=length):
            code = "".join(letters)
            if code not in used:
                yield code


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="rewritten in place")
    args = parser.parse_args()

    # header: every code in use, and new ones for those that begin with '#'
    header = []
    used = set()
    with open(args.vcd) as source:
        for line in source:
            header.append(line)
            words = line.split()
            if words[:1] == ["$var"] and len(words) > 3:
                used.add(words[3])
            if words[:1] == ["$enddefinitions"]:
                break
    codes = fresh_codes(used)
    renamed = {code: next(codes) for code in sorted(used) if code.startswith("#")}
    if not renamed:
        return 0

    temporary = args.vcd + ".ids"
    with open(args.vcd) as source, open(temporary, "w") as target:
        in_header = True
        for line in source:
            if in_header:
                words = line.split()
                if words[:1] == ["$var"] and len(words) > 3 and words[3] in renamed:
                    words[3] = renamed[words[3]]
                    line = " ".join(words) + "\n"
                if words[:1] == ["$enddefinitions"]:
                    in_header = False
                target.write(line)
                continue
            first = line[:1]
            if first in "01xzXZ" and line[1:2] == "#":
                code = line[1:].rstrip("\n")
                if code in renamed:
                    line = first + renamed[code] + "\n"
            elif first in "bBrR":
                value, _, code = line.rstrip("\n").partition(" ")
                if code in renamed:
                    line = value + " " + renamed[code] + "\n"
            target.write(line)
    os.replace(temporary, args.vcd)
    print(f"vcd_ids: {len(renamed)} identifier codes beginning with '#' renamed in {args.vcd}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
