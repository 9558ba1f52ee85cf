#!/usr/bin/env python3
"""Writes the TM2.bR check's test layouts into the folder it is given.

pair_3um.gds: two TopMetal2 lines 10 um wide and 200 um long, 3.0 um apart,
which break TM2.bR. pair_5um.gds: the same lines 5.0 um apart, with a pair
of 2.2 um lines 3.0 um apart beside them, which keep it.
"""
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pair")
    layer = layout.layer(*TOPMETAL2)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box).to_itype(layout.dbu))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "pair_3um.gds"), [(0, 0, 200, 10), (0, 13, 200, 23)])
    write(os.path.join(folder, "pair_5um.gds"), [(0, 0, 200, 10), (0, 15, 200, 25),
                                                 (0, 40, 200, 42.2), (0, 45.2, 200, 47.4)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
