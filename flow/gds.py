"""Stream the routed DEF to GDS with the kit's layouts of cells, pads and SRAMs."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="sundial_chip")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options

    # The technology looks for LEF files beside the DEF, which lie elsewhere
    # here, and the vias would be lost with only a warning. Every LEF and the
    # layer map are named in full instead.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # cells from LEF emptied, then filled from the kit's GDS
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            masters.add(cell.name)
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    faults = 0
    for cell in merged.each_cell():
        if cell.name in masters and cell.is_empty():
            print(f"GDS-ERROR: cell {cell.name} has no layout")
            faults += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"GDS-ERROR: cell {cell.name} is placed nowhere")
            faults += 1
    if faults:
        sys.exit(f"{faults} cells without a layout or a place")

    # no time stamps, so that one layout always gives one stream
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"GDS {args.out}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
