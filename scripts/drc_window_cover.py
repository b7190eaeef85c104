#!/usr/bin/env python3
# ======================================================================
# drc_window_cover.py
# Share of a die that several DRC draws covered together
# ======================================================================
"""Counts the distinct DRC windows of one or more sign-off run folders.

The sign-off command runs the DRC deck on a drawn share of a large die's
windows, and --seed draws others. Each run folder keeps one GDS a window
(drc/window*.gds), cut from the layout: wires end at the window's edge
in one direction or both, while cells and the rails along their rows
may reach further. The window's place is the middle of the box that the
metal and via layers M1 to M6 share, on a grid of n x n windows over
the die. The script prints each folder's count and the union, and fails
on a folder without windows, or a window whose shared box is empty or
wider than one and a half windows.

    drc_window_cover.py --die 111.51 --grid 12 RUN_FOLDER [RUN_FOLDER ...]
"""

import argparse
import glob
import os
import sys

import klayout.db as db

# GDS layers of ASAP7's M1 to M6 and the vias between them
METAL_LAYERS = (19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60)


def window_place(path, pitch):
    """Grid column and row of one window's GDS."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in METAL_LAYERS:
            continue
        shapes = top.dbbox_per_layer(index)
        if shapes.empty():
            continue
        box = shapes if box is None else box & shapes
    if box is None or box.empty():
        raise ValueError(f"{path}: its metal layers share no box")
    if max(box.width(), box.height()) > 1.5 * pitch:
        raise ValueError(f"{path}: its metal layers share a box of {box.width():.1f} x {box.height():.1f} um")
    x = (box.left + box.right) / 2
    y = (box.bottom + box.top) / 2
    return int(x // pitch), int(y // pitch)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", type=float, required=True, help="die edge in um")
    parser.add_argument("--grid", type=int, required=True, help="windows along an edge")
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
            places = {window_place(path, pitch) for path in paths}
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
