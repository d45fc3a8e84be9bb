#!/usr/bin/env python3
"""Per-layer comparison of two GDS files of one block.

The comparison is exact and follows the hierarchy: the shapes of every cell, layer by layer, and the
instances of the top cell, each of which counts on every layer that its cell draws. Layers are named from
the kit's layer properties. The interconnect (Metal1 to TopMetal2 and their vias) may differ; any
difference on another layer is a base-layer change, and the comparison then fails.
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

METAL = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])\.")


def layer_names(path):
    text = open(path).read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def cell_shapes(layout, cell):
    """{(layer, datatype): Counter of shape texts} of one cell, its own shapes only."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counter = collections.Counter(shape.to_s() for shape in cell.shapes(index).each())
        if counter:
            shapes[(info.layer, info.datatype)] = counter
    return shapes


def cell_layers(layout, cell, cache):
    """Layers that a cell draws, its children's included."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        layers |= cell_layers(layout, layout.cell(child), cache)
    cache[cell.cell_index()] = layers
    return layers


def instances(layout, cell):
    return collections.Counter(
        (layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        for inst in cell.each_inst())


def main(argv=None):
    parser = argparse.ArgumentParser(description="Per-layer comparison of two GDS files.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--out", help="table of the layers that differ")
    args = parser.parse_args(argv)

    names = layer_names(args.layers)
    before, after = db.Layout(), db.Layout()
    before.read(args.before)
    after.read(args.after)

    added = collections.Counter()
    removed = collections.Counter()
    notes = []

    # CELLS BELOW THE TOP
    before_cells = {before.cell(i).name: before.cell(i) for i in range(before.cells()) if before.is_valid_cell_index(i)}
    after_cells = {after.cell(i).name: after.cell(i) for i in range(after.cells()) if after.is_valid_cell_index(i)}
    for name in sorted(set(before_cells) | set(after_cells)):
        if name == args.top:
            continue
        old = cell_shapes(before, before_cells[name]) if name in before_cells else {}
        new = cell_shapes(after, after_cells[name]) if name in after_cells else {}
        for layer in set(old) | set(new):
            difference_up = new.get(layer, collections.Counter()) - old.get(layer, collections.Counter())
            difference_down = old.get(layer, collections.Counter()) - new.get(layer, collections.Counter())
            if difference_up or difference_down:
                added[layer] += sum(difference_up.values())
                removed[layer] += sum(difference_down.values())
                notes.append(f"cell {name} differs on {names.get(layer, layer)}")

    # TOP CELL SHAPES
    old = cell_shapes(before, before_cells[args.top])
    new = cell_shapes(after, after_cells[args.top])
    for layer in set(old) | set(new):
        added[layer] += sum((new.get(layer, collections.Counter()) - old.get(layer, collections.Counter())).values())
        removed[layer] += sum((old.get(layer, collections.Counter()) - new.get(layer, collections.Counter())).values())

    # TOP CELL INSTANCES
    # An instance that is added or removed counts once on every layer that its cell draws.
    old_instances = instances(before, before_cells[args.top])
    new_instances = instances(after, after_cells[args.top])
    before_cache, after_cache = {}, {}
    for key, count in (new_instances - old_instances).items():
        for layer in cell_layers(after, after_cells[key[0]], after_cache):
            added[layer] += count
    for key, count in (old_instances - new_instances).items():
        for layer in cell_layers(before, before_cells[key[0]], before_cache):
            removed[layer] += count

    # TABLE
    rows = []
    failed = False
    for layer in sorted(set(added) | set(removed)):
        if not added[layer] and not removed[layer]:
            continue
        name = names.get(layer, f"{layer[0]}/{layer[1]}")
        kind = "interconnect" if METAL.match(name + ".") or METAL.match(name) else "base"
        failed |= kind == "base"
        rows.append(f"{name:24s} {layer[0]:>3d}/{layer[1]:<3d} {kind:13s} {added[layer]:>9d} {removed[layer]:>9d}")
    header = f"{'layer':24s} {'gds':7s} {'class':13s} {'added':>9s} {'removed':>9s}"
    text = "\n".join([header] + rows + notes[:20])
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    masks = sorted({row.split()[0].split(".")[0] for row in rows})
    print(f"compare_masks: {len(rows)} layers differ, masks {', '.join(masks) if masks else 'none'}")
    if failed:
        print("compare_masks: FAIL, a base layer differs")
        return 1
    print("compare_masks: no base layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
