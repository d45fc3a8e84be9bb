#!/usr/bin/env python3
import argparse
import os
import re
import sys

from lef_abstract import read_facts

# SPECIFICATION TARGETS
UTILIZATION_PCT = 52.0
ASPECT_RATIO = 1.4
KEEPOUT_UM = 150.0
SPINE_UM = 650.0
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
FOOTPRINT_LAYER = "OVERLAP"
ANTENNA_TOLERANCE_UM2 = 0.0005
COLUMNS = {
    "west": ("*bank_r3_even*", "*bank_r5_even*", "*bank_r7_even*", "*luma_lines*"),
    "east": ("*bank_r3_odd*", "*bank_r5_odd*", "*bank_r7_odd*", "*score_lines*"),
}
ORIENTS = ("N", "FS", "N", "FS")  # R0, MX, R0, MX from the top
SIDES = {
    "west": ("s_axis_pix_",),
    "east": ("m_axis_cand_",),
    "south": ("s_axil_", "irq", "core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_"),
}
CLOCKS_AND_RESETS = ("core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n")
PLAIN_FLOP = re.compile(r"^sg13g2_(df|dl[hl])")
REPEATER = re.compile(r"^sg13g2_(buf_|dlygate)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


def glob_match(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


# READERS
def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes, directions, routing_layers, antennas = {}, {}, [], {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                routing_layers.append(layer)
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                entry = antennas.setdefault((macro, pin), {})
                entry[words[0]] = max(entry.get(words[0], 0.0), float(words[1]))
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
    return sizes, directions, routing_layers, antennas


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            location = (float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
        else:
            location = None
        design["components"][words[0]] = (words[1], location)

    for words in statements(section("PINS")):
        pin = {"net": None, "use": "SIGNAL", "direction": None, "layers": [], "rects": [], "places": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                x0, y0, x1, y1 = (float(words[index + k]) / units for k in (3, 4, 7, 8))
                pin["rects"].append((x0, y0, x1, y1))
            elif word in ("PLACED", "FIXED"):
                pin["places"].append((float(words[index + 2]) / units, float(words[index + 3]) / units))
        design["pins"][words[0]] = pin

    for words in statements(section("BLOCKAGES")):
        box = [float(words[words.index("RECT") + k]) / units for k in (2, 3, 6, 7)]
        kind = words[1] if words[0] == "LAYER" else "PLACEMENT"
        design["blockages"].append((kind, "SOFT" in words or "PARTIAL" in words, box))

    for words in statements(section("SPECIALNETS")):
        layer, width, points = None, 0.0, []
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                if layer:
                    design["special"].append((words[0], layer, width, points))
                layer, width, points = words[index + 1], float(words[index + 2]) / units, []
            elif word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
        if layer:
            design["special"].append((words[0], layer, width, points))

    for words in statements(section("NETS")):
        pins, layers = [], set()
        for index, word in enumerate(words):
            if word == "(" and words[index + 3] == ")":
                pins.append((words[index + 1], words[index + 2]))
            elif word in ("ROUTED", "NEW", "FIXED"):
                layers.add(words[index + 1])
        design["nets"][words[0]] = (pins, layers)
    return design


def read_abstract(path):
    text = "\n".join(line.split("#")[0] for line in open(path).read().splitlines())
    tokens = text.replace(";", " ; ").split()
    macro = {"class": None, "size": None, "pins": {}, "obstructions": {}}
    found = 0
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes(into):
        nonlocal position
        layer = None
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer:
                values = [round(float(value), 4) for value in words[1:]]
                if len(values) < 4 or len(values) % 2 or (words[0] == "RECT" and len(values) != 4):
                    raise ValueError("a %s with %d values on %s" % (words[0], len(values), layer))
                points = list(zip(values[0::2], values[1::2]))
                if words[0] == "RECT":
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                into.setdefault(layer, []).append(points)
            else:
                raise ValueError("unparsed shape statement: %s" % " ".join(words))
        position += 1

    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            found += 1
            position += 2
            while tokens[position] != "END":
                word = tokens[position]
                if word == "PIN":
                    name = tokens[position + 1]
                    pin = {"direction": None, "use": "SIGNAL", "antennas": {}, "shapes": {}}
                    position += 2
                    while tokens[position] != "END":
                        if tokens[position] == "PORT":
                            position += 1
                            shapes(pin["shapes"])
                            continue
                        words = statement()
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                            pin["antennas"][words[0]] = max(pin["antennas"].get(words[0], 0.0), float(words[1]))
                    if tokens[position + 1] != name:
                        raise ValueError("pin %s ends as %s" % (name, tokens[position + 1]))
                    position += 2
                    macro["pins"][name] = pin
                elif word == "OBS":
                    position += 1
                    shapes(macro["obstructions"])
                else:
                    words = statement()
                    if words[0] == "CLASS":
                        macro["class"] = words[1]
                    elif words[0] == "SIZE":
                        macro["size"] = (round(float(words[1]), 4), round(float(words[3]), 4))
            position += 2
        else:
            position += 1
    if found != 1 or macro["size"] is None:
        raise ValueError("%s holds %d macros, and a macro needs a SIZE" % (path, found))
    return macro


# GEOMETRY
def component_box(design, sizes, name):
    master, (x, y, orient) = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def wire_boxes(points, width):
    half = width / 2
    if len(points) == 1:
        yield (points[0][0] - half, points[0][1] - half, points[0][0] + half, points[0][1] + half)
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        yield (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, problems, summary):
        if problems:
            self.failed += 1
            print("FAIL %s: %s" % (name, "; ".join(problems[:6]) + (" (%d in all)" % len(problems) if len(problems) > 6 else "")))
        else:
            print("PASS %s: %s" % (name, summary))


def check_settings(report, settings):
    problems = []
    expected = {"FLOORPLAN_UTIL": UTILIZATION_PCT, "FLOORPLAN_RATIO": ASPECT_RATIO}
    for key, value in expected.items():
        if key not in settings or abs(float(settings[key]) - value) > 1e-9:
            problems.append("%s is %s, not %g" % (key, settings.get(key), value))
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        problems.append("signal routing layers are %s to %s" % layers)
    report.item("settings", problems, "utilization %g%%, ratio %g:1, signals on %s to %s"
                % (UTILIZATION_PCT, ASPECT_RATIO, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))


def check_outline(report, design, floorplan_log):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    problems = []
    if abs(width / height - ASPECT_RATIO) > 0.01 * ASPECT_RATIO:
        problems.append("die is %.1f x %.1f um, %.3f:1" % (width, height, width / height))
    match = re.search(r"Outline: .*utilization ([\d.]+)%", open(floorplan_log).read())
    if not match:
        problems.append("the floorplan log gives no starting utilization")
    elif abs(float(match.group(1)) - UTILIZATION_PCT) > 1.0:
        problems.append("starting utilization %s%%" % match.group(1))
    report.item("outline", problems, "die %.1f x %.1f um (%.3f:1, %.3f mm2), starting utilization %s%%"
                % (width, height, width / height, width * height / 1e6, match.group(1) if match else "?"))


def check_fixed_outline(report, design, outline):
    width, height = (float(value) for value in outline.split("x"))
    x0, y0, x1, y1 = design["die"]
    problems = []
    if abs(x1 - x0 - width) > 0.005 or abs(y1 - y0 - height) > 0.005 or (x0, y0) != (0, 0):
        problems.append("die is %.3f x %.3f um from (%.3f, %.3f), not %.3f x %.3f um" % (x1 - x0, y1 - y0, x0, y0, width, height))
    report.item("outline", problems, "die %.2f x %.2f um (%.3f mm2) as fixed" % (x1 - x0, y1 - y0, (x1 - x0) * (y1 - y0) / 1e6))


def check_outline_limits(report, design, limits):
    area_max, aspect_min, aspect_max = (float(value) for value in limits.split(","))
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    problems = []
    if (x0, y0) != (0, 0):
        problems.append("die starts at (%.3f, %.3f)" % (x0, y0))
    if width * height > area_max:
        problems.append("die is %.0f um2, over %.0f" % (width * height, area_max))
    if not aspect_min <= width / height <= aspect_max:
        problems.append("die is %.3f:1, outside %g to %g" % (width / height, aspect_min, aspect_max))
    report.item("outline", problems, "die %.2f x %.2f um (%.0f um2, %.3f:1) within %.0f um2 and %g to %g:1"
                % (width, height, width * height, width / height, area_max, aspect_min, aspect_max))


def check_keepout(report, design, sizes, routing_layers):
    x0, y0, x1, y1 = design["die"]
    box = (x1 - KEEPOUT_UM, y1 - KEEPOUT_UM, x1, y1)
    problems = []
    if not any(kind == "PLACEMENT" and not soft and covers(area, box) for kind, soft, area in design["blockages"]):
        problems.append("no placement blockage covers it")
    for layer in routing_layers:
        if not any(kind == layer and covers(area, box) for kind, soft, area in design["blockages"]):
            problems.append("no %s blockage covers it" % layer)
    cells = [name for name, (master, location) in design["components"].items()
             if location and overlaps(component_box(design, sizes, name), box)]
    if cells:
        problems.append("%d cells lie in it, such as %s" % (len(cells), cells[0]))
    pins = [name for name, pin in design["pins"].items()
            if any(overlaps((px + r[0], py + r[1], px + r[2], py + r[3]), box)
                   for px, py in pin["places"] for r in pin["rects"])]
    if pins:
        problems.append("%d pins lie in it, such as %s" % (len(pins), pins[0]))
    wires = [(net, layer) for net, layer, width, points in design["special"]
             if any(overlaps(wire, box) for wire in wire_boxes(points, width))]
    if wires:
        problems.append("%d supply shapes enter it, such as %s on %s" % (len(wires), wires[0][0], wires[0][1]))
    report.item("keep-out", problems, "%.0f x %.0f um at the northeast corner, blocked for cells and on %d layers, empty"
                % (KEEPOUT_UM, KEEPOUT_UM, len(routing_layers)))


def find_macros(report, design, sizes):
    found, problems = {}, []
    for side, patterns in COLUMNS.items():
        for pattern in patterns:
            names = [name for name, (master, location) in design["components"].items()
                     if master.startswith("RM_IHPSG13_2P_") and glob_match(pattern, name)]
            if len(names) != 1:
                problems.append("%s matches %d SRAMs" % (pattern, len(names)))
            else:
                found[pattern] = names[0]
    return found, problems


def check_macros(report, design, sizes, settings, spine_um=SPINE_UM):
    found, problems = find_macros(report, design, sizes)
    x0, y0, x1, y1 = design["die"]
    halo_y = float(settings.get("MACRO_PLACE_HALO", "0 0").split()[1])
    columns = {}
    for side, patterns in COLUMNS.items():
        if not all(pattern in found for pattern in patterns):
            continue
        boxes = [component_box(design, sizes, found[pattern]) for pattern in patterns]
        columns[side] = boxes
        for pattern, orient, box in zip(patterns, ORIENTS, boxes):
            name = found[pattern]
            actual = design["components"][name][1][2]
            if actual != orient:
                problems.append("%s is %s, not %s" % (name, actual, orient))
            centre = (box[0] + box[2]) / 2
            if (centre < (x0 + x1) / 2) != (side == "west"):
                problems.append("%s is not in the %s column" % (name, side))
        if [box[1] for box in boxes] != sorted((box[1] for box in boxes), reverse=True):
            problems.append("the %s column is not r3, r5, r7, lines from the top" % side)
            continue
        # Pins are on the lower edge in R0 and the upper edge in MX, so r3 faces r5 and r7 faces the lines.
        channel_a = boxes[0][1] - boxes[1][3]
        channel_b = boxes[2][1] - boxes[3][3]
        back_to_back = boxes[1][1] - boxes[2][3]
        if min(channel_a, channel_b) < 100.0:
            problems.append("the %s channels are %.0f and %.0f um" % (side, channel_a, channel_b))
        if back_to_back > 2 * halo_y + 4.0:
            problems.append("%s r5 and r7 stand %.1f um apart, not back to back" % (side, back_to_back))
    if "east" in columns and columns["east"][0][3] > y1 - KEEPOUT_UM:
        problems.append("the east column reaches into the keep-out rows")
    spine = None
    if len(columns) == 2:
        spine = min(box[0] for box in columns["east"]) - max(box[2] for box in columns["west"])
        if abs(spine - spine_um) > 0.25 * spine_um:
            problems.append("the spine is %.0f um wide" % spine)
    report.item("macros", problems, "two columns of R0 and MX macros facing channels A and B, spine %.0f um"
                % (spine or 0))
    return found, columns


# Rows: three banks along the north edge (R0) and three along the south edge (MX), all facing the band between
# them, with the luma lines at its west end and the score lines at its east end (R0, facing the south row). The
# south row leaves a gap for the south pins between r5 odd and r7 odd.
ROWS = {
    "north": ("*bank_r3_even*", "*bank_r5_even*", "*bank_r7_even*"),
    "south": ("*bank_r3_odd*", "*bank_r5_odd*", "*bank_r7_odd*"),
    "west": ("*luma_lines*",),
    "east": ("*score_lines*",),
}
ROW_ORIENTS = {"north": "N", "south": "FS", "west": "N", "east": "N"}


def check_macros_rows(report, design, sizes, gap_um):
    problems, found = [], {}
    for side, patterns in ROWS.items():
        for pattern in patterns:
            names = [name for name, (master, location) in design["components"].items()
                     if master.startswith("RM_IHPSG13_2P_") and glob_match(pattern, name)]
            if len(names) != 1:
                problems.append("%s matches %d SRAMs" % (pattern, len(names)))
            else:
                found[pattern] = names[0]
    if problems:
        report.item("macros", problems, "")
        return {}, None
    x0, y0, x1, y1 = design["die"]
    boxes = {pattern: component_box(design, sizes, name) for pattern, name in found.items()}
    for side, patterns in ROWS.items():
        for pattern in patterns:
            actual = design["components"][found[pattern]][1][2]
            if actual != ROW_ORIENTS[side]:
                problems.append("%s is %s, not %s" % (found[pattern], actual, ROW_ORIENTS[side]))
        row = [boxes[pattern] for pattern in patterns]
        if [box[0] for box in row] != sorted(box[0] for box in row):
            problems.append("the %s row is not in its order from the west" % side)
    north = [boxes[pattern] for pattern in ROWS["north"]]
    south = [boxes[pattern] for pattern in ROWS["south"]]
    if min(box[1] for box in north) < y1 - 400.0 or max(box[3] for box in south) > y0 + 400.0:
        problems.append("the bank rows do not stand along the north and south edges")
    if max(box[2] for box in north) > x1 - KEEPOUT_UM:
        problems.append("the north row reaches into the keep-out's columns")
    band = (max(box[3] for box in south), min(box[1] for box in north))
    channels = {}
    for side, lower in (("west", south[0]), ("east", south[2])):
        store = boxes[ROWS[side][0]]
        if not (lower[0] < (store[0] + store[2]) / 2 < lower[2]):
            problems.append("the %s line store does not stand over its south bank" % side)
        if min(store[1] - band[0], band[1] - store[3]) < 100.0:
            problems.append("the %s line store leaves channels of %.0f and %.0f um" % (side, store[1] - band[0], band[1] - store[3]))
        channels[side] = (lower[3], store[1])
    gap = (south[1][2], south[2][0])
    if abs(gap[1] - gap[0] - gap_um) > 0.25 * gap_um:
        problems.append("the south row leaves a gap of %.0f um" % (gap[1] - gap[0]))
    report.item("macros", problems, "north and south bank rows facing a band of %.0f um, line stores at its ends, "
                "south gap %.0f um" % (band[1] - band[0], gap[1] - gap[0]))
    return channels, gap


def pin_side(design, pin):
    x0, y0, x1, y1 = design["die"]
    px, py = pin["places"][0]
    distances = {"west": px - x0, "east": x1 - px, "south": py - y0, "north": y1 - py}
    return min(distances, key=distances.get), px, py


def check_pins(report, design, columns, channels=None, gap=None):
    problems = []
    x0, y0, x1, y1 = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = [side for side, prefixes in SIDES.items() if any(base.startswith(prefix) for prefix in prefixes)]
        if not pin["places"]:
            problems.append("%s is not placed" % name)
            continue
        side, px, py = pin_side(design, pin)
        if wanted != [side]:
            problems.append("%s is on the %s edge" % (name, side))
            continue
        column = {"west": "west", "east": "east"}.get(side)
        if channels is not None:
            if side in channels and not channels[side][0] < py < channels[side][1]:
                problems.append("%s is not at the height of its line store's channel" % name)
        elif column in columns:
            boxes = columns[column]
            if not boxes[3][3] < py < boxes[2][1]:
                problems.append("%s is not at the height of channel B" % name)
        if base in CLOCKS_AND_RESETS and gap is not None:
            if not gap[0] < px < gap[1]:
                problems.append("%s is not in the gap of the south row" % name)
        elif base in CLOCKS_AND_RESETS and "west" in columns and "east" in columns:
            if not max(b[2] for b in columns["west"]) < px < min(b[0] for b in columns["east"]) \
                    or abs(px - (x0 + x1) / 2) > 0.1 * (x1 - x0):
                problems.append("%s is not near the middle of the south edge" % name)
    if channels is not None:
        summary = "%d signal pins: pixel west and candidates east at their line stores' channels, the rest south" % len(signals)
    else:
        summary = "%d signal pins: pixel west and candidates east at channel B, the rest south" % len(signals)
    report.item("pins", problems, summary)


def check_layers(report, design):
    problems = []
    for name, pin in design["pins"].items():
        allowed = (SUPPLY_PIN_LAYER,) if pin["use"] in ("POWER", "GROUND") else SIGNAL_LAYERS
        for layer in pin["layers"]:
            if layer not in allowed:
                problems.append("pin %s is on %s" % (name, layer))
    for net, (pins, layers) in design["nets"].items():
        for layer in layers - set(SIGNAL_LAYERS):
            problems.append("net %s is routed on %s" % (net, layer))
    for net, layer, width, points in design["special"]:
        if layer == CHIP_LAYER:
            problems.append("supply net %s has shapes on %s" % (net, layer))
    report.item("layers", problems, "signals on %s to %s, supply pins on %s, nothing on %s"
                % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1], SUPPLY_PIN_LAYER, CHIP_LAYER))


def check_scan(report, design, directions, settings):
    problems = []
    components = design["components"]
    plain = [name for name, (master, location) in components.items() if PLAIN_FLOP.match(master)]
    if plain:
        problems.append("%d flops are not scan flops, such as %s" % (len(plain), plain[0]))

    drivers, loads = {}, {}
    for net, (pins, layers) in design["nets"].items():
        for component, pin in pins:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = components[component][0]
            if directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    pin_net = {}
    for net, (pins, layers) in design["nets"].items():
        for component, pin in pins:
            pin_net[(component, pin)] = net

    def source(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 32:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = components[driver[0]][0]
        upstream = "CLK" if "slgcp" in master else "A"
        return source(pin_net.get((driver[0], upstream)), depth + 1)

    # Port buffers, repair buffers and delay cells may sit on any net of a chain.
    def sinks(net, depth=0):
        found = []
        for component, pin in loads.get(net, []):
            if REPEATER.match(components[component][0]) and depth < 32:
                found += sinks(pin_net.get((component, "X")), depth + 1)
            else:
                found.append((component, pin))
        return found

    def port_nets(net, depth=0):
        nets = {net}
        for component, pin in loads.get(net, []):
            if REPEATER.match(components[component][0]) and depth < 32:
                nets |= port_nets(pin_net.get((component, "X")), depth + 1)
        return nets

    first_stages = set()
    for port in settings.get("SCAN_ASYNC_INPUTS", "").split():
        if port in design["pins"]:
            first_stages |= {component for component, pin in sinks(design["pins"][port]["net"])
                             if pin == "D" and SCAN_FLOP.match(components[component][0])}

    plan = settings.get("SCAN_CHAINS", "").split()
    clocks = [clock for clock, count in zip(plan[0::2], plan[1::2]) for _ in range(int(count))]
    scan_mode_net = design["pins"].get("scan_mode", {}).get("net")
    stitched, lengths = set(), []
    for chain, clock in enumerate(clocks):
        port = design["pins"].get("scan_in[%d]" % chain)
        net = port["net"] if port else None
        members = []
        while net is not None:
            following = [component for component, pin in sinks(net) if pin == "SCD"]
            if len(following) != 1:
                break
            members.append(following[0])
            net = pin_net.get((following[0], "Q"))
        lengths.append(len(members))
        stitched.update(members)
        if not members:
            problems.append("chain %d is not stitched" % chain)
            continue
        domains = {source(pin_net.get((member, "CLK"))) for member in members}
        if domains != {clock}:
            problems.append("chain %d is clocked from %s, not %s alone" % (chain, ", ".join(sorted(map(str, domains))), clock))
        if members[-1] in first_stages:
            problems.append("chain %d ends on the synchronizer stage %s" % (chain, members[-1]))
        gates = [component for component, pin in sinks(net) if components[component][0].startswith("sg13g2_and2")]
        out_net = design["pins"].get("scan_out[%d]" % chain, {}).get("net")
        mode_nets = port_nets(scan_mode_net)
        if not any(out_net in port_nets(pin_net.get((gate, "X"))) and
                   {pin_net.get((gate, "A")), pin_net.get((gate, "B"))} & mode_nets for gate in gates):
            problems.append("chain %d does not reach scan_out[%d] through an AND with scan_mode" % (chain, chain))
    scan_flops = {name for name, (master, location) in components.items() if SCAN_FLOP.match(master)}
    if scan_flops - stitched:
        problems.append("%d scan flops are on no chain" % len(scan_flops - stitched))
    report.item("scan", problems, "%d chains (%s flops), each within one clock, none ending on a synchronizer's first stage"
                % (len(clocks), " ".join(map(str, lengths))))


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def grid_cells(shapes, boxes):
    xs = sorted({x for shape in shapes for x, y in shape} | {box[k] for box in boxes for k in (0, 2)})
    ys = sorted({y for shape in shapes for x, y in shape} | {box[k] for box in boxes for k in (1, 3)})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            yield (x0, y0, x1, y1)


# Compares the union of the shapes with a wanted region, cell by cell of the grid that all edges span.
def region_difference(shapes, wanted, boxes):
    missing = extra = 0.0
    for cell in grid_cells(shapes, boxes):
        x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        area = (cell[2] - cell[0]) * (cell[3] - cell[1])
        covered = any(inside(shape, x, y) for shape in shapes)
        if covered and not wanted(x, y):
            extra += area
        elif wanted(x, y) and not covered:
            missing += area
    return missing, extra


def shape_box(points):
    xs, ys = [x for x, y in points], [y for x, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def check_abstract(report, macro, facts, routing_layers, antennas, outline_limits=None):
    width, height = macro["size"]
    die = (0.0, 0.0, width, height)
    keepout = (round(width - KEEPOUT_UM, 4), round(height - KEEPOUT_UM, 4), width, height)

    def in_footprint(x, y):
        return 0 <= x <= width and 0 <= y <= height and not (keepout[0] < x and keepout[1] < y)

    problems = []
    if macro["class"] != "BLOCK":
        problems.append("class %s" % macro["class"])
    if outline_limits:
        area_max, aspect_min, aspect_max = (float(value) for value in outline_limits.split(","))
        if width * height > area_max or not aspect_min <= width / height <= aspect_max:
            problems.append("size %.2f x %.2f um, %.0f um2, %.3f:1" % (width, height, width * height, width / height))
    elif abs(width / height - ASPECT_RATIO) > 0.01 * ASPECT_RATIO:
        problems.append("size %.2f x %.2f um, %.3f:1" % (width, height, width / height))
    report.item("abstract outline", problems, "block of %.2f x %.2f um (%.3f:1)" % (width, height, width / height))

    # KEEP-OUT AND CHIP LAYER
    problems = []
    shapes = [(layer, shape, "obstruction") for layer, found in macro["obstructions"].items() for shape in found]
    shapes += [(layer, shape, "pin " + name) for name, pin in macro["pins"].items()
               for layer, found in pin["shapes"].items() for shape in found]
    for layer, shape, owner in shapes:
        missing, extra = region_difference([shape], lambda x, y: not (keepout[0] < x and keepout[1] < y), [die, keepout])
        if extra > 0:
            problems.append("%s on %s covers %.0f um2 of it" % (owner, layer, extra))
    report.item("abstract keep-out", problems, "%.0f x %.0f um at the northeast corner free on every layer"
                % (KEEPOUT_UM, KEEPOUT_UM))
    problems = ["%s has a shape on %s" % (owner, layer) for layer, shape, owner in shapes if layer == CHIP_LAYER]
    report.item("abstract chip layer", problems, "nothing on %s" % CHIP_LAYER)

    # OBSTRUCTIONS AND FOOTPRINT
    problems = []
    block_layers = routing_layers[:routing_layers.index(CHIP_LAYER)] if CHIP_LAYER in routing_layers else []
    if not block_layers:
        problems.append("the technology LEF gives no routing layers below %s" % CHIP_LAYER)
    for layer in block_layers:
        missing, extra = region_difference(macro["obstructions"].get(layer, []), in_footprint, [die, keepout])
        if missing > 0:
            problems.append("%s leaves %.0f um2 of the footprint open" % (layer, missing))
        if extra > 0:
            problems.append("%s reaches %.0f um2 into the keep-out" % (layer, extra))
    report.item("abstract obstructions", problems, "%s to %s cover the die less the keep-out"
                % (block_layers[0] if block_layers else "?", block_layers[-1] if block_layers else "?"))
    problems = []
    footprint = macro["obstructions"].get(FOOTPRINT_LAYER, [])
    if not footprint:
        problems.append("no %s shape" % FOOTPRINT_LAYER)
    else:
        missing, extra = region_difference(footprint, in_footprint, [die, keepout])
        if missing > 0 or extra > 0:
            problems.append("the %s shapes miss %.0f um2 of the die less the keep-out and add %.0f um2"
                            % (FOOTPRINT_LAYER, missing, extra))
    report.item("abstract footprint", problems, "%s shape equal to the die less the keep-out, %.3f mm2"
                % (FOOTPRINT_LAYER, (width * height - KEEPOUT_UM ** 2) / 1e6))

    # PINS
    problems = []
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in macro["pins"].items():
        allowed = SIGNAL_LAYERS if name in signals else (SUPPLY_PIN_LAYER,)
        if not pin["shapes"]:
            problems.append("%s has no shape" % name)
        for layer in pin["shapes"]:
            if layer not in allowed:
                problems.append("%s is on %s" % (name, layer))
    for name, pin in signals.items():
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = [side for side, prefixes in SIDES.items() if any(base.startswith(prefix) for prefix in prefixes)]
        boxes = [shape_box(shape) for found in pin["shapes"].values() for shape in found]
        if not boxes:
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        distances = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
        side = min(distances, key=distances.get)
        if distances[side] > 0 or wanted != [side]:
            problems.append("%s is %.2f um from the %s edge" % (name, distances[side], side))
    if facts is not None:
        for name in sorted(set(facts["pins"]) ^ set(signals)):
            problems.append("%s is %s" % (name, "missing" if name in facts["pins"] else "not a port of the layout"))
    report.item("abstract pins", problems, "%d signal pins on their edges on %s to %s, supply pins on %s"
                % (len(signals), SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1], SUPPLY_PIN_LAYER))

    # ANTENNA FIGURES
    problems = []
    kinds = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}
    compared = 0
    for name, pin in sorted(signals.items()):
        kind = kinds.get(pin["direction"])
        if kind is None:
            problems.append("%s has direction %s" % (name, pin["direction"]))
        elif kind not in pin["antennas"]:
            problems.append("%s (%s) has no %s" % (name, pin["direction"].lower(), kind))
        if facts is None or name not in facts["pins"]:
            continue
        layout = {"ANTENNAGATEAREA": 0.0, "ANTENNADIFFAREA": 0.0}
        for instance, master, terminal, direction in facts["pins"][name]["cells"]:
            for key in layout:
                layout[key] += antennas.get((master, terminal), {}).get(key, 0.0)
        for key, value in layout.items():
            given = pin["antennas"].get(key)
            if given is None and value > 0 and key != kind:
                problems.append("%s has no %s, the layout gives %.4f" % (name, key, value))
            elif given is not None and abs(given - value) > ANTENNA_TOLERANCE_UM2:
                problems.append("%s %s is %g, the layout gives %.4f" % (name, key, given, value))
        compared += 1
    report.item("abstract antennas", problems, "gate area on every input, diffusion on every output, %d pins "
                "equal to the layout's cells" % compared)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--config", action="append", default=[], help="flow settings; a later file overrides")
    parser.add_argument("--outline", help="WIDTHxHEIGHT in um of an outline fixed beforehand, checked in place of the utilization")
    parser.add_argument("--outline-limits", help="AREA,ASPECT_MIN,ASPECT_MAX: die area at most AREA um2 and width over height "
                        "within the range, checked in place of the utilization")
    parser.add_argument("--spine", type=float, default=SPINE_UM, help="planned spine width in um, or for rows the south gap")
    parser.add_argument("--arrangement", choices=("columns", "rows"), default="columns", help="the macro arrangement")
    parser.add_argument("--floorplan-log")
    parser.add_argument("--abstract", help="the block's LEF abstract")
    parser.add_argument("--abstract-facts", help="cell pins behind each signal pin, from flow/abstract.tcl")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    if not arguments.def_file and not arguments.abstract:
        parser.error("give --def, --abstract or both")
    if arguments.def_file and not (arguments.config and arguments.floorplan_log):
        parser.error("--def needs --config and --floorplan-log")

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = arguments.lef or [
        os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
        os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
        os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    ]
    try:
        sizes, directions, routing_layers, antennas = read_lefs(lefs)
        report = Report()
        if arguments.def_file:
            settings = {}
            for path in arguments.config:
                settings.update(read_config(path))
            design = read_def(arguments.def_file)
            check_settings(report, settings)
            if arguments.outline:
                check_fixed_outline(report, design, arguments.outline)
            elif arguments.outline_limits:
                check_outline_limits(report, design, arguments.outline_limits)
            else:
                check_outline(report, design, arguments.floorplan_log)
            check_keepout(report, design, sizes, routing_layers)
            if arguments.arrangement == "rows":
                channels, gap = check_macros_rows(report, design, sizes, arguments.spine)
                check_pins(report, design, {}, channels, gap)
            else:
                found, columns = check_macros(report, design, sizes, settings, arguments.spine)
                check_pins(report, design, columns)
            check_layers(report, design)
            check_scan(report, design, directions, settings)
        if arguments.abstract:
            macro = read_abstract(arguments.abstract)
            facts = read_facts(arguments.abstract_facts) if arguments.abstract_facts else None
            check_abstract(report, macro, facts, routing_layers, antennas, arguments.outline_limits)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print("FAIL floorplan check could not run: %s: %s" % (type(error).__name__, error))
        return 2
    print("floorplan check: %s" % ("%d failed" % report.failed if report.failed else "all passed"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
