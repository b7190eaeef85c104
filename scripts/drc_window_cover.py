#!/usr/bin/env python3
# ======================================================================
# drc_window_cover.py
# Share of a die that several DRC draws covered together
# ======================================================================
"""Counts the distinct DRC windows of one or more sign-off run folders.

The sign-off command runs the DRC deck on a drawn share of a large die's
windows, and --seed draws others. Each run folder keeps one GDS a window
(drc/window*.gds), which holds whole every wire of the top cell and every
instance that touches the window. A window's middle is therefore taken
halfway between the rightmost left edge and the leftmost right edge of
those shapes and instances, and likewise upright, and placed on a grid
of n x n windows over the die. The script prints each folder's count
and the union, and fails on a folder without windows, on a window whose
shapes reach further than two and a half windows past its middle or do
not overlap, and on two windows of one run on one grid place.

    drc_window_cover.py --die 111.51 --grid 12 RUN_FOLDER [RUN_FOLDER ...]
"""

import argparse
import glob
import multiprocessing
import os
import sys

import klayout.db as db

# GDS layer of the die's outline, which every window holds
OUTLINE_LAYER = 235


def window_place(job):
    """Grid column and row of one window's GDS."""
    path, pitch = job
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == OUTLINE_LAYER:
            continue
        boxes.extend(shape.dbbox() for shape in top.shapes(index).each())
    boxes.extend(instance.dbbox() for instance in top.each_inst())
    if not boxes:
        raise ValueError(f"{path}: no shape or instance")
    places = []
    for low, high in ((max(box.left for box in boxes), min(box.right for box in boxes)),
                      (max(box.bottom for box in boxes), min(box.top for box in boxes))):
        span = low - high
        if span < 0 or span > 2.5 * pitch:
            raise ValueError(f"{path}: its shapes span {span:.1f} um past one another")
        places.append(int(((low + high) / 2) // pitch))
    return tuple(places)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", type=float, required=True, help="die edge in um")
    parser.add_argument("--grid", type=int, required=True, help="windows along an edge")
    parser.add_argument("--threads", type=int, default=4, help="windows read at once")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    pitch = args.die / args.grid

    union = set()
    status = 0
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            print(f"{folder}: no DRC window files")
            status = 1
            continue
        try:
            with multiprocessing.Pool(args.threads) as pool:
                places = set(pool.map(window_place, [(path, pitch) for path in paths]))
        except ValueError as error:
            print(error)
            status = 1
            continue
        if len(places) != len(paths):
            print(f"{folder}: {len(paths)} windows fall on {len(places)} grid places")
            status = 1
        union |= places
        print(f"{folder}: {len(places)} windows")
    total = args.grid * args.grid
    print(f"Together: {len(union)} of {total} windows ({100.0 * len(union) / total:.0f}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
