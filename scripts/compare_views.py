#!/usr/bin/env python3
# ======================================================================
# compare_views.py
# Timing views against the flat engine, by port group
# ======================================================================

import argparse
import fnmatch
import sys
from pathlib import Path

ENGINE_GROUPS = [
    ("m_axi AR", ["m_axi_ar*"]),
    ("m_axi R", ["m_axi_r*"]),
    ("m_axi AW", ["m_axi_aw*"]),
    ("m_axi W", ["m_axi_w*"]),
    ("m_axi B", ["m_axi_b*"]),
    ("s_axis_cmd", ["s_axis_cmd_*"]),
    ("m_axis_cpl", ["m_axis_cpl_*"]),
    ("scan", ["scan_*", "test_mode"]),
]

TILE_GROUPS = [
    ("feed", ["feed_*"]),
    ("result", ["result_*"]),
    ("scan", ["scan_*", "test_mode"]),
]


def read_table(path, kind):
    """{(name, index): (setup, hold)} of one session's table."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] != kind:
            continue
        _, name, index, _, setup, hold = words
        rows[(name, index)] = tuple(None if value == "-" else float(value) for value in (setup, hold))
    return rows


def group_of(name, groups):
    for label, patterns in groups:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return None


def compare(view, flat, groups):
    """Per group and check: pins compared, worst difference and its pin, pins timed on one side only."""
    result = {}
    for key in sorted(set(view) | set(flat)):
        label = group_of(key[0], groups)
        if label is None:
            continue
        for position, check in enumerate(("setup", "hold")):
            entry = result.setdefault((label, check), {"count": 0, "worst": None, "pin": None, "one_side": []})
            by_view = view.get(key, (None, None))[position]
            by_flat = flat.get(key, (None, None))[position]
            if by_view is None and by_flat is None:
                continue
            if by_view is None or by_flat is None:
                entry["one_side"].append(key)
                continue
            difference = by_view - by_flat
            entry["count"] += 1
            if entry["worst"] is None or abs(difference) > abs(entry["worst"]):
                entry["worst"] = difference
                entry["pin"] = key
    return result


def report(title, result, groups, margin):
    print(title)
    print(f"  {'group':<12} {'check':<6} {'pins':>5} {'view - flat':>12}  pin")
    failed = 0
    for label, _ in groups:
        for check in ("setup", "hold"):
            entry = result.get((label, check))
            if entry is None or (entry["count"] == 0 and not entry["one_side"]):
                print(f"  {label:<12} {check:<6} {0:>5} {'untimed':>12}")
                continue
            worst = entry["worst"]
            name, index = entry["pin"] if entry["pin"] else ("-", "-")
            where = name if index == "-" else f"{name} (tile {index})"
            shown = f"{worst:+.1f} ps" if worst is not None else "-"
            mark = ""
            if worst is not None and abs(worst) > margin:
                mark = "  over margin"
                failed += 1
            if entry["one_side"]:
                one_name, one_index = entry["one_side"][0]
                mark += f"  {len(entry['one_side'])} timed on one side only, such as {one_name}"
                failed += 1
            print(f"  {label:<12} {check:<6} {entry['count']:>5} {shown:>12}  {where}{mark}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the slack tables")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--engine-margin", type=float, required=True, help="largest difference at the engine's ports, ps")
    parser.add_argument("--tile-margin", type=float, required=True, help="largest difference at the tiles' pins, ps")
    args = parser.parse_args()

    work = Path(args.work)
    failed = 0
    largest = {"engine": 0.0, "tile": 0.0}
    for corner in args.corners:
        flat_ports = read_table(work / f"flat_{corner}.txt", "port")
        flat_tiles = read_table(work / f"flat_{corner}.txt", "tile")
        engine = compare(read_table(work / f"engine_{corner}.txt", "port"), flat_ports, ENGINE_GROUPS)
        tiles = compare(read_table(work / f"tiles_{corner}.txt", "tile"), flat_tiles, TILE_GROUPS)
        failed += report(f"Engine view at {corner}, against the flat engine", engine, ENGINE_GROUPS, args.engine_margin)
        failed += report(f"Tile view at {corner}, against the tiles in the flat engine", tiles, TILE_GROUPS, args.tile_margin)
        for level, result in (("engine", engine), ("tile", tiles)):
            for entry in result.values():
                if entry["worst"] is not None:
                    largest[level] = max(largest[level], abs(entry["worst"]))

    print(f"Largest difference: engine {largest['engine']:.1f} ps (margin {args.engine_margin:.1f}), "
          f"tile {largest['tile']:.1f} ps (margin {args.tile_margin:.1f})")
    print(f"View check: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
