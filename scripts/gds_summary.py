#!/usr/bin/env python3
"""Cell and layer counts of the final GDS, for the release record.

Run with the Python that has the klayout module. Prints the top cell, its
outline, the number of cells and of instances in the top cell, and for each
layer the shapes drawn in the cell definitions and in the top cell itself.
Layer names come from the kit's layer properties file. It fails when the
file cannot be read, has no single top cell, or holds a layer that the
kit does not name.
"""
import argparse
import hashlib
import re
import sys

import klayout.db as kdb


def kit_layer_names(lyp):
    names = {}
    text = open(lyp, encoding="utf-8").read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>([^<@]+)</source>", text):
        layer, _, datatype = source.strip().partition("/")
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name.strip())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties file")
    args = parser.parse_args()

    names = kit_layer_names(args.lyp)
    if not names:
        print(f"FAIL gds summary: no layer names in {args.lyp}")
        return 1
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL gds summary: cannot read {args.gds}: {error}")
        return 1
    tops = list(layout.top_cells())
    if len(tops) != 1:
        print(f"FAIL gds summary: {len(tops)} top cells in {args.gds}")
        return 1
    top = tops[0]
    box = top.dbbox()
    sha = hashlib.sha256(open(args.gds, "rb").read()).hexdigest()
    print(f"file {args.gds}, sha256 {sha[:16]}")
    print(f"top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, database unit {layout.dbu} um")
    print(f"cells {layout.cells()}, instances in the top cell {top.child_instances()}")

    unnamed = []
    rows = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        in_cells = sum(cell.shapes(index).size() for cell in layout.each_cell())
        in_top = top.shapes(index).size()
        if in_cells == 0:
            continue
        name = names.get(key)
        if name is None:
            unnamed.append(f"{key[0]}/{key[1]}")
        rows.append((key, name or "?", in_cells, in_top))
    print(f"layers {len(rows)}")
    print(f"{'layer':<8} {'name':<22} {'shapes in cells':>16} {'in top cell':>12}")
    for key, name, in_cells, in_top in sorted(rows):
        print(f"{key[0]:>3}/{key[1]:<4} {name:<22} {in_cells:>16,} {in_top:>12,}")
    if unnamed:
        print(f"FAIL gds summary: layers the kit does not name: {', '.join(unnamed)}")
        return 1
    print(f"PASS gds summary: {layout.cells()} cells, {len(rows)} layers, every layer named by the kit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
