#!/usr/bin/env python3
import argparse
import re
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
ACTIV_LAYER = 1
WIRING_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}

# Squares of 3.2 um at 1.0 um fit two columns into the 7.8 um strip between the die edge and the first
# cells, where the kit filler's 3.4 um at 1.6 um fit one. Cells are kept 1.1 um away, the largest spacing
# that the Activ fill rules ask for (Cont and GatPoly).
ACTIV_SQUARE = 3.2
ACTIV_SPACE = 1.0
ACTIV_CLEARANCE = 1.1

# Fill stays this far inside the die edge and outside the keep-out square, as in the metal fill.
GAP = 1.2

RECT = re.compile(r"-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = die = None
    fills = []
    keepout = []
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in words[2:4] + words[6:8]]
            elif words[0] in ("FILLS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                match = RECT.search(line)
                if match:
                    box = [int(value) for value in match.groups()[1:]]
                    (fills if section == "FILLS" else keepout).append((match.group(1), box))
    if units is None or die is None:
        sys.exit("add_fill: no UNITS or DIEAREA in %s" % path)
    if not fills:
        sys.exit("add_fill: no FILLS in %s" % path)
    squares = {tuple(box) for _, box in keepout}
    if len(squares) != 1:
        sys.exit("add_fill: expected one keep-out square among the layer blockages of %s, found %d" % (path, len(squares)))
    return units, die, fills, squares.pop()


def activ_fill(layout, top, die, keepout):
    dbu = layout.dbu
    allowed = db.Region(die).sized(-round(GAP / dbu))
    allowed -= db.Region(keepout).sized(round(GAP / dbu))

    # Via cells hold only wiring, so Activ fill may pass under them.
    wiring_only = {}
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in WIRING_LAYERS:
            for cell in layout.each_cell():
                if not cell.bbox(index).empty():
                    wiring_only[cell.cell_index()] = False
    cells = db.Region()
    for instance in top.each_inst():
        if not wiring_only.get(instance.cell_index, True):
            cells.insert(instance.bbox())
    allowed -= cells.sized(round(ACTIV_CLEARANCE / dbu))
    allowed.merge()

    # The free area is mostly narrow strips along the die edge and beside the macros, where one grid misses
    # much. Grids at several offsets are tried in turn, each on what the earlier ones left free.
    square = round(ACTIV_SQUARE / dbu)
    space = round(ACTIV_SPACE / dbu)
    pitch = square + space
    squares = db.Region()
    free = allowed.dup()
    for dx in range(0, pitch, pitch // 4):
        for dy in range(0, pitch, pitch // 4):
            box = free.bbox()
            candidates = db.Region()
            for x in range(box.left - box.left % pitch + dx, box.right, pitch):
                for y in range(box.bottom - box.bottom % pitch + dy, box.top, pitch):
                    candidates.insert(db.Box(x, y, x + square, y + square))
            placed = candidates.inside(free)
            squares += placed
            free -= placed.sized(space)
    return squares


def main():
    parser = argparse.ArgumentParser(description="Add the metal fill of a filled DEF and Activ fill to the top cell of a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    units, die, fills, keepout = read_def(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = 1.0 / (units * layout.dbu)
    if abs(scale - round(scale)) > 1e-9:
        sys.exit("add_fill: DEF units of %d per um do not fit the GDS grid of %g um" % (units, layout.dbu))
    scale = round(scale)
    die = db.Box(*[value * scale for value in die])
    keepout = db.Box(*[value * scale for value in keepout])
    if top.bbox() != die and not die.contains(top.bbox()):
        sys.exit("add_fill: the GDS's top cell %s reaches beyond the DEF's die" % top.name)

    # METAL FILL
    counts = {}
    for layer, box in fills:
        if layer not in METAL_LAYERS:
            sys.exit("add_fill: fill on layer %s, which has no GDS number here" % layer)
        index = layout.layer(METAL_LAYERS[layer], FILL_DATATYPE)
        top.shapes(index).insert(db.Box(*[value * scale for value in box]))
        counts[layer] = counts.get(layer, 0) + 1

    # ACTIV FILL
    squares = activ_fill(layout, top, die, keepout)
    top.shapes(layout.layer(ACTIV_LAYER, FILL_DATATYPE)).insert(squares)
    counts["Activ"] = squares.count()

    layout.write(args.out)
    for layer, count in counts.items():
        print("add_fill: %-9s %7d fill shapes" % (layer, count))
    print("add_fill: wrote %s in %.0f s" % (args.out, time.time() - start))


if __name__ == "__main__":
    main()
