#!/usr/bin/env python3
"""A copy of a block's GDS with one standard cell moved by one placement site (0.48 um east)."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    for inst in top.each_inst():
        if layout.cell(inst.cell_index).name.startswith("sg13g2_nand2_1"):
            inst.transform(db.Trans(int(round(0.48 / layout.dbu)), 0))
            print(f"move_cell: moved an instance of {layout.cell(inst.cell_index).name} by 0.48 um")
            break
    else:
        raise SystemExit("move_cell: no sg13g2_nand2_1 instance in the top cell")
    layout.write(args.out)


if __name__ == "__main__":
    main()
