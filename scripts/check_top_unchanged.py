#!/usr/bin/env python3
"""Hold an ECO's top to the released top: the same DEF, and in the GDS the same
shapes and placements of the top cell itself, whatever the cells below hold.

check_top_unchanged.py --def RELEASED.def ECO.def --gds RELEASED.gds ECO.gds --top mpa_top
"""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def def_difference(released, eco):
    old = Path(released).read_text().splitlines()
    new = Path(eco).read_text().splitlines()
    for number, (a, b) in enumerate(zip(old, new), 1):
        if a != b:
            return f"line {number} differs: {a[:80]!r} against {b[:80]!r}"
    if len(old) != len(new):
        return f"{len(old)} lines against {len(new)}"
    return ""


def own_layout(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"check_top_unchanged: no cell {top_name} in {path}")
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    placements = sorted((layout.cell(instance.cell_index).name, str(instance.dcplx_trans))
                        for instance in top.each_inst())
    return shapes, placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs=2, required=True)
    parser.add_argument("--gds", nargs=2, required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    for path in args.defs + args.gds:
        if not Path(path).is_file():
            print(f"check_top_unchanged: {path} does not exist")
            return 1

    misses = []
    difference = def_difference(*args.defs)
    if difference:
        misses.append(f"the DEFs differ: {difference}")

    (old_shapes, old_placements), (new_shapes, new_placements) = (own_layout(path, args.top) for path in args.gds)
    for layer in sorted(set(old_shapes) | set(new_shapes)):
        old = old_shapes.get(layer, kdb.Region())
        new = new_shapes.get(layer, kdb.Region())
        changed = old ^ new
        if not changed.is_empty():
            misses.append(f"layer {layer[0]}/{layer[1]} of {args.top} differs over {changed.area() / 1e6:.3f} um2")
    if old_placements != new_placements:
        misses.append(f"{args.top} places other cells ({len(old_placements)} against {len(new_placements)} instances)")
    if not old_shapes or not old_placements:
        misses.append(f"{args.top} holds no shapes or no instances in {args.gds[0]}")

    print(f"top cell {args.top}: {len(old_shapes)} layers with shapes, {len(old_placements)} instances compared")
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"top unchanged: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
