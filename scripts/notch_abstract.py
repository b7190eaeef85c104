#!/usr/bin/env python3
# ======================================================================
# notch_abstract.py
# Engine abstract obstructed over the L only
# ======================================================================

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def nanometres(value):
    return round(float(value) * 1000)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def l_outline(size, corner):
    """West half at full height and the south-east quadrant, in nm."""
    width, height = size
    return [(0, 0, corner[0], height), (corner[0], 0, width, corner[1])]


def reaches_notch(box, notch):
    """True where a box reaches past the notch's west or south edge into it.
    A box that only touches an edge from outside stays clear."""
    return box[0] < notch[2] and box[1] < notch[3] and box[2] > notch[0] and box[3] > notch[1]


def macro_size(text):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not match:
        raise ValueError("no SIZE in the LEF")
    return nanometres(match.group(1)), nanometres(match.group(2))


def routing_layers(tech_lef):
    """Routing layers of a technology LEF, bottom up."""
    text = Path(tech_lef).read_text()
    return re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.MULTILINE)


def rect_lines(indent, rects):
    return [f"{indent}RECT  {' '.join(microns(value) for value in box)} ;" for box in rects]


# ----------------------------------------------------------------------
# L abstract
# ----------------------------------------------------------------------

def free_notch(text, corner, routing=()):
    """Replace every obstruction of the whole die by the L's two rectangles,
    and obstruct the L on each routing layer that the writer left out.
    Return the new text, the layers replaced and the layers added."""
    size = macro_size(text)
    whole = (0, 0, *size)
    notch = (*corner, *size)
    outline = l_outline(size, corner)
    lines, layers, obstructed, added, errors = [], [], [], [], []
    section = layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            section = f"pin {words[1]}"
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words == ["END"] and section == "obs":
            added = [name for name in routing if name not in obstructed]
            for name in added:
                lines.append(f"    LAYER {name} ;")
                lines.extend(rect_lines("     ", outline))
            section = None
        elif words[:1] == ["END"] and len(words) == 2 and section == f"pin {words[1]}":
            section = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
            if section == "obs":
                obstructed.append(layer)
        elif words[:1] == ["POLYGON"] and section:
            errors.append(f"{section} has a polygon on {layer}, which is not read")
        match = RECT.match(line)
        if match and section:
            box = tuple(nanometres(value) for value in match.groups()[1:])
            if section == "obs" and box == whole:
                lines.extend(rect_lines(match.group(1), outline))
                layers.append(layer)
                continue
            if reaches_notch(box, notch):
                errors.append(f"{section} has a shape on {layer} in the notch: {' '.join(microns(v) for v in box)}")
        lines.append(line)
    if errors:
        raise ValueError("; ".join(errors[:5]) + (f"; {len(errors)} shapes in all" if len(errors) > 5 else ""))
    if not layers:
        raise ValueError("no obstruction of the whole die to replace")
    return "\n".join(lines) + "\n", layers, added


def overlap_variant(text, corner, opening):
    """The L abstract with the L also given on the OVERLAP layer, for a
    chip whose technology LEF declares that layer."""
    outline = l_outline(macro_size(text), corner)
    lines = text.splitlines()
    if lines[0].startswith("#"):
        lines = lines[1:]
    start = next(index for index, line in enumerate(lines) if line.split()[:1] == ["OBS"])
    shapes = ["    LAYER OVERLAP ;", *rect_lines("     ", outline)]
    return "\n".join([opening, *lines[:start + 1], *shapes, *lines[start + 1:]]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notch", type=float, required=True, help="south-west corner of the notch, um")
    parser.add_argument("--tech", help="technology LEF, whose routing layers are all obstructed over the L")
    parser.add_argument("lef", help="abstract as the writer left it")
    parser.add_argument("out", help="abstract with the notch free, may be the same file")
    args = parser.parse_args()

    corner = (nanometres(args.notch), nanometres(args.notch))
    text = Path(args.lef).read_text()
    routing = routing_layers(args.tech) if args.tech else []
    if args.tech and not routing:
        print(f"Error: {args.tech}: no routing layer found")
        sys.exit(1)

    # The writer's whole-die obstruction says only that a layer is used
    # somewhere. Cutting it back to the L holds only while the layout has
    # no shape in the notch, which the hand-off checks on the GDS.
    #
    # The writer obstructs only the layers that hold a shape, so a layer
    # that carried nothing but the notch's obstruction (Pad) drops out
    # once the notch is free. It is obstructed over the L again, so that
    # every routing layer keeps the chip's wires off the engine.
    try:
        text, layers, added = free_notch(text, corner, routing)
    except ValueError as error:
        print(f"Error: {args.lef}: {error}")
        sys.exit(1)

    # The writer's first line names the script that called it
    first, rest = text.split("\n", 1)
    if first.startswith("#"):
        text = f"{first} and scripts/notch_abstract.py\n{rest}"
    Path(args.out).write_text(text)
    print(f"Notch abstract: {len(layers)} layers obstructed over the L only ({', '.join(layers)}), "
          f"{len(added)} added ({', '.join(added) or 'none'}), notch from {args.notch:.2f} um")


if __name__ == "__main__":
    main()
