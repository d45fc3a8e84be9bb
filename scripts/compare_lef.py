#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal
from fractions import Fraction

MACRO = "sittella_rsd"
FOOTPRINT_LAYER = "OVERLAP"
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 4                               # differences printed per item
SIDES = ("west", "east", "south", "north")


class LefError(Exception):
    pass


# READER
class Reader:
    def __init__(self, path):
        try:
            with open(path) as source:
                text = source.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.words = []
        for line in text.splitlines():
            line = line.split("#")[0].replace(";", " ; ").replace("(", " ").replace(")", " ")
            self.words += line.split()
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def peek(self):
        if self.done():
            raise LefError("the file ends inside a statement or block")
        return self.words[self.position]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.position += 1
        return words

    def skip_block(self, name):
        while not (self.take() == "END" and self.peek() == name):
            pass
        self.position += 1


def coordinate(text):
    try:
        return Fraction(text)
    except (ValueError, ZeroDivisionError):
        raise LefError(f"'{text}' is not a number")


def read_shapes(reader, into):
    layer = None
    while reader.peek() != "END":
        words = reader.statement()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            into.setdefault(layer, [])
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"a {words[0]} before any LAYER")
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if values[:1] == ["ITERATE"]:
                raise LefError(f"{words[0]} ITERATE on {layer} is not supported")
            values = [coordinate(value) for value in values]
            into[layer].append(polygon_of(words[0], values, layer))
        elif words[0] in ("PATH", "VIA"):
            # A PATH or VIA cannot be compared as rectangles, so the file is refused rather than half read.
            raise LefError(f"{words[0]} on {layer} is not supported")
        elif words[0] not in ("WIDTH", "CLASS"):
            raise LefError(f"unexpected shape statement: {' '.join(words)}")
    reader.take()


def polygon_of(kind, values, layer):
    if kind == "RECT":
        if len(values) != 4:
            raise LefError(f"a RECT with {len(values)} values on {layer}")
        x0, y0, x1, y1 = values
        x0, x1 = sorted((x0, x1))
        y0, y1 = sorted((y0, y1))
        if x0 == x1 or y0 == y1:
            raise LefError(f"a RECT without area on {layer}")
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(values) < 8 or len(values) % 2:
        raise LefError(f"a POLYGON with {len(values)} values on {layer}")
    points = list(zip(values[0::2], values[1::2]))
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            raise LefError(f"a POLYGON on {layer} has a slanted edge")
    return points


def read_pin(reader, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            if reader.take() != name:
                raise LefError(f"pin {name} is not closed by END {name}")
            return pin
        if word == "PORT":
            reader.take()
            read_shapes(reader, pin["shapes"])
            continue
        words = reader.statement()
        if words and words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words and words[0] == "USE":
            pin["use"] = words[1]


def read_macro(reader, name):
    macro = {"CLASS": None, "FOREIGN": [], "ORIGIN": "0 0", "SIZE": None, "SYMMETRY": None, "SITE": [],
             "pins": {}, "obstructions": None}
    while True:
        word = reader.take()
        if word == "END":
            if reader.take() != name:
                raise LefError(f"macro {name} is not closed by END {name}")
            return macro
        if word == "PIN":
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                raise LefError(f"pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            if macro["obstructions"] is None:
                macro["obstructions"] = {}
            read_shapes(reader, macro["obstructions"])
        elif word == "DENSITY":
            while reader.take() != "END":
                pass
        else:
            words = [word] + reader.statement()
            if word == "CLASS":
                macro["CLASS"] = " ".join(words[1:])
            elif word == "FOREIGN":
                point = [number(coordinate(value)) for value in words[2:4]] or ["0", "0"]
                orient = words[4:5] or ["N"]
                macro["FOREIGN"] = sorted(macro["FOREIGN"] + [" ".join(words[1:2] + point + orient)])
            elif word == "ORIGIN":
                macro["ORIGIN"] = " ".join(number(coordinate(value)) for value in words[1:3])
            elif word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"bad SIZE: {' '.join(words)}")
                macro["SIZE"] = (coordinate(words[1]), coordinate(words[3]))
            elif word == "SYMMETRY":
                macro["SYMMETRY"] = " ".join(sorted(words[1:]))
            elif word == "SITE":
                macro["SITE"] = sorted(macro["SITE"] + [" ".join(words[1:])])


def read_lef(path):
    reader = Reader(path)
    macro = None
    database = None
    while not reader.done():
        word = reader.take()
        if word == "MACRO":
            name = reader.take()
            if name != MACRO:
                reader.skip_block(name)
            elif macro is not None:
                raise LefError(f"macro {MACRO} is given twice")
            else:
                macro = read_macro(reader, name)
        elif word == "UNITS":
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    database = int(words[2])
            reader.take()
            reader.take()
        elif word in ("PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            reader.skip_block(word if word != "BEGINEXT" else "ENDEXT")
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            reader.skip_block(reader.take())
        elif word == "END":
            if reader.take() == "LIBRARY":
                break
        else:
            reader.position -= 1
            reader.statement()

    # REQUIRED SECTIONS
    if macro is None:
        raise LefError(f"no MACRO {MACRO}")
    if macro["SIZE"] is None:
        raise LefError(f"macro {MACRO} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"macro {MACRO} has no pins")
    if macro["obstructions"] is None:
        raise LefError(f"macro {MACRO} has no OBS section")

    # Values off the database grid would make an exact comparison meaningless.
    if database:
        shapes = [shape for layers in [macro["obstructions"]] + [pin["shapes"] for pin in macro["pins"].values()]
                  for layer in layers.values() for shape in layer]
        for x, y in (point for shape in shapes for point in shape):
            if (x * database).denominator != 1 or (y * database).denominator != 1:
                raise LefError(f"point {number(x)} {number(y)} is off the {database} per micron grid")
    return macro


# GEOMETRY
def number(value):
    if value.denominator == 1:
        return str(value.numerator)
    return str(Decimal(value.numerator) / Decimal(value.denominator))


def rect_text(rect):
    return " ".join(number(value) for value in rect)


def transpose(shapes):
    return [[(y, x) for x, y in shape] for shape in shapes]


# The union of the shapes cut into maximal rectangles, band by band in y. The result depends only on the
# covered area, so a POLYGON and the RECTs that tile it compare equal.
def region(shapes):
    ys = sorted({y for shape in shapes for x, y in shape})
    rects = []
    started = {}
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        spans = []
        for shape in shapes:
            crossings = sorted(x0 for (x0, y0), (x1, y1) in zip(shape, shape[1:] + shape[:1])
                               if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
            spans += zip(crossings[0::2], crossings[1::2])
        merged = []
        for start, end in sorted(spans):
            if merged and start <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], end))
            else:
                merged.append((start, end))
        for span in [span for span in started if span not in merged]:
            rects.append((span[0], started.pop(span), span[1], low))
        for span in merged:
            started.setdefault(span, low)
    for span, low in started.items():
        rects.append((span[0], low, span[1], ys[-1]))
    return sorted(rects)


def columns(shapes):
    return sorted((y0, x0, y1, x1) for x0, y0, x1, y1 in region(transpose(shapes)))


def outline_of(macro):
    footprint = macro["obstructions"].get(FOOTPRINT_LAYER)
    if footprint:
        return footprint
    width, height = macro["SIZE"]
    x, y = (-coordinate(value) for value in macro["ORIGIN"].split())
    return [[(x, y), (x + width, y), (x + width, y + height), (x, y + height)]]


# Each rectangle of the row cut has true west and east boundaries at its ends, and each of the column cut
# has true south and north ones, which holds for a notched outline too.
def pin_side(pin, rows, cols):
    sides = set()
    for shapes in pin["shapes"].values():
        for x0, y0, x1, y1 in region(shapes):
            for bx0, by0, bx1, by1 in rows:
                if max(y0, by0) < min(y1, by1):
                    if x0 <= bx0 <= x1:
                        sides.add("west")
                    if x0 <= bx1 <= x1:
                        sides.add("east")
            for bx0, by0, bx1, by1 in cols:
                if max(x0, bx0) < min(x1, bx1):
                    if y0 <= by0 <= y1:
                        sides.add("south")
                    if y0 <= by1 <= y1:
                        sides.add("north")
    return "+".join(side for side in SIDES if side in sides) or "none"


def pin_places(macro):
    outline = outline_of(macro)
    rows, cols = region(outline), columns(outline)
    places = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        layers = {layer: region(shapes) for layer, shapes in pin["shapes"].items() if shapes}
        side = pin_side(pin, rows, cols)
        rects = [rect for layer in layers.values() for rect in layer] or [(0, 0, 0, 0)]
        xs, ys = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
        along = (ys, xs) if side in ("west", "east") else (xs, ys)
        places[name] = {"side": side, "along": along, "layers": layers}
    return places


# CHECKS
class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def item(self, name, differences, summary, reason):
        if differences:
            self.failed += 1
            more = "; ..." if len(differences) > SHOWN else ""
            print(f"FAIL {name}: {reason}, {len(differences)} in all: {'; '.join(differences[:SHOWN])}{more}")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


def show(value):
    if value is None or value == []:
        return "none"
    if isinstance(value, list):
        return ", ".join(value)
    if isinstance(value, tuple):
        return f"{number(value[0])} BY {number(value[1])}"
    return value


def check_outline(report, reference, candidate):
    keys = ("SIZE", "ORIGIN", "CLASS", "SYMMETRY", "SITE", "FOREIGN")
    differences = [f"{key} {show(reference[key])} -> {show(candidate[key])}" for key in keys
                   if reference[key] != candidate[key]]
    report.item("outline", differences, ", ".join(f"{key} {show(reference[key])}" for key in keys),
                "statements differ")


def layer_differences(reference, candidate):
    differences = []
    for layer in sorted(set(reference) | set(candidate), key=lambda name: (name not in reference, name)):
        before, after = set(reference.get(layer, [])), set(candidate.get(layer, []))
        differences += [f"{layer} {rect_text(rect)} only in the reference" for rect in sorted(before - after)]
        differences += [f"{layer} {rect_text(rect)} only in the candidate" for rect in sorted(after - before)]
    return differences


def check_obstructions(report, reference, candidate):
    regions = [{layer: region(shapes) for layer, shapes in macro["obstructions"].items()
                if layer != FOOTPRINT_LAYER} for macro in (reference, candidate)]
    differences = layer_differences(*regions)
    count = sum(len(rects) for rects in regions[0].values())
    report.item("obstructions", differences,
                f"{count} rectangles on {len(regions[0])} layers ({', '.join(regions[0])})", "keep-out differs")


def check_footprint(report, reference, candidate):
    regions = [{layer: region(shapes) for layer, shapes in macro["obstructions"].items()
                if layer == FOOTPRINT_LAYER and shapes} for macro in (reference, candidate)]
    differences = layer_differences(*regions)
    rects = regions[0].get(FOOTPRINT_LAYER, [])
    summary = f"{FOOTPRINT_LAYER} as {len(rects)} rectangles: {', '.join(rect_text(rect) for rect in rects)}" \
        if rects else f"no {FOOTPRINT_LAYER} shapes in either"
    report.item("footprint", differences, summary, "footprint differs")


def check_names(report, reference, candidate):
    differences = [f"{name} only in the reference" for name in reference["pins"] if name not in candidate["pins"]]
    differences += [f"{name} only in the candidate" for name in candidate["pins"] if name not in reference["pins"]]
    report.item("pin names", differences, f"{len(reference['pins'])} pins", "pins differ")


def check_directions(report, reference, candidate):
    differences = []
    for name, pin in reference["pins"].items():
        other = candidate["pins"].get(name)
        if other is None:
            continue
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                differences.append(f"{name} {key} {show(pin[key])} -> {show(other[key])}")
    supplies = [name for name, pin in reference["pins"].items() if pin["use"] in SUPPLY_USES]
    report.item("pin direction and use", differences,
                f"same on the common pins, supplies {' '.join(supplies) or 'none'}", "pins differ")


def check_sides(report, reference, candidate):
    common = [name for name in reference if name in candidate]
    differences = [f"{name} {reference[name]['side']} -> {candidate[name]['side']}"
                   for name in common if reference[name]["side"] != candidate[name]["side"]]
    counts = {}
    for name in common:
        counts[reference[name]["side"]] = counts.get(reference[name]["side"], 0) + 1
    report.item("pin edges", differences, f"{len(common)} signal pins: "
                + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())), "pins moved edge")


def check_order(report, reference, candidate):
    differences = []
    checked = 0
    for side in sorted({place["side"] for place in reference.values()}):
        names = [name for name in reference if name in candidate
                 and reference[name]["side"] == side and candidate[name]["side"] == side]
        before = sorted(names, key=lambda name: (reference[name]["along"], name))
        after = sorted(names, key=lambda name: (candidate[name]["along"], name))
        checked += len(names)
        start = "south" if side in ("west", "east") else "west"
        differences += [f"{name} on the {side} edge {index + 1} -> {after.index(name) + 1} from the {start}"
                        for index, name in enumerate(before) if after[index] != name]
    report.item("pin order", differences, f"{checked} signal pins in the same order along their edges",
                "pins out of order")


def check_shapes(report, reference, candidate):
    differences = []
    for name, place in reference.items():
        other = candidate.get(name)
        if other is None or place["layers"] == other["layers"]:
            continue
        changes = []
        for layer in sorted(set(place["layers"]) | set(other["layers"])):
            before, after = place["layers"].get(layer, []), other["layers"].get(layer, [])
            if before != after:
                changes.append(f"{layer} {', '.join(map(rect_text, before)) or 'none'} -> "
                               f"{', '.join(map(rect_text, after)) or 'none'}")
        differences.append(f"{name} {' and '.join(changes)}")
    common = sum(name in candidate for name in reference)
    report.item("pin shapes", differences, f"{common} signal pins with the same rectangles layer by layer",
                "pins moved")


# A release on a new outline keeps the pins' names, edges and order, and its outline and places are reported.
def report_new_outline(reference, candidate, places):
    for label, macro in (("reference", reference), ("candidate", candidate)):
        width, height = macro["SIZE"]
        print(f"OUTLINE {label}: {number(width)} x {number(height)} um, "
              f"{float(width * height):,.0f} um2, {float(width / height):.3f}:1")
    for side in SIDES:
        for label, place in zip(("reference", "candidate"), places):
            names = sorted((name for name in place if place[name]["side"] == side),
                           key=lambda name: (place[name]["along"], name))
            if not names:
                continue
            first, last = place[names[0]]["along"][0], place[names[-1]]["along"][0]
            print(f"PLACES {side} {label}: {len(names)} pins from {names[0]} at {float(first):.2f} um "
                  f"to {names[-1]} at {float(last):.2f} um")


def main():
    parser = argparse.ArgumentParser(description=f"Compare two LEF abstracts of {MACRO} for a drop-in replacement")
    parser.add_argument("--reference", required=True, help="abstract of the release in the chip")
    parser.add_argument("--candidate", required=True, help="abstract of the new release")
    parser.add_argument("--new-outline", action="store_true",
                        help="the candidate has an outline of its own: check pin names, directions, edges and order, "
                        "and report the outline and the pin places")
    arguments = parser.parse_args()

    macros = []
    unreadable = 0
    for label, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        try:
            macros.append(read_lef(path))
        except (LefError, ValueError, IndexError) as error:
            unreadable += 1
            print(f"FAIL read {label}: {path}: {error}")
    if unreadable:
        print(f"0 passed, {unreadable} failed")
        return 2
    reference, candidate = macros

    report = Report()
    if not arguments.new_outline:
        check_outline(report, reference, candidate)
        check_obstructions(report, reference, candidate)
        check_footprint(report, reference, candidate)
    check_names(report, reference, candidate)
    check_directions(report, reference, candidate)
    places = [pin_places(macro) for macro in macros]
    check_sides(report, *places)
    check_order(report, *places)
    if arguments.new_outline:
        report_new_outline(reference, candidate, places)
    else:
        check_shapes(report, *places)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
