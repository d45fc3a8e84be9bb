#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
TOPMETAL2 = 134
DEVICE_FILL_LAYERS = {1, 5}
WIRING_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}

# The specification's keep-out, a square at the die's northeast corner.
KEEPOUT_UM = 150.0


def die_of(def_file):
    with open(def_file) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                return [int(value) / units for value in words[2:4] + words[6:8]]
    sys.exit("check_fill: no DIEAREA in %s" % def_file)


def signature(cell, index):
    shapes = cell.shapes(index)
    return shapes.size(), cell.bbox(index) if shapes.size() else None


def main():
    parser = argparse.ArgumentParser(description="Hold a filled GDS to the unfilled one and to the fill's own bounds.")
    parser.add_argument("--unfilled", required=True)
    parser.add_argument("--filled", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    before = db.Layout()
    before.read(args.unfilled)
    after = db.Layout()
    after.read(args.filled)
    top = after.top_cell()
    failures = []

    # NOTHING BUT FILL CHANGES
    if before.top_cell().name != top.name:
        failures.append("top cell %s became %s" % (before.top_cell().name, top.name))
    if before.cells() != after.cells():
        failures.append("%d cells became %d" % (before.cells(), after.cells()))
    fill_layers = []
    for index in after.layer_indexes():
        info = after.get_info(index)
        if info.datatype == FILL_DATATYPE and before.find_layer(info) is None:
            fill_layers.append(index)
    for cell in after.each_cell():
        old = before.cell(cell.name)
        if old is None:
            failures.append("cell %s is new" % cell.name)
            continue
        if old.child_instances() != cell.child_instances():
            failures.append("cell %s has %d instances, was %d" % (cell.name, cell.child_instances(), old.child_instances()))
        for index in after.layer_indexes():
            if index in fill_layers and cell.cell_index() == top.cell_index():
                continue
            old_index = before.find_layer(after.get_info(index))
            was = signature(old, old_index) if old_index is not None else (0, None)
            if signature(cell, index) != was:
                failures.append("cell %s changed on layer %s" % (cell.name, after.get_info(index)))
            elif cell.cell_index() == top.cell_index() and old_index is not None:
                if not (db.Region(cell.shapes(index)) ^ db.Region(old.shapes(old_index))).is_empty():
                    failures.append("the top cell's shapes on layer %s moved" % after.get_info(index))

    def placements(layout):
        return sorted((layout.cell(instance.cell_index).name, str(instance.trans)) for instance in layout.top_cell().each_inst())
    if placements(before) != placements(after):
        failures.append("the top cell's instances differ")

    # FILL LAYERS
    dbu = after.dbu
    xl, yl, xh, yh = die_of(args.def_file)
    keepout = db.Box(round((xh - KEEPOUT_UM) / dbu), round((yh - KEEPOUT_UM) / dbu), round(xh / dbu), round(yh / dbu))
    device_cells = db.Region()
    device_masters = set()
    for index in after.layer_indexes():
        if after.get_info(index).layer not in WIRING_LAYERS:
            device_masters.update(cell.cell_index() for cell in after.each_cell() if not cell.bbox(index).empty())
    for instance in top.each_inst():
        if instance.cell_index in device_masters:
            device_cells.insert(instance.bbox())

    total = 0
    for index in fill_layers:
        info = after.get_info(index)
        fill = db.Region(top.shapes(index))
        total += fill.count()
        if info.layer == TOPMETAL2:
            failures.append("%d fill shapes on TopMetal2 (%s), which belongs to the chip" % (fill.count(), info))
        inside = fill.interacting(db.Region(keepout))
        if not inside.is_empty():
            failures.append("%d fill shapes of %s in the keep-out, first at %s" % (inside.count(), info, inside.bbox().to_dtype(dbu)))
        if info.layer in DEVICE_FILL_LAYERS:
            over = fill.interacting(device_cells)
            if not over.is_empty():
                failures.append("%d fill shapes of %s over a cell, first at %s" % (over.count(), info, over.bbox().to_dtype(dbu)))
        print("check_fill: %-8s %7d fill shapes" % (info, fill.count()))
    if total == 0:
        failures.append("no fill in %s" % args.filled)

    for failure in failures:
        print("FAIL check_fill: %s" % failure)
    if failures:
        sys.exit(1)
    print("PASS check_fill: %d fill shapes in the top cell, outside the keep-out and off TopMetal2, and the rest of %s "
          "matches %s" % (total, args.filled, args.unfilled))


if __name__ == "__main__":
    main()
