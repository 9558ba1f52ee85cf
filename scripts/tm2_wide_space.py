#!/usr/bin/env python3
"""The kit's rule TM2.bR on a GDS, as its rule table states it.

TM2.bR: the space of TopMetal2 lines, where at least one line is wider than
5.0 um and the parallel run is more than 50.0 um, is at least 5.0 um (not
checked inside IND regions). The kit's KLayout deck runs the rule as a
separation between TopMetal2 and its own wide part, which finds nothing, so
this script measures it itself: every pair of TopMetal2 edges (drawing,
134/0, merged, less IND 27/0) closer than 5.0 um whose projection on each
other is over 50.0 um, kept where one of the two edges lies on a part of a
line that is wider than 5.0 um and that part alone still runs over 50.0 um
beside the other edge.

Prints each marker as the centre of its edge pair, then PASS or FAIL, and
fails on a file it cannot read, a missing top cell, or a layout with no
TopMetal2.
"""
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def overlap(a, b):
    """Length of the projection of edge a on edge b, for parallel edges."""
    if a.dx() == 0 and b.dx() == 0:
        lo = max(min(a.p1.y, a.p2.y), min(b.p1.y, b.p2.y))
        hi = min(max(a.p1.y, a.p2.y), max(b.p1.y, b.p2.y))
        return max(0, hi - lo)
    if a.dy() == 0 and b.dy() == 0:
        lo = max(min(a.p1.x, a.p2.x), min(b.p1.x, b.p2.x))
        hi = min(max(a.p1.x, a.p2.x), max(b.p1.x, b.p2.x))
        return max(0, hi - lo)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", default=None, help="top cell (default: the layout's only top cell)")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL TM2.bR: cannot read {args.gds}: {error}")
        return 1
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"FAIL TM2.bR: {args.gds} has no cell {args.top}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL TM2.bR: {args.gds} has {len(tops)} top cells; name one with --top")
            return 1
        top = tops[0]

    def um(value):
        return round(value / layout.dbu)

    def region(spec):
        index = layout.find_layer(*spec)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    tm2 = region(TOPMETAL2)
    if tm2.is_empty():
        print(f"FAIL TM2.bR: {args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {top.name}")
        return 1
    tm2 = (tm2 - region(IND)).merged()
    half = um(WIDTH_UM / 2)
    # an opening by half the width keeps the parts wider than 5.0 um
    wide = tm2.sized(-half).sized(half) & tm2
    wide_edges = wide.edges()

    pairs = tm2.space_check(um(SPACE_UM), False, db.Metrics.Euclidian, None, um(RUN_UM) + 1, None)
    markers = []
    for pair in pairs.each():
        found = 0
        for mine, other in ((pair.first, pair.second), (pair.second, pair.first)):
            for part in (db.Edges([mine]) & wide_edges).each():
                found = max(found, overlap(part, other))
        if found > um(RUN_UM):
            box = pair.bbox()
            markers.append((box.center().x * layout.dbu, box.center().y * layout.dbu,
                            pair.distance() * layout.dbu, found * layout.dbu))

    print(f"TopMetal2 in {top.name}: {tm2.count()} shapes, {wide.count()} parts wider than {WIDTH_UM} um, "
          f"{pairs.count()} edge pairs under {SPACE_UM} um over more than {RUN_UM} um")
    for x, y, space, run in sorted(markers):
        print(f"  TM2.bR at ({x:.2f}, {y:.2f}): space {space:.3f} um beside a wide line over {run:.2f} um")
    if markers:
        print(f"FAIL TM2.bR: {len(markers)} markers")
        return 1
    print("PASS TM2.bR: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
