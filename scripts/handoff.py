#!/usr/bin/env python3
# ======================================================================
# handoff.py
# Hand-off package of the signed-off engine
# ======================================================================

import argparse
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

from gds_stamps import DATE_BYTES, stamped_records
from notch_abstract import l_outline, microns, overlap_variant, reaches_notch

LEVELS = ("ssm_tile", "ssm_engine")
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)] + ["Pad"]

# DIEAREA in the platform's stream layer map
DIE_AREA_LAYER = (235, 0)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

def run_record(run):
    """Sums that a run's record keeps, by the path under the project."""
    sums = {}
    record = Path(f"runs/{run}.sha256")
    if not record.exists():
        fail([f"{record}: missing; write the run's sums first (make run-sums HANDOFF_RUN={run})"])
    for line in record.read_text().splitlines():
        if line and not line.startswith("#"):
            digest, path = line.split()
            sums[path] = digest
    return sums


def run_commit(run):
    for line in Path("runs/runs.csv").read_text().splitlines():
        fields = line.split(",")
        if fields[0] == run:
            return fields[2]
    return "-"


def check_signed_off(signoff_dirs, record, errors):
    """The databases that each sign-off report read must be those on disk.
    Views are written afresh from them, so they are not compared here."""
    for level, folder in signoff_dirs.items():
        report = json.loads((Path(folder) / "report.json").read_text())
        for path, digest in report["inputs"].items():
            if not path.startswith("build/flow/") or Path(path).suffix not in (".def", ".gds", ".v"):
                continue
            if not Path(path).exists():
                errors.append(f"{path}: read by the {level} sign-off, missing")
            elif sha256(path) != digest:
                errors.append(f"{path}: differs from the file that the {level} sign-off read")
            if path in record and record[path] != digest:
                errors.append(f"{path}: the {level} sign-off read another file than the run record lists")
        if report["verdict"] not in ("PASS", "OPEN"):
            errors.append(f"{level}: sign-off verdict {report['verdict']}")


def check_record(record, errors):
    """Every file of the run's record equals the build's, GDS included,
    and every GDS carries no time stamp, so that a rebuild of its DEF
    gives the same file."""
    for path, digest in record.items():
        if not Path(path).exists():
            errors.append(f"{path}: listed in the run's record, missing")
        elif sha256(path) != digest:
            errors.append(f"{path}: differs from the run's record")
        if path.endswith(".gds") and Path(path).exists():
            data = Path(path).read_bytes()
            try:
                timed = [offset for offset in stamped_records(data) if any(data[offset:offset + DATE_BYTES])]
            except ValueError as error:
                errors.append(f"{path}: not a readable stream file: {error}")
                continue
            if timed:
                errors.append(f"{path}: {len(timed)} library and structure records carry a time stamp")


# ----------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------

def def_pins(def_path):
    """Signal pin shapes of a DEF, in DEF units, until END PINS."""
    pins = {}
    name = layer = box = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                name = match.group(1)
                continue
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and name:
                layer = match.group(1)
                box = [int(value) for value in match.groups()[1:]]
                continue
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and name and box:
                x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                if orient != "N":
                    raise ValueError(f"{def_path}: pin {name} placed {orient}, only N is read")
                pins[name] = (layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                name = box = None
    return pins


def lef_macro(lef_path):
    """Pin shapes and obstructions of a LEF macro, in nanometres."""
    pins, obstructions = {}, {}
    size = None
    section = pin = layer = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if section == "pin":
                pins[pin].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
    return size, pins, obstructions


def uncovered(area, boxes):
    """Parts of the box `area` that none of `boxes` covers."""
    left = [area]
    for box in boxes:
        pieces = []
        for x0, y0, x1, y1 in left:
            if box[0] >= x1 or box[2] <= x0 or box[1] >= y1 or box[3] <= y0:
                pieces.append((x0, y0, x1, y1))
                continue
            low, high = max(y0, box[1]), min(y1, box[3])
            for piece in ((x0, y0, x1, box[1]), (x0, box[3], x1, y1), (x0, low, box[0], high), (box[2], low, x1, high)):
                if piece[0] < piece[2] and piece[1] < piece[3]:
                    pieces.append(piece)
        left = pieces
    return left


def shape_text(layer, box):
    return f"{layer} ({', '.join(microns(value) for value in box)})"


def check_abstract(level, lef_path, def_path, notch, errors):
    size, lef_pins, obstructions = lef_macro(lef_path)
    placed = def_pins(def_path)
    signal = {name: shapes for name, shapes in lef_pins.items() if name not in ("VDD", "VSS")}
    moved = 0
    for name, (layer, box) in placed.items():
        if name in ("VDD", "VSS"):
            continue
        if (layer, box) not in signal.get(name, []):
            moved += 1
            if moved <= 5:
                errors.append(f"{lef_path}: pin {name} is not where the DEF places it ({layer} {box})")
    missing = set(signal) - set(placed)
    if missing:
        errors.append(f"{lef_path}: {len(missing)} pins that the DEF does not hold, such as {sorted(missing)[0]}")
    print(f"{level}: LEF {size[0] / 1000:.2f} by {size[1] / 1000:.2f} um, "
          f"{len(signal)} signal pins, {len(signal) - moved - len(missing)} where the DEF places them")

    if notch is None:
        return

    # A shape may touch the notch's edges from outside, and no more
    blocked = [(layer, box) for layer, boxes in obstructions.items() for box in boxes if reaches_notch(box, notch)]
    pinned = [(name, layer, box) for name, shapes in lef_pins.items() for layer, box in shapes if reaches_notch(box, notch)]
    if blocked:
        layers = list(dict.fromkeys(layer for layer, _ in blocked))
        errors.append(f"{lef_path}: {len(blocked)} obstructions reach into the notch, on {', '.join(layers)}, "
                      f"such as {shape_text(*blocked[0])}")
    if pinned:
        name, layer, box = pinned[0]
        errors.append(f"{lef_path}: {len(pinned)} pin shapes reach into the notch, such as {name} {shape_text(layer, box)}")

    outline = l_outline(size, notch[:2])
    bare = [layer for layer in ROUTING_LAYERS
            if any(uncovered(part, obstructions.get(layer, [])) for part in outline)]
    if bare:
        errors.append(f"{lef_path}: the L is not wholly obstructed on {', '.join(bare)}")
    print(f"{level}: notch from {microns(notch[0])}, {microns(notch[1])} um, with {len(blocked)} obstructions "
          f"and {len(pinned)} pin shapes in it; L obstructed on {len(ROUTING_LAYERS) - len(bare)} of "
          f"{len(ROUTING_LAYERS)} routing layers")


def check_notch_in_gds(gds_path, notch, errors):
    """No shape of the engine's GDS, on any layer, reaches into the notch.
    Labels count where their origin lies inside it."""
    layout = kdb.Layout()
    layout.read(str(gds_path))
    top = layout.cell("ssm_engine")
    if top is None:
        errors.append(f"{gds_path}: no ssm_engine structure")
        return
    scale = 1000 * layout.dbu
    box = kdb.Box(*(round(value / scale) for value in notch))
    area = kdb.Region(box)
    inner = box.enlarged(-1, -1)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        die_area = (info.layer, info.datatype) == DIE_AREA_LAYER
        if die_area:
            check_die_area(gds_path, layout, top, index, errors)
        count, example = 0, None
        shapes = top.begin_shapes_rec_overlapping(index, box)
        while not shapes.at_end():
            shape, trans = shapes.shape(), shapes.trans()
            if die_area and shapes.cell().cell_index() == top.cell_index():
                shapes.next()
                continue
            if shape.is_text():
                point = trans * shape.text.trans.disp
                hit = inner.contains(point)
                what = f"label {shape.text.string} at {point.to_dtype(layout.dbu)}"
            else:
                polygon = shape.polygon
                hit = polygon is not None and not (kdb.Region(polygon.transformed(trans)) & area).is_empty()
                what = str((trans * shape.bbox()).to_dtype(layout.dbu))
            if hit:
                count += 1
                example = example or f"{what} of {shapes.cell().name}"
            shapes.next()
        if count:
            found.append(f"layer {layout.get_info(index)} has {count} shapes in the notch, such as {example}")
    for line in found:
        errors.append(f"{gds_path}: {line}")
    print(f"ssm_engine: GDS has shapes in the notch on {len(found)} of {layout.layers()} layers")


def check_die_area(gds_path, layout, top, index, errors):
    """The top cell's own die-area shape is the die's box alone, which the
    stream writer takes from the DEF and which covers the notch. Every
    other shape of that layer is checked as any other."""
    shapes = list(top.shapes(index).each())
    die = top.dbbox()
    if len(shapes) != 1 or not shapes[0].is_box() or shapes[0].dbox != die:
        errors.append(f"{gds_path}: die-area layer {layout.get_info(index)} holds {len(shapes)} shapes, "
                      f"not the die's box {die} alone")


def check_tiles_in_gds(gds_path, tiles, errors):
    """The engine's GDS defines the tile once and places it `tiles` times.
    Names are looked up as GDS records: STRNAME and SNAME of ssm_tile."""
    name = b"ssm_tile"
    length = (4 + len(name)).to_bytes(2, "big")
    data = Path(gds_path).read_bytes()
    defined = data.count(length + b"\x06\x06" + name)
    placed = data.count(length + b"\x12\x06" + name)
    print(f"ssm_engine: GDS holds {defined} ssm_tile structure, placed {placed} times")
    if defined != 1 or placed != tiles:
        errors.append(f"{gds_path}: ssm_tile defined {defined} times and placed {placed}, not once and {tiles}")


# ----------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------

def loop_report(log_path, target):
    lines = Path(log_path).read_text().splitlines()
    start = next(index for index, line in enumerate(lines) if re.match(r"lane\s+slack_ps", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("Loop report:"))
    target.write_text("\n".join(lines[start:end + 1]) + "\n")
    return lines[end]


def fail(errors):
    for error in errors:
        print(f"Error: {error}")
    print(f"Hand-off: FAIL, {len(errors)} errors")
    sys.exit(1)


def engine_notch(lef_path, corner):
    size, _, _ = lef_macro(lef_path)
    return (corner, corner, *size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--run", help="run whose build and sign-off are packed")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--engine-final", help="folder of the engine's final files (default FLOW/ssm_engine/final)")
    parser.add_argument("--signoff", nargs=2, action="append", metavar=("LEVEL", "FOLDER"))
    parser.add_argument("--flat-log")
    parser.add_argument("--notch", type=float, required=True, help="south-west corner of the notch, um")
    parser.add_argument("--check-lef", nargs=2, metavar=("LEF", "DEF"),
                        help="only check the engine's abstract against its DEF and the notch")
    parser.add_argument("--check-gds", nargs=2, metavar=("GDS", "LEF"),
                        help="only check the engine's GDS against the notch of its abstract")
    args = parser.parse_args()
    notch_corner = round(args.notch * 1000)

    if args.check_lef or args.check_gds:
        errors = []
        if args.check_lef:
            lef_path, def_path = args.check_lef
            check_abstract("ssm_engine", lef_path, def_path, engine_notch(lef_path, notch_corner), errors)
        if args.check_gds:
            gds_path, lef_path = args.check_gds
            check_notch_in_gds(gds_path, engine_notch(lef_path, notch_corner), errors)
        if errors:
            fail(errors)
        print("Engine against the notch: PASS")
        return
    missing = [f"--{name.replace('_', '-')}" for name in ("out", "run", "signoff", "flat_log") if not getattr(args, name)]
    if missing:
        parser.error(f"the package needs {', '.join(missing)}")

    signoff_dirs = dict(args.signoff)
    record = run_record(args.run)
    errors = []
    check_signed_off(signoff_dirs, record, errors)
    check_record(record, errors)

    flow = Path(args.flow)
    tile = flow / "ssm_tile" / "final"
    engine = Path(args.engine_final) if args.engine_final else flow / "ssm_engine" / "final"
    finals = {"ssm_tile": tile, "ssm_engine": engine}
    check_abstract("ssm_tile", tile / "ssm_tile.lef", tile / "ssm_tile.def", None, errors)
    notch = engine_notch(engine / "ssm_engine.lef", notch_corner)
    check_abstract("ssm_engine", engine / "ssm_engine.lef", engine / "ssm_engine.def", notch, errors)
    check_notch_in_gds(engine / "ssm_engine.gds", notch, errors)
    check_tiles_in_gds(engine / "ssm_engine.gds", 8, errors)

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    if errors:
        fail(errors)
    entries = []

    def pack(source, target, level, corner, run):
        source = Path(source)
        if not source.exists():
            errors.append(f"{source}: missing")
            return
        destination = out / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        entries.append((destination, level, corner, run, str(source)))

    signoff_run = f"{args.run} sign-off"
    for level in LEVELS:
        final = finals[level]
        for suffix in ("gds", "v", "lef"):
            path = final / f"{level}.{suffix}"
            pack(path, f"{level}/{level}.{suffix}", level, "-", None)
        for view, corner in CORNERS.items():
            pack(final / f"{level}_{view}.lib", f"{level}/{level}_{view}.lib", level, corner, None)
        for corner in ("SS", "FF"):
            pack(Path(signoff_dirs[level]) / "parasitics" / f"{corner}.spef",
                 f"{level}/{level}_{corner}.spef", level, corner, signoff_run)
        for mode in ("func", "shift"):
            for corner in ("SS", "FF", "TT"):
                pack(Path(signoff_dirs[level]) / "timing" / mode / corner / "effective.sdc",
                     f"{level}/{level}_{mode}_{corner}.sdc", level, corner, signoff_run)

    # Engine's LEF with the L on an OVERLAP layer
    engine_lef = out / "ssm_engine" / "ssm_engine.lef"
    if engine_lef.exists():
        overlap = out / "ssm_engine" / "ssm_engine_overlap.lef"
        opening = "# Generated by make handoff with scripts/handoff.py from ssm_engine.lef, with the L on the OVERLAP layer"
        overlap.write_text(overlap_variant(engine_lef.read_text(), (notch_corner, notch_corner), opening))
        entries.append((overlap, "ssm_engine", "-", None, str(engine_lef)))

    loops = out / "ssm_engine" / "loop_report.txt"
    loops.parent.mkdir(parents=True, exist_ok=True)
    verdict = loop_report(args.flat_log, loops)
    entries.append((loops, "ssm_engine", "SS", f"{args.run} flat timing", args.flat_log))
    if verdict != "Loop report: PASS":
        errors.append(f"{args.flat_log}: {verdict}")

    if errors:
        fail(errors)

    # A file that the run record lists is that run's; the others were
    # written by this call from the run's final databases.
    commit = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty")
    dirty = "dirty" if described.endswith("-dirty") else "clean"
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    by_sum = {digest: path for path, digest in record.items()}
    rows = []
    for path, level, corner, run, source in entries:
        digest = sha256(path)
        if run is None:
            run = args.run if digest in by_sum else f"make handoff from {args.run}'s final database"
        rows.append((digest, str(path.relative_to(out)), level, corner, run))

    width = max(len(row[1]) for row in rows)
    with open(out / "MANIFEST", "w") as manifest:
        manifest.write(f"# Hand-off package of ssm_engine with ssm_tile\n")
        manifest.write(f"# commit   {commit} ({described}), working tree {dirty}\n")
        manifest.write(f"# run      {args.run}, at commit {run_commit(args.run)}\n")
        manifest.write(f"# written  {made} by make handoff (scripts/handoff.py)\n")
        manifest.write(f"# {'sha256':<64}  {'file':<{width}}  {'level':<10}  {'corner':<6}  run\n")
        for digest, name, level, corner, run in rows:
            manifest.write(f"{digest}  {name:<{width}}  {level:<10}  {corner:<6}  {run}\n")
    print(f"Hand-off: {len(rows)} files in {out}, commit {described}")


if __name__ == "__main__":
    main()
