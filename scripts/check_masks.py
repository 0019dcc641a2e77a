#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of the macro, for a metal-only change."""
import argparse
import os
import re
import sys
import time
import traceback
from collections import Counter

import klayout.db as db

KIT_MAPS = ("asap7_TechLib.layermap", "asap7_fromAPR.layermap")
KIT_MAP_FOLDER = "asap7/cdslib/asap7_TechLib_10"

# Front end and middle of line, with the outlines and markers of the floorplan. V0, LIG and LISD are
# drawn by the standard cells only, and the router's lowest via is V1.
BASE = {"well", "fin", "P_SUB", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0",
        "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "BOUNDARY", "DIEAREA", "PLACEMENT_BLK"}
METAL = re.compile(r"[MV][1-9]")

# Layers that the GDS stream of the flow adds and the kit's map does not hold. The DEF reader puts the
# placement blockages on a free layer number, and the die outline on the datatype named in the .lyt.
FLOW_LAYERS = {(31, 0): ("PLACEMENT_BLK", "blockage"), (235, 0): ("DIEAREA", "outline")}

TILE = 20.0
THREADS = 4


class CannotRun(Exception):
    pass


def read_maps(paths):
    names = dict(FLOW_LAYERS)
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun("no layer map " + path)
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "NAME":
                continue
            if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
                raise CannotRun("unparsed line in %s: %s" % (path, line.strip()))
            names.setdefault((int(words[2]), int(words[3])), (words[0], words[1]))
    if len(names) == len(FLOW_LAYERS):
        raise CannotRun("no layers in " + " ".join(paths))
    return names


def layer_class(name):
    if name in BASE:
        return "base"
    if name and METAL.fullmatch(name):
        return "metal"
    return "unknown"


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun("%s has no cell %s" % (path, top_name))
    return layout, top


def walk(layout, top):
    """Flat shape count per layer, and the placements of cells without any shape (the RAMs)."""
    multiple = Counter({top.cell_index(): 1})
    empty = {cell.cell_index() for cell in layout.each_cell() if cell.bbox().empty()}
    placements = Counter()
    for index in layout.each_cell_top_down():
        if multiple[index] == 0:
            continue
        cell = layout.cell(index)
        for inst in cell.each_inst():
            multiple[inst.cell_index] += multiple[index] * inst.size()
            if inst.cell_index in empty:
                placements[(cell.name, inst.cell.name, str(inst.dcplx_trans), inst.na, inst.nb,
                            str(inst.da), str(inst.db))] += 1

    counts = Counter()
    text_layers = set()
    for index, times in multiple.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] += times * shapes.size()
            if any(True for _ in shapes.each(db.Shapes.STexts)):
                text_layers.add((info.layer, info.datatype))
    return counts, text_layers, placements


def texts(layout, top, pair):
    found = Counter()
    iterator = top.begin_shapes_rec(layout.layer(*pair))
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def xor_layers(first, second, pairs):
    """Flat XOR of every layer, in tiles on four threads. Each tile's result is clipped to the tile."""
    processor = db.TilingProcessor()
    processor.dbu = first[0].dbu
    processor.tile_size(TILE, TILE)
    processor.threads = THREADS
    results = {}
    for number, pair in enumerate(pairs):
        for prefix, (layout, top) in (("a", first), ("b", second)):
            processor.input("%s%d" % (prefix, number), top.begin_shapes_rec(layout.layer(*pair)))
        results[pair] = db.Region()
        processor.output("x%d" % number, results[pair])
        processor.queue("_output(x%d, a%d ^ b%d)" % (number, number, number))
    processor.execute("mask XOR")
    return {pair: region.merged() for pair, region in results.items()}


def compare(args):
    started = time.time()
    names = read_maps(args.layermap)
    for path in (args.start, args.gds):
        if not os.path.isfile(path):
            raise CannotRun("no file " + path)
    first = load(args.start, args.top)
    second = load(args.gds, args.top)
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        raise CannotRun("database units differ: %g and %g" % (first[0].dbu, second[0].dbu))
    dbu = first[0].dbu

    counts_a, texts_a, placements_a = walk(*first)
    counts_b, texts_b, placements_b = walk(*second)
    pairs = sorted({(info.layer, info.datatype) for layout, _ in (first, second) for info in layout.layer_infos()})
    xor = xor_layers(first, second, pairs)

    rows = []
    for pair in pairs:
        name, purpose = names.get(pair, (None, "not in map"))
        text_change = 0
        if pair in texts_a | texts_b:
            found_a, found_b = texts(*first, pair), texts(*second, pair)
            text_change = sum(((found_a - found_b) + (found_b - found_a)).values())
        area = xor[pair].area() * dbu * dbu
        differs = not xor[pair].is_empty() or text_change > 0
        rows.append({"pair": "%d/%d" % pair, "name": name or "?", "purpose": purpose, "class": layer_class(name),
                     "count_a": counts_a[pair], "count_b": counts_b[pair], "area": area,
                     "polygons": xor[pair].count(), "texts": text_change, "differs": differs})
    moved = sum(((placements_a - placements_b) + (placements_b - placements_a)).values())
    return rows, (sum(placements_a.values()), sum(placements_b.values()), moved), time.time() - started


def report(args, rows, placements, seconds):
    lines = ["Mask comparison of %s (start) and %s (under test), top cell %s" % (args.start, args.gds, args.top),
             "Method: flat XOR of every layer/datatype in %g um tiles on %d threads, texts by string and place"
             % (TILE, THREADS),
             "Layer names: " + " ".join(args.layermap),
             "Run time: %.0f s" % seconds, ""]
    header = "%-8s %-14s %-12s %-7s %10s %10s %14s %9s %6s  %s" % (
        "layer", "name", "purpose", "class", "start", "test", "xor_um2", "xor_poly", "texts", "result")
    lines += [header, "-" * len(header)]
    for row in rows:
        lines.append("%-8s %-14s %-12s %-7s %10d %10d %14.6f %9d %6d  %s" % (
            row["pair"], row["name"], row["purpose"], row["class"], row["count_a"], row["count_b"], row["area"],
            row["polygons"], row["texts"], "DIFFERS" if row["differs"] else "same"))
    lines += ["", "Placements of cells without layout (the RAMs), counted as base: %d in start, %d under test, "
              "%d differ" % placements]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer for a metal-only change.")
    parser.add_argument("start", help="GDS of the release the change starts from")
    parser.add_argument("gds", help="GDS under test")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--top", default="tce")
    parser.add_argument("--layermap", action="append",
                        help="the kit's layer map, repeatable (default: both maps under $PDK_ROOT/%s)" % KIT_MAP_FOLDER)
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        if not args.layermap:
            if not os.environ.get("PDK_ROOT"):
                raise CannotRun("PDK_ROOT is not set and no --layermap was given")
            args.layermap = [os.path.join(os.environ["PDK_ROOT"], KIT_MAP_FOLDER, name) for name in KIT_MAPS]
        rows, placements, seconds = compare(args)
        report(args, rows, placements, seconds)
    except CannotRun as error:
        print("check_masks: cannot run: %s" % error)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("check_masks: cannot run: the comparison stopped")
        sys.exit(2)

    changed = [row for row in rows if row["differs"]]
    unknown = [row for row in rows if row["class"] == "unknown"]
    base = [row for row in changed if row["class"] == "base"]
    print("check_masks: %d layers compared in %.0f s, %d differ, report in %s"
          % (len(rows), seconds, len(changed), args.out))
    for row in changed:
        print("check_masks: %s layer %s %s differs (xor %.6f um2, %d texts)"
              % (row["class"], row["pair"], row["name"], row["area"], row["texts"]))
    if placements[2]:
        print("check_masks: base placement of cells without layout differs (%d placements)" % placements[2])
    for row in unknown:
        print("check_masks: layer %s (%s) has no class" % (row["pair"], row["name"]))

    if unknown:
        print("check_masks: cannot decide, the layers above have no class")
        sys.exit(2)
    if base or placements[2]:
        names = ["%s %s" % (row["pair"], row["name"]) for row in base] + (["RAM placements"] if placements[2] else [])
        print("check_masks: FAIL, base layers differ: " + ", ".join(names))
        sys.exit(1)
    print("check_masks: PASS, only metal and via layers differ" if changed else "check_masks: PASS, no layer differs")


if __name__ == "__main__":
    main()
