#!/usr/bin/env python3
import argparse
import time

import klayout.db as db

# Drawn and fill datatypes count together, as in the kit's density rules.
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DATATYPES = (0, 22)
WINDOW = 800.0
STEP = 400.0


def window_starts(low, high, size, step):
    starts = list(range(low, max(high - size, low) + 1, step))
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def main():
    parser = argparse.ArgumentParser(description="Density of each layer of a GDS over its extent and in 800 um windows.")
    parser.add_argument("gds")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    extent = top.bbox()
    dbu2 = layout.dbu ** 2
    size = round(WINDOW / layout.dbu)
    step = round(STEP / layout.dbu)
    windows = []
    for x in window_starts(extent.left, extent.right, size, step):
        for y in window_starts(extent.bottom, extent.top, size, step):
            windows.append(db.Box(x, y, min(x + size, extent.right), min(y + size, extent.top)) & extent)

    store = db.DeepShapeStore()
    store.threads = 4
    with open(args.output, "w") as target:
        target.write("layer\tarea_um2\tglobal_pct\twindow_min_pct\twindow_max_pct\n")
        for name, number in LAYERS.items():
            region = db.Region()
            for datatype in DATATYPES:
                index = layout.find_layer(number, datatype)
                if index is not None:
                    region += db.Region(top.begin_shapes_rec(index), store)
            region.merge()
            area = region.area() * dbu2
            shares = [region.area(window) / window.area() for window in windows]
            row = (name, area, 100 * area / (extent.area() * dbu2), 100 * min(shares), 100 * max(shares))
            target.write("%s\t%.0f\t%.2f\t%.2f\t%.2f\n" % row)
            print("density: %-9s %10.0f um2 %6.2f%%, 800 um windows %.2f%% to %.2f%%" % row, flush=True)
    print("density: %s, %d windows, %.0f s" % (args.gds, len(windows), time.time() - start))


if __name__ == "__main__":
    main()
