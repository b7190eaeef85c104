#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py
# Floorplan and scan checks of a placed level
# ======================================================================

import argparse
import re
import sys

# Targets of each level
LEVELS = {
    "ssm_tile": {
        "square": True,
        "utilization": 0.58,
        "utilization_tolerance": 0.01,
        "pin_edges": {"S"},
        "pin_layer": "M5",
        "clock_middle": True,
        "macro_orients": {"N"},
        "channel_um": None,
        "scan_chains": 6,
        "max_layer": "M6",
    },
    "ssm_engine": {
        "square": False,
        "utilization": None,
        "utilization_tolerance": None,
        "pin_edges": {"S", "W"},
        "pin_layer": None,
        "clock_middle": False,
        "macro_orients": {"N", "FN"},
        "channel_um": 12.0,
        "scan_chains": 24,
        "max_layer": "M7",
    },
}

SLVT_LIMIT = 0.25

# Physical-only cells
PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    """The '- ... ;' entries of one DEF section."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [entry.strip() for entry in re.split(r";\s*\n", match.group(1)) if entry.strip().startswith("-")]


def read_def(path):
    # Escaped brackets of flattened names are read as plain ones
    text = open(path).read().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_points = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_points)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (float(value) for value in match.groups())
        rows.append((x / units, y / units, count * step / units))

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4)) if placed else None
        components[words[1]] = (words[2], location)

    pins = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        use = re.search(r"\+ USE (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
        }

    nets = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    blockages = []
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in re.split(r";", section.group(0)):
            if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                for x0, y0, x1, y1 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append(tuple(float(value) / units for value in (x0, y0, x1, y1)))

    routing = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    wires = set(re.findall(r"(?:ROUTED|NEW) (M\d)", routing.group(1))) if routing else set()
    return {"die": points, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "blockages": blockages, "wire_layers": wires}


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def core_box(rows):
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] for row in rows)
    row_height = min(row[1] for row in rows if row[1] > y0) - y0
    y1 = max(row[1] for row in rows) + row_height
    return x0, y0, x1, y1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def edge_of(point, die, tolerance=0.5):
    x, y = point
    x0, y0, x1, y1 = bounding_box(die)
    edges = set()
    if abs(y - y0) <= tolerance:
        edges.add("S")
    if abs(y - y1) <= tolerance:
        edges.add("N")
    if abs(x - x0) <= tolerance:
        edges.add("W")
    if abs(x - x1) <= tolerance:
        edges.add("E")
    return edges


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

def trace_chains(layout):
    """Follows each scan_in pin through SI and QN pins to a scan_out pin.

    Buffers and inverters on the way (port buffers, hold buffers) are
    passed through. A chain that enters a hardened block at its scan_in[k]
    pin leaves it at the block's scan_out[k] pin; the block's own flops
    are not counted.
    """
    net_of_pin = {}
    loads = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    blocks = {name for name, (master, _) in layout["components"].items() if master == "ssm_tile"}
    repeater = re.compile(r"(BUF|HB|INV)")

    def next_stops(net):
        """SI pins, block scan inputs and scan_out ports that a net reaches."""
        stops, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen or len(seen) > 64:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = layout["components"].get(inst, ("", None))[0]
                if pin == "SI":
                    stops.append(("SI", inst))
                elif inst in blocks and re.match(r"scan_in\[\d+\]$", pin):
                    stops.append(("BLOCK", (inst, pin)))
                elif inst == "PIN" and pin.startswith("scan_out"):
                    stops.append(("PORT", pin))
                elif pin == "A" and repeater.match(master):
                    frontier.append(net_of_pin.get((inst, "Y")))
        return stops

    chains = {}
    for name in layout["pins"]:
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        chain = int(match.group(1))
        net = net_of_pin.get(("PIN", name))
        length, seen, ends = 0, set(), []
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                ends = [stop[1] for stop in stops if stop[0] == "PORT"]
                break
            kind, where = stops[0]
            if kind == "PORT":
                ends = [where]
                break
            if kind == "BLOCK":
                inst, pin = where
                net = net_of_pin.get((inst, pin.replace("scan_in", "scan_out")))
                continue
            if where in seen:
                break
            seen.add(where)
            length += 1
            net = net_of_pin.get((where, "QN"))
        chains[chain] = (length, ends, seen)
    return chains


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print("%-4s %-24s %s" % ("ok" if passed else "MISS", name, detail))
        if not passed:
            self.misses += 1


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed level")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--synth-cells", help="cell report of synthesis, for the utilization")
    args = parser.parse_args()

    target = LEVELS[args.level]
    layout = read_def(args.def_file)
    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    report = Report()

    die = bounding_box(layout["die"])
    core = core_box(layout["rows"])
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Outline
    if target["square"]:
        report.check("die square", abs(die_width - die_height) < 0.01,
                     "%.3f x %.3f um" % (die_width, die_height))

    # Utilization of the synthesized cells
    if target["utilization"] is not None:
        synth_area = None
        if args.synth_cells:
            for line in open(args.synth_cells):
                match = re.match(r"\s*\d+\s+([\d.]+)\s+cells\s*$", line)
                if match:
                    synth_area = float(match.group(1))
                    break
        if synth_area is None:
            report.check("utilization", False, "no synthesized cell area")
        else:
            share = synth_area / core_area
            report.check("utilization", abs(share - target["utilization"]) <= target["utilization_tolerance"],
                         "%.1f%% of a %.0f um2 core (synthesized cells %.0f um2, target %.0f%%)"
                         % (100 * share, core_area, synth_area, 100 * target["utilization"]))

    # Share of SLVT cells among the logic cells. Fill, decap and tap
    # cells hold no logic and are left out, or fill would dilute it.
    flavours = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    for master, _ in layout["components"].values():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            continue
        if PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if not cells:
        report.check("SLVT share", False, "no logic cells found")
    else:
        share = flavours["SL"] / cells
        report.check("SLVT share", share <= SLVT_LIMIT,
                     "%.1f%% of %d logic cells, %d SLVT (limit %.0f%%; %d fill, decap and tap cells not counted)"
                     % (100 * share, cells, flavours["SL"], 100 * SLVT_LIMIT, physical))

    # Placement inside the core and outside keep-outs
    outside, blocked, unplaced, missing = [], [], [], set()
    placed_area = 0.0
    for name, (master, location) in layout["components"].items():
        if location is None:
            unplaced.append(name)
            continue
        if master not in sizes:
            missing.add(master)
            continue
        box = cell_box(location, sizes[master])
        placed_area += (box[2] - box[0]) * (box[3] - box[1])
        # Rows under macros are removed, so macros are held to the die
        limit = die if master == "ssm_tile" or master.startswith("fakeram") else core
        if box[0] < limit[0] - 1e-3 or box[1] < limit[1] - 1e-3 or box[2] > limit[2] + 1e-3 or box[3] > limit[3] + 1e-3:
            outside.append(name)
        if any(overlaps(box, blockage) for blockage in layout["blockages"]):
            blocked.append(name)
    report.check("cells placed", not unplaced and not missing,
                 "%d unplaced, %d masters without a LEF size" % (len(unplaced), len(missing)))
    report.check("cells in the core", not outside, "%d outside%s" % (len(outside), (": " + outside[0]) if outside else ""))
    report.check("keep-outs", not blocked,
                 "%d blockages, %d cells in them" % (len(layout["blockages"]), len(blocked)))
    print("info placed utilization    %.1f%% (cells, taps and buffers over the core)" % (100 * placed_area / core_area))

    # Pins
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    wrong_edge = [name for name, pin in signal_pins.items()
                  if pin["at"] is None or not (edge_of(pin["at"], layout["die"]) & target["pin_edges"])]
    report.check("pin edges", not wrong_edge,
                 "%d signal pins, %d off %s%s" % (len(signal_pins), len(wrong_edge), "/".join(sorted(target["pin_edges"])),
                                                   (": " + wrong_edge[0]) if wrong_edge else ""))
    if target["pin_layer"]:
        wrong_layer = [name for name, pin in signal_pins.items() if pin["layer"] != target["pin_layer"]]
        report.check("pin layer", not wrong_layer, "%d not on %s" % (len(wrong_layer), target["pin_layer"]))
    if target["clock_middle"]:
        clock = signal_pins.get("clk")
        middle = (die[0] + die[2]) / 2
        offset = abs(clock["at"][0] - middle) if clock and clock["at"] else None
        report.check("clock pin middle", offset is not None and offset <= 0.1,
                     "clk %s um from the middle" % ("?" if offset is None else "%.3f" % offset))

    # Macros
    macros = {name: (master, location) for name, (master, location) in layout["components"].items()
              if master.startswith("fakeram") or master == "ssm_tile"}
    bad_orient = [name for name, (master, location) in macros.items()
                  if location is None or location[2] not in target["macro_orients"]]
    report.check("macro orientation", not bad_orient,
                 "%d macros, %d not %s" % (len(macros), len(bad_orient), "/".join(sorted(target["macro_orients"]))))
    if target["channel_um"] is not None:
        # Neighbouring tiles of a cluster, side by side or one above the
        # other, stand at most the channel width apart
        wide, widest = [], 0.0
        boxes = [(name, cell_box(location, sizes[master])) for name, (master, location) in macros.items()
                 if location and master in sizes and master == "ssm_tile"]
        for index, (first, a) in enumerate(boxes):
            for second, b in boxes[index + 1:]:
                gap_x = max(b[0] - a[2], a[0] - b[2])
                gap_y = max(b[1] - a[3], a[1] - b[3])
                gap = gap_x if gap_y < 0 else gap_y if gap_x < 0 else None
                if gap is None or gap > 50:
                    continue
                widest = max(widest, gap)
                if gap > target["channel_um"] + 1e-3:
                    wide.append("%s/%s %.2f um" % (first, second, gap))
        report.check("channels", bool(boxes) and not wide,
                     "widest %.2f um between neighbouring tiles, at most %.0f%s"
                     % (widest, target["channel_um"], (": " + wide[0]) if wide else ""))

    # Scan chains
    chains = trace_chains(layout)
    complete = [chain for chain, (length, ends, _) in chains.items()
                if length > 0 and ends == ["scan_out[%d]" % chain]]
    scan_flops = {name for name, (master, _) in layout["components"].items() if master.startswith("SDF")}
    on_chains = set().union(*(flops for _, _, flops in chains.values())) if chains else set()
    report.check("scan chains", len(complete) == target["scan_chains"] and len(chains) == target["scan_chains"],
                 "%d of %d complete, lengths %s" % (len(complete), target["scan_chains"],
                                                    " ".join(str(chains[c][0]) for c in sorted(chains))))
    report.check("scan flip-flops", scan_flops == on_chains,
                 "%d scan flip-flops, %d on chains" % (len(scan_flops), len(on_chains & scan_flops)))

    # Routing layers
    top = config.get("MAX_ROUTING_LAYER")
    bottom = config.get("MIN_ROUTING_LAYER")
    report.check("routing layers", top == target["max_layer"] and bottom in LAYER_ORDER
                 and LAYER_ORDER.index(bottom) <= LAYER_ORDER.index(top),
                 "%s to %s in the flow, %s allowed at most" % (bottom, top, target["max_layer"]))
    high = sorted(layer for layer in layout["wire_layers"]
                  if LAYER_ORDER.index(layer) > LAYER_ORDER.index(target["max_layer"]))
    report.check("wires", not high, "signal wires on %s" % (", ".join(high) if high else "allowed layers only"))

    print("%d checks missed" % report.misses)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
