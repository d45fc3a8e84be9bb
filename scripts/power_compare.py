#!/usr/bin/env python3
"""Two power tables side by side: units, clock network levels, SRAMs and the largest register groups.

Reads the summary.json and register_groups.tsv that scripts/power_table.py writes for each layout, and prints
reStructuredText tables of the before and after figures with their difference.
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def load(folder):
    summary_file = folder / "summary.json"
    groups_file = folder / "register_groups.tsv"
    for path in (summary_file, groups_file):
        if not path.is_file():
            sys.exit(f"power_compare: no {path} (run the power table first)")
    summary = json.loads(summary_file.read_text())
    with open(groups_file) as handle:
        groups = {row["group"]: float(row["mw"]) for row in csv.DictReader(handle, delimiter="\t")}
    return summary, groups


def pair_rows(names, before, after):
    rows = []
    for name in names:
        old, new = before.get(name), after.get(name)
        rows.append([name, f"{old:.3f}" if old is not None else "-", f"{new:.3f}" if new is not None else "-",
                     f"{(new or 0.0) - (old or 0.0):+.3f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", type=Path, help="folder of the first power table")
    parser.add_argument("after", type=Path, help="folder of the second power table")
    parser.add_argument("--names", nargs=2, default=["before", "after"], help="column names of the two layouts")
    parser.add_argument("--groups", type=int, default=20, help="register groups to list")
    parser.add_argument("--out", type=Path, help="file for the tables (printed as well)")
    parser.add_argument("--rename", action="append", default=[], metavar="PATTERN=NAME",
                        help="a register group of the second table whose name matches PATTERN (a regular "
                             "expression) is compared under the name that the substitution gives")
    args = parser.parse_args()

    (old, old_groups), (new, new_groups) = load(args.before), load(args.after)
    renamed = {}
    for rule in args.rename:
        pattern, _, replacement = rule.partition("=")
        renamed.update({group: re.sub(pattern, replacement, group) for group in new_groups
                        if re.search(pattern, group) and group not in renamed})
    for group, name in renamed.items():
        new_groups[name] = new_groups.get(name, 0.0) + new_groups.pop(group)
    first, second = args.names
    text = [f"Workload power, {first} {old['total_mw']:.3f} mW and {second} {new['total_mw']:.3f} mW "
            f"({new['total_mw'] - old['total_mw']:+.3f} mW, {100 * (new['total_mw'] / old['total_mw'] - 1):+.1f}%)."]

    units = sorted(set(old["units"]) | set(new["units"]), key=lambda name: -old["units"].get(name, 0.0))
    rows = pair_rows(units, old["units"], new["units"])
    rows.append(["total", f"{old['total_mw']:.3f}", f"{new['total_mw']:.3f}", f"{new['total_mw'] - old['total_mw']:+.3f}"])
    text.append("By unit, in mW.")
    text.append(rst_table(["unit", first, second, "change"], rows))

    level_key = lambda row: f"{row['clock']} {row['level']}"
    old_levels = {level_key(row): row for row in old["clock_levels"]}
    new_levels = {level_key(row): row for row in new["clock_levels"]}
    rows = []
    for key in list(old_levels) + [key for key in new_levels if key not in old_levels]:
        before, after = old_levels.get(key), new_levels.get(key)
        rows.append([key, before["buffers"] if before else "-", f"{before['mw']:.3f}" if before else "-",
                     after["buffers"] if after else "-", f"{after['mw']:.3f}" if after else "-",
                     f"{(after['mw'] if after else 0.0) - (before['mw'] if before else 0.0):+.3f}"])
    text.append(f"Clock network by level, buffers (or gates) and mW. Flops clocked without a gate: "
                f"{old['ungated_flops']} in {first}, {new['ungated_flops']} in {second}.")
    text.append(rst_table(["clock and level", f"{first} count", f"{first} mW", f"{second} count",
                           f"{second} mW", "change"], rows))

    srams = sorted(set(old["srams"]) | set(new["srams"]))
    text.append("SRAMs, in mW.")
    text.append(rst_table(["instance", first, second, "change"], pair_rows(srams, old["srams"], new["srams"])))

    groups = sorted(old_groups, key=lambda name: -old_groups[name])[:args.groups]
    text.append(f"The {len(groups)} largest register groups of {first}, in mW."
                + (f" Groups of {second} renamed to {first}'s: "
                   + ", ".join(f"{group} as {name}" for group, name in sorted(renamed.items())) + "."
                   if renamed else ""))
    text.append(rst_table(["register group", first, second, "change"], pair_rows(groups, old_groups, new_groups)))

    output = "\n\n".join(text) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(output)
    print(output, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
