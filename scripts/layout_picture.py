# ======================================================================
# layout_picture.py
# Placement picture of a level, coloured by unit
# ======================================================================
"""Draw a level's placed DEF as a PNG in which the hardened blocks, the
SRAMs, the placed logic and the regions can be told apart.

Registers keep their RTL names, so they are coloured by the unit that
holds them. Buffers and gates carry no unit in their names and are drawn
in one colour as the rest of the placed logic. Fill, decap and tap cells,
wires and the power grid are left out.

usage: layout_picture.py OUT.png WIDTH DEF LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Fixed groups and their fill colours
FIXED = [
    ("logic",           0x9a9a9a),
    ("other registers", 0xe0e0a0),
    ("sram",            0x3050c0),
    ("block",           0x606060),
    ("region",          0xffffff),
    ("band",            0xffff00),
]

# Colours of the units with the most registers
PALETTE = [0xff5050, 0x40a0ff, 0xffc000, 0x40e040, 0xc060ff,
           0xff80c0, 0x00e0e0, 0xffffff, 0xff9040]

# Bus band under a cluster of blocks (Engine Specification, section 8.3)
BAND_UM = 40.0

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAP|FILL)|(DECAP|TAPCELL|FILLER)")


def read_sizes(lef_paths):
    sizes = {}
    classes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def group_of(name, cell, cell_class):
    if cell_class == "BLOCK" and cell.startswith("fakeram"):
        return "sram"
    if cell_class == "BLOCK":
        return "block"
    if PHYSICAL.search(cell):
        return None
    if re.search(r"\$_S?DFF", name):
        if "." not in name:
            return "unit:level's own"
        return "unit:" + re.sub(r"\[\d+\]", "", name.split(".")[0])
    return "logic"


def read_def(def_path, sizes, classes):
    boxes = {}
    blocks = []
    missing = set()
    scale = 1.0
    section = None
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000 / int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [round(int(v) * scale) for v in re.findall(r"-?\d+", line)]
                boxes.setdefault("die", []).append(db.Box(*numbers[:4]))
            elif line.startswith("REGIONS"):
                section = "regions"
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END "):
                section = None
            elif section == "regions" and line.strip().startswith("-"):
                corners = [round(int(v) * scale) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for v in pair]
                for index in range(0, len(corners), 4):
                    boxes.setdefault("region", []).append(db.Box(*corners[index:index + 4]))
            elif section == "components" and line.strip().startswith("-"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not match:
                    continue
                name, cell, x, y, orient = match.groups()
                if cell not in sizes:
                    missing.add(cell)
                    continue
                group = group_of(name.replace("\\", ""), cell, classes.get(cell, "CORE"))
                if group is None:
                    continue
                width, height = (round(v * 1000) for v in sizes[cell])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = round(int(x) * scale), round(int(y) * scale)
                box = db.Box(x0, y0, x0 + width, y0 + height)
                boxes.setdefault(group, []).append(box)
                if group == "block":
                    blocks.append(box)
    if missing:
        sys.exit(f"layout_picture: no LEF size for {len(missing)} cells, e.g. {sorted(missing)[:3]}")
    return boxes, blocks


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    out_path, width, def_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    sizes, classes = read_sizes(sys.argv[4:])
    boxes, blocks = read_def(def_path, sizes, classes)
    if "die" not in boxes or len(boxes) < 2:
        sys.exit("layout_picture: no die area or no placed component found")

    # A band lies under every block with no block below it
    band = BAND_UM * 1000
    for box in blocks:
        below = [b for b in blocks if abs(b.left - box.left) < 1000 and 0 <= box.bottom - b.top < 2 * band]
        if not below and box.bottom - band > boxes["die"][0].bottom:
            boxes.setdefault("band", []).append(db.Box(box.left, round(box.bottom - band), box.right, box.bottom))

    # The units with most registers get their own colour
    units = sorted((g for g in boxes if g.startswith("unit:")), key=lambda g: -len(boxes[g]))
    legend = list(FIXED)
    for unit, colour in zip(units, PALETTE):
        legend.append((unit, colour))
    for unit in units[len(PALETTE):]:
        boxes.setdefault("other registers", []).extend(boxes.pop(unit))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    order = [name for name, _ in legend if name not in ("region", "band")] + ["region", "band", "die"]
    colours = dict(legend, die=0xffffff)
    for number, name in enumerate(order, start=1):
        shapes = top.shapes(layout.layer(number, 0))
        for box in boxes.get(name, []):
            shapes.insert(box if name not in ("region", "band", "die") else db.Polygon(box))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for number, name in enumerate(order, start=1):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        hollow = name in ("region", "band", "die")
        props.dither_pattern = 1 if hollow else (2 if name == "block" else 0)
        props.transparent = hollow
        props.width = 2 if hollow else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out_path, width, width)

    for name in order:
        if boxes.get(name):
            print(f"{name.removeprefix('unit:'):24s} #{colours[name]:06x} {len(boxes[name]):8d}")
    print(f"layout_picture: {sum(len(v) for v in boxes.values())} shapes drawn into {out_path}")


if __name__ == "__main__":
    main()
