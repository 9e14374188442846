#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells and macros merged in.

layout_gds.py --def ROUTED.def --top NAME --out OUT.gds --lef FILE.. --gds FILE.. --map LAYERS.map

Exits with 1 if a placed cell has no layout.
"""

import argparse
import re
import sys

import klayout.db as db

# The kit's memories hold bit-cell placeholders with no shapes.
EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    # routed design, with every cell and macro as an empty placeholder
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_net_names = False
    lefdef.produce_inst_names = False
    lefdef.dbu = 0.001
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"layout_gds.py: no cell {args.top} in {args.def_file}")
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    print(f"{args.def_file}: {len(placed)} kinds of cells placed")

    # Layouts of the cells fill the placeholders of the same name. A cell
    # that an earlier file brought (a partition's own copy of a kit cell) is
    # kept as it is.
    cells = db.LoadLayoutOptions()
    cells.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.gds:
        layout.read(gds, cells)
        print(f"{gds}: read")

    # Each library brings all of its cells; those that the design does not
    # place are dropped.
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.prune_cell(cell.cell_index(), -1)

    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not EMPTY.fullmatch(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit(f"layout_gds.py: no layout for {', '.join(sorted(missing))}")

    # no dates in the library header, so the same layout gives the same file
    saving = db.SaveLayoutOptions()
    saving.gds2_write_timestamps = False
    layout.write(args.out, saving)
    print(f"{args.out}: {layout.cells()} cells, top {args.top}")


if __name__ == "__main__":
    main()
