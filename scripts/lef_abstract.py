#!/usr/bin/env python3
import argparse
import re
import sys

CHIP_LAYER = "TopMetal2"
FOOTPRINT_LAYER = "OVERLAP"


# READERS
def read_facts(path):
    facts = {"pins": {}}
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("die", "keepout"):
            facts[words[0]] = tuple(float(value) for value in words[1:5])
        elif words[0] == "pin":
            pin = {"direction": words[2], "net": words[3], "cells": []}
            facts["pins"][words[1]] = pin
        elif words[0] == "cell" and pin is not None:
            pin["cells"].append(tuple(words[1:5]))
        else:
            raise ValueError("%s: unexpected line: %s" % (path, line.strip()))
    for key in ("die", "keepout"):
        if key not in facts:
            raise ValueError("%s gives no %s" % (path, key))
    return facts


# A pin that lists several layers is taken at its largest entry.
def read_cell_antennas(paths):
    areas = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = pin = None
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                entry = areas.setdefault((macro, pin), {})
                entry[words[0]] = max(entry.get(words[0], 0.0), float(words[1]))
    return areas


# GEOMETRY
def footprint_rects(die, keepout):
    x0, y0, x1, y1 = die
    kx0, ky0, kx1, ky1 = keepout
    rects = [(x0, y0, x1, ky0), (x0, ky1, x1, y1), (x0, ky0, kx0, ky1), (kx1, ky0, x1, ky1)]
    return [rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1]]


def footprint_polygon(die, keepout):
    x0, y0, x1, y1 = die
    kx0, ky0, kx1, ky1 = keepout
    corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    touching = [index for index, (x, y) in enumerate(corners)
                if x in (kx0, kx1) and y in (ky0, ky1)]
    if len(touching) != 1:
        raise ValueError("the keep-out %s does not sit in one corner of the die %s" % (keepout, die))
    index = touching[0]
    cx, cy = corners[index]
    inner_x = kx0 if cx == kx1 else kx1
    inner_y = ky0 if cy == ky1 else ky1
    before = corners[index - 1]
    # The corners run counterclockwise, so the notch starts on the edge that arrives at the corner.
    notch = [(cx, inner_y), (inner_x, inner_y), (inner_x, cy)] if before[0] == cx else \
            [(inner_x, cy), (inner_x, inner_y), (cx, inner_y)]
    return corners[:index] + notch + corners[index + 1:]


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


# ANTENNA FIGURES
def pin_areas(pin, cell_areas):
    gate = diff = 0.0
    for instance, master, terminal, direction in pin["cells"]:
        areas = cell_areas.get((master, terminal), {})
        gate += areas.get("ANTENNAGATEAREA", 0.0)
        diff += areas.get("ANTENNADIFFAREA", 0.0)
    return gate, diff


def add_antenna_figures(text, facts, cell_areas):
    added = []

    def fill(match):
        name, body = match.group(1), match.group(2)
        pin = facts["pins"].get(name)
        if pin is None:
            return match.group(0)
        gate, diff = pin_areas(pin, cell_areas)
        lines = []
        if "ANTENNAGATEAREA" not in body and (pin["direction"] == "INPUT" or gate > 0):
            if "ANTENNAMODEL" not in body:
                lines.append("    ANTENNAMODEL OXIDE1 ;\n")
            lines.append("    ANTENNAGATEAREA %.6f ;\n" % gate)
        if "ANTENNADIFFAREA" not in body and (pin["direction"] == "OUTPUT" or diff > 0):
            lines.append("    ANTENNADIFFAREA %.6f ;\n" % diff)
        if not lines:
            return match.group(0)
        added.append(name)
        at = body.index("    PORT")
        return "  PIN %s\n%s%s%s  END %s\n" % (name, body[:at], "".join(lines), body[at:], name)

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", fill, text, flags=re.S | re.M)
    return text, added


# OBSTRUCTIONS AND FOOTPRINT
def replace_obstructions(text, die, keepout):
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        raise ValueError("the abstract has no OBS section")
    layers = [layer for layer in re.findall(r"^\s+LAYER (\S+) ;", match.group(1), re.M) if layer != CHIP_LAYER]
    if not layers:
        raise ValueError("the abstract obstructs no layer of the block")
    rects = footprint_rects(die, keepout)
    polygon = footprint_polygon(die, keepout)
    lines = ["  OBS\n", "    LAYER %s ;\n" % FOOTPRINT_LAYER,
             "      POLYGON %s ;\n" % " ".join("%s %s" % (number(x), number(y)) for x, y in polygon)]
    for layer in layers:
        lines.append("    LAYER %s ;\n" % layer)
        lines += ["      RECT %s ;\n" % " ".join(number(value) for value in rect) for rect in rects]
    lines.append("  END\n")
    return text[:match.start()] + "".join(lines) + text[match.end():], layers


def main():
    parser = argparse.ArgumentParser(description="Open the keep-out and TopMetal2 in the block's abstract")
    parser.add_argument("--raw", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--facts", required=True, help="die, keep-out and cell pins behind each signal pin")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        facts = read_facts(arguments.facts)
        cell_areas = read_cell_antennas(arguments.lef)
        text = open(arguments.raw).read()
        text, layers = replace_obstructions(text, facts["die"], facts["keepout"])
        text, added = add_antenna_figures(text, facts, cell_areas)
    except (OSError, ValueError) as error:
        print("lef_abstract: %s" % error)
        return 1
    with open(arguments.out, "w") as out:
        out.write(text)
    print("lef_abstract: obstructions on %s less the keep-out %s, footprint on %s, nothing on %s"
          % (", ".join(layers), " ".join(number(value) for value in facts["keepout"]), FOOTPRINT_LAYER, CHIP_LAYER))
    print("lef_abstract: antenna figures added to %d pins: %s" % (len(added), " ".join(added)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
