"""Density fill on the device layers and every metal, inside the seal ring."""

import argparse
import os

import klayout.db as db

EDGE_SEAL = (39, 0)

# Activ and GatPoly fill go outside every placed cell. Cells keep their
# devices inside their outlines, so an outline grown by 3 um clears every
# fill rule against Activ, GatPoly, Cont, NWell and PWell_block (the largest
# is 1.5 um). One tile of 10 x 10 um holds three Activ squares of 4 um and a
# GatPoly square of 3.8 um in the fourth quarter, 1.1 um from the Activ of
# this tile and the next. Before fill the die has 33% Activ and 14.8%
# GatPoly, against floors of 35% and 15%.
DEVICE_KEEP_OUT = 3.0
DEVICE_TILE = 10.0
ACTIV_FILL = (1, 22)
ACTIV_SQUARES = [(0.5, 0.5), (5.5, 0.5), (0.5, 5.5)]
ACTIV_SIDE = 4.0
GATPOLY_FILL = (5, 22)
GATPOLY_SQUARES = [(5.6, 5.6, 9.4, 9.4)]

# The compact part's core is full of cells, so only the ring between the
# seal ring and the core takes fill, and the die's GatPoly reads 13.4% with
# the tile above. Its tile puts two Activ squares of 3.8 um and two GatPoly
# squares of 4 um in a checkerboard, each 1.1 um from the other layer in this
# tile and the next, for 32% GatPoly and 29% Activ in the tile.
CHECKERBOARD_ACTIV = [(0.6, 0.6, 4.4, 4.4), (5.6, 5.6, 9.4, 9.4)]
CHECKERBOARD_GATPOLY = [(5.5, 0.5, 9.5, 4.5), (0.5, 5.5, 4.5, 9.5)]

# Metal fill: drawn layer, fill layer, clearance to drawn metal, and
# rectangles from the largest down as (width, height, spacing). The small
# squares find room between the cells' own metal in the rows, and on Metal1
# the 1.7 um strips fit between the rails of rows that hold only fillers.
# The SRAMs keep fill off Metal1 to Metal4 and bring little of their own, so
# the 800 um windows over the bank array reach 25% only if the channels and
# the spine between the macros are filled densely. Metal5 crosses the macros
# with their straps and gets its fill there too.
METALS = [
    ("Metal1", (8, 0), (8, 22), 0.5, [(4.0, 4.0, 1.0), (4.0, 1.7, 0.6), (1.0, 1.0, 0.6)]),
    ("Metal2", (10, 0), (10, 22), 0.5, [(4.0, 4.0, 1.0), (1.0, 1.0, 0.6)]),
    ("Metal3", (30, 0), (30, 22), 0.5, [(4.0, 4.0, 1.0), (1.0, 1.0, 0.6)]),
    ("Metal4", (50, 0), (50, 22), 0.5, [(4.0, 4.0, 1.0), (1.0, 1.0, 0.6)]),
    ("Metal5", (67, 0), (67, 22), 0.5, [(3.0, 3.0, 1.2), (1.0, 1.0, 1.2)]),
    ("TopMetal1", (126, 0), (126, 22), 3.0, [(5.0, 10.0, 3.0)]),
    ("TopMetal2", (134, 0), (134, 22), 3.0, [(5.0, 10.0, 3.0)]),
]


def fill_tile(layout, name, layer, width, height, spacing):
    """A fill cell with one rectangle, and its footprint at the given spacing."""
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(db.DBox(0, 0, width, height).to_itype(layout.dbu))
    half = round(spacing / 2 / layout.dbu)
    return cell, db.Box(-half, -half, round(width / layout.dbu) + half, round(height / layout.dbu) + half)


def count_tiles(top, cell):
    return sum(max(instance.na, 1) * max(instance.nb, 1) for instance in top.each_inst()
               if instance.cell_index == cell.cell_index())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--device-pattern", choices=["squares", "checkerboard"],
                        default=os.environ.get("FILL_DEVICE_PATTERN", "squares"))
    parser.add_argument("--seal-clearance", type=float, default=float(os.environ.get("FILL_SEAL_CLEARANCE", "0")),
                        help="device fill kept this far inside the seal ring, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    unit = 1 / layout.dbu

    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    seal.merge()
    inside = seal.holes()
    if inside.is_empty():
        raise SystemExit("no seal ring in the layout")

    # Placed cells, with the macros and pads apart: their own metal is not
    # read shape by shape, their outline keeps fill off instead.
    placed = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sealring") or name.startswith("VIA_"):
            continue
        placed.append(instance)
    large = {instance.cell_index for instance in placed
             if instance.cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner",
                                               "sg13g2_Filler", "bondpad"))}

    # devices
    outlines = db.Region([instance.bbox() for instance in placed])
    outlines.merge()
    device_inside = inside.sized(-round(args.seal_clearance * unit)) if args.seal_clearance > 0 else inside
    region = device_inside - outlines.sized(round(DEVICE_KEEP_OUT * unit))
    tile = layout.create_cell("sundial_fill_device")
    if args.device_pattern == "checkerboard":
        activ = CHECKERBOARD_ACTIV
        gatpoly = CHECKERBOARD_GATPOLY
    else:
        activ = [(x, y, x + ACTIV_SIDE, y + ACTIV_SIDE) for x, y in ACTIV_SQUARES]
        gatpoly = GATPOLY_SQUARES
    for box in activ:
        tile.shapes(layout.layer(*ACTIV_FILL)).insert(db.DBox(*box).to_itype(layout.dbu))
    for box in gatpoly:
        tile.shapes(layout.layer(*GATPOLY_FILL)).insert(db.DBox(*box).to_itype(layout.dbu))
    top.fill_region(region, tile.cell_index(), db.Box(0, 0, round(DEVICE_TILE * unit), round(DEVICE_TILE * unit)), None)
    print(f"FILL Activ and GatPoly: {count_tiles(top, tile)} tiles in {region.area() / unit ** 2 / 1e6:.3f} mm2")

    # metals
    for name, drawn, fill_layer, clearance, squares in METALS:
        layer = layout.layer(*drawn)
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_cells(list(large))
        metal = db.Region(shapes)
        for pin in (layout.find_layer(drawn[0], 2),):
            if pin is not None:
                pins = top.begin_shapes_rec(pin)
                pins.unselect_cells(list(large))
                metal += db.Region(pins)
        blocks = db.Region([instance.bbox() for instance in placed
                            if instance.cell_index in large and not instance.cell.bbox_per_layer(layer).empty()])
        blocked = (metal + blocks)
        blocked.merge()
        region = inside - blocked.sized(round(clearance * unit))
        for size, (width, height, spacing) in enumerate(squares):
            cell, footprint = fill_tile(layout, f"sundial_fill_{name}_{size}", fill_layer, width, height, spacing)
            left = db.Region()
            top.fill_region(region, cell.cell_index(), footprint, None, left, db.Vector(), None)
            print(f"FILL {name}: {count_tiles(top, cell)} of {width} x {height} um")
            region = left

    # The stream's library and cell records would carry the time of writing.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)


if __name__ == "__main__":
    main()
