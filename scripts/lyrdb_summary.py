#!/usr/bin/env python3
"""Count the markers of a KLayout report database by rule.

Prints one line per rule with markers and a closing PASS or FAIL line. It
fails on any marker, and on a file that is not a report database or lacks
its item list, so that a deck that stopped early never reads as clean.
"""
import argparse
import collections
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the .lyrdb file")
    parser.add_argument("--title", default="drc", help="name of the check in the output")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL {args.title}: cannot read {args.report}: {error}")
        return 1
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        print(f"FAIL {args.title}: {args.report} is not a complete report database")
        return 1

    rules = [c.findtext("name", "").strip() for c in root.find("categories").iter("category")]
    counts = collections.Counter()
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        counts[category] += 1
    for rule, count in sorted(counts.items()):
        print(f"  {rule}: {count} markers")
    total = sum(counts.values())
    if total:
        print(f"FAIL {args.title}: {total} markers in {len(counts)} of {len(rules)} rules")
        return 1
    print(f"PASS {args.title}: no marker in {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
