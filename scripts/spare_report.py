#!/usr/bin/env python3
"""Spare cells of a final DEF: how many of each type, how many lie near the register block, and where the
cfg_clk spare flops are, beside the same figures of a reference layout."""
import argparse
import collections
import math
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REACHES = (200, 400)


def read_def(path):
    units = 1000
    spares, block = [], []
    in_components = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, cell, x, y = match[1], match[2], int(match[3]) / units, int(match[4]) / units
            if name.startswith("spare_") and not name.startswith("spare_tie"):
                spares.append((name, cell.removeprefix("sg13g2_"), x, y))
            elif name.startswith("u_axil_regs."):
                block.append((x, y))
    if not spares or not block:
        sys.exit(f"spare_report: {path} holds no spare cells or no register block")
    return spares, block


def summary(path):
    spares, block = read_def(path)
    centre = (sum(x for x, _ in block) / len(block), sum(y for _, y in block) / len(block))
    counts = collections.Counter(cell for _, cell, _, _ in spares)
    near = {reach: collections.Counter(cell for _, cell, x, y in spares
                                       if math.dist((x, y), centre) <= reach) for reach in REACHES}
    flops = sorted((name, x, y) for name, cell, x, y in spares if name.startswith("spare_cfg_flop"))
    return {"spares": spares, "centre": centre, "counts": counts, "near": near, "flops": flops,
            "box": (min(x for x, _ in block), min(y for _, y in block), max(x for x, _ in block), max(y for _, y in block))}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="final DEF of the layout")
    parser.add_argument("--reference", help="final DEF of the layout to compare with")
    parser.add_argument("--names", nargs=2, default=["reference", "layout"])
    args = parser.parse_args()

    layout = summary(args.def_file)
    reference = summary(args.reference) if args.reference else None
    first, second = args.names
    print(f"register block cells {layout['box'][0]:.0f} to {layout['box'][2]:.0f} um in x, "
          f"{layout['box'][1]:.0f} to {layout['box'][3]:.0f} um in y, centre ({layout['centre'][0]:.0f}, {layout['centre'][1]:.0f})")
    header = ["type", "total"] + [f"within {reach} um" for reach in REACHES]
    columns = [second] if reference is None else [first, second]
    print("\t".join(["type"] + [f"{name} {field}" for name in columns for field in header[1:]]))
    types = sorted(set(layout["counts"]) | (set(reference["counts"]) if reference else set()),
                   key=lambda cell: -layout["counts"].get(cell, 0))
    for cell in types + ["all"]:
        fields = [cell]
        for data in ([reference] if reference else []) + [layout]:
            if cell == "all":
                fields += [str(sum(data["counts"].values()))] + [str(sum(data["near"][reach].values())) for reach in REACHES]
            else:
                fields += [str(data["counts"].get(cell, 0))] + [str(data["near"][reach].get(cell, 0)) for reach in REACHES]
        print("\t".join(fields))
    print(f"cfg_clk spare flops of {second}: {len(layout['flops'])}")
    for name, x, y in layout["flops"]:
        print(f"  {name}\t({x:.0f}, {y:.0f})\t{math.dist((x, y), layout['centre']):.0f} um from the block centre")
    return 0


if __name__ == "__main__":
    sys.exit(main())
