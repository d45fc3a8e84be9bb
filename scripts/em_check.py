#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys


def read_lef_layers(paths):
    """Layer name -> {"type", "limit" (mA/um or mA/cut, or None)}, in stack order."""
    layers = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and name is None and not line.startswith(" "):
                name = words[1]
                layers.setdefault(name, {"type": None, "limit": None})
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["TYPE"]:
                layers[name]["type"] = words[1].rstrip(";")
            elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                layers[name]["limit"] = float(words[2].rstrip(";"))
    return layers


def read_def_widths(path, nets):
    """Layer -> widths (um) of the supply nets' wires in the DEF's SPECIALNETS."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no SPECIALNETS section")
    widths = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s*(\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        for layer, width in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", statement):
            if int(width) > 0:
                widths.setdefault(layer, set()).add(int(width) / scale)
    return widths


def read_macro_pin_widths(paths, pins):
    """Layer -> narrowest dimension (um) of each power pin rectangle in the macro LEFs."""
    widths = {}
    for path in paths:
        pin = None
        layer = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            elif pin in pins and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin in pins and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                widths.setdefault(layer, set()).add(min(abs(x1 - x0), abs(y1 - y0)))
    return widths


def main():
    parser = argparse.ArgumentParser(description="Power grid currents against the technology's DC limits")
    parser.add_argument("--currents", nargs="+", required=True, help="NET.current.csv files of sign-off's IR run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout whose grid was analysed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--macro-pins", default="VDD!,VDDARRAY!,VSS!")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layers = read_lef_layers([args.tech_lef])
    order = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]
    widths = read_def_widths(args.def_file, set(args.nets.split(",")))
    for layer, values in read_macro_pin_widths(args.macro_lef, set(args.macro_pins.split(","))).items():
        widths.setdefault(layer, set()).update(values)

    # WIDTHS AND CUTS
    # The analysis gives a current per segment but no width, so each segment takes the narrowest power shape
    # of its layer, and each via connection is counted as a single cut. Both err on the safe side.
    failures = []
    worst = {}  # layer -> (ratio, current A, divisor, density, limit, row text)
    rows = 0
    for path in args.currents:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or header[-1].strip() != "Current" or len(header) != 7:
                failures.append(f"{path}: unexpected header {header}")
                continue
            for number, row in enumerate(reader, start=2):
                try:
                    first, second, current = row[0], row[3], abs(float(row[6]))
                except (IndexError, ValueError):
                    failures.append(f"{path}:{number}: unparsed line {row}")
                    continue
                rows += 1
                if first == second:
                    layer = first
                    if layer not in widths:
                        failures.append(f"{path}:{number}: no power shape width on {layer}")
                        continue
                    divisor = min(widths[layer])
                else:
                    if first not in order or second not in order:
                        failures.append(f"{path}:{number}: unknown layer in {first} to {second}")
                        continue
                    low, high = sorted((order.index(first), order.index(second)))
                    cuts = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
                    if len(cuts) != 1:
                        failures.append(f"{path}:{number}: {first} to {second} crosses {len(cuts)} cut layers")
                        continue
                    layer = cuts[0]
                    divisor = 1.0
                limit = layers.get(layer, {}).get("limit")
                if limit is None:
                    failures.append(f"{path}:{number}: {layer} has no DCCURRENTDENSITY AVERAGE")
                    continue
                density = current * 1e3 / divisor
                ratio = density / limit
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, current, divisor, density, limit, f"{pathlib.Path(path).name}:{number}")
    if rows == 0:
        failures.append("no current rows read")

    lines = ["layer       kind     worst current  width/cuts  density      limit   use of limit  row"]
    for layer in order:
        if layer not in worst:
            continue
        ratio, current, divisor, density, limit, where = worst[layer]
        kind = "cut" if layers[layer]["type"] == "CUT" else "routing"
        unit = "mA/cut" if kind == "cut" else "mA/um"
        size = "1 cut" if kind == "cut" else f"{divisor:.2f} um"
        lines.append(f"{layer:<11} {kind:<8} {current * 1e6:9.2f} uA  {size:>10}  {density:7.4f} {unit:<6} "
                     f"{limit:5.2f}  {100 * ratio:10.2f}%    {where}")
        if ratio > 1.0:
            failures.append(f"{layer}: {density:.4f} {unit} at {where}, limit {limit}")
    lines.append(f"{rows} rows read from {len(args.currents)} files")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "PASS" if not failures else "FAIL"
    lines.append(f"em-check: {verdict}")
    report = "\n".join(lines) + "\n"
    pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.report).write_text(report)
    sys.stdout.write(report)
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
