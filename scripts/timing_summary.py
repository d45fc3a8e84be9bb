#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def worst_per_group(report):
    groups = {}
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1))
        groups.setdefault(group, (slack, start, end))
    if not groups:
        raise ValueError(f"no paths in {report}")
    return groups


def endpoint_slacks(facts):
    slacks = {"max": [], "min": []}
    for line in facts.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and len(words) == 7:
            slacks[words[1]].append(float(words[4]))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Print the timing and power tables of a sign-off run as reStructuredText.")
    parser.add_argument("out", help="out folder of the sign-off run")
    parser.add_argument("--final-timing", required=True, help="folder of the flow's final timing reports of the same layout")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    figures = json.loads((out / "report.json").read_text())["figures"]

    rows = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            folder = out / "timing" / mode / name
            slacks = endpoint_slacks(folder / "sta.tsv")
            setup = figures[f"setup_slack_{mode}_{name}_ns"]
            hold = figures[f"hold_slack_{mode}_{name}_ns"]
            tns = sum(value for value in slacks["max"] if value < 0)
            ths = sum(value for value in slacks["min"] if value < 0)
            rows.append((mode, corner, f"{setup:+.3f}", f"{tns:.3f}", f"{hold:+.3f}", f"{ths:.3f}",
                         len(slacks["max"]), len(slacks["min"])))
    print(table(("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "setup ends", "hold ends"), rows))
    print()

    rows = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            folder = out / "timing" / mode / name
            for check in ("setup", "hold"):
                for group, (slack, start, end) in sorted(worst_per_group(folder / f"{check}.rpt").items()):
                    rows.append((mode, corner, check, group, f"{slack:+.3f}", f"{start} to {end}"))
    print(table(("mode", "corner", "check", "path group", "slack", "worst path"), rows))
    print()

    clock_rows = []
    port_rows = []
    for corner in CORNERS:
        report = pathlib.Path(args.final_timing, f"func_{corner}.rpt").read_text()
        for match in re.finditer(r"^CLOCK func \w+ (\w+) sinks (\d+) latency min (\S+) mean (\S+) max (\S+) spread (\S+)$",
                                 report, re.M):
            clock, sinks, low, mean, high, spread = match.groups()
            clock_rows.append((clock, corner, sinks, low, mean, high, spread))
        for match in re.finditer(r"^PORT func \w+ (\w+) (\w+) setup (\S+) hold (\S+)$", report, re.M):
            interface, direction, setup, hold = match.groups()
            port_rows.append((interface, direction, corner, setup, hold))
    if not clock_rows or not port_rows:
        raise ValueError("no CLOCK or PORT lines in the final timing reports")
    print(table(("clock", "corner", "registers", "latency min", "mean", "max", "spread"), clock_rows))
    print()
    print(table(("interface", "direction", "corner", "setup slack", "hold slack"), port_rows))
    print()

    power = [(name, f"{figures[key]:.2f}") for name, key in (
        ("total", "power_mw"), ("clock network", "clock_power_mw"), ("SRAMs", "macro_power_mw"),
        ("registers", "sequential_power_mw"), ("logic", "combinational_power_mw"), ("leakage", "leakage_power_mw"))]
    print(table(("power", "mW"), power))
    print()
    print(f"clock skew {figures['clock_skew_ns']:.3f} ns, port register skew {figures['port_skew_ns']:.3f} ns, "
          f"IR drop {figures['ir_drop_mv']:.2f} mV ({figures['ir_drop_pct']:.3f}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"timing_summary: {error}")
        sys.exit(1)
