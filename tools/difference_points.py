#!/usr/bin/env python3
"""Registers that differ between two syntheses, from the equivalence checker's report of the pair."""

import argparse
import json
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(description="List the changed and new registers of an equivalence report.")
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    report = json.load(open(args.report))
    if report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"difference_points: verdict {report.get('verdict')}, so there is no difference to list")
    diagnosis = report.get("diagnosis") or {}
    if diagnosis.get("undecided") or diagnosis.get("open"):
        sys.exit("difference_points: the diagnosis left points undecided, so the list would be incomplete")

    lines = []
    for point in diagnosis.get("failing", []):
        name, _, kind = point["candidate"].rpartition(":")
        if kind != "data":
            sys.exit(f"difference_points: {point['candidate']} differs in a pin other than data")
        lines.append(f"{name} changed")
    for register in diagnosis.get("unmatched", []):
        if register["design"] != "candidate":
            sys.exit(f"difference_points: {register['register']} of the old netlist has no partner")
        lines.append(f"{register['register']} new")
    if len(lines) != diagnosis.get("failing_found", 0) + len(diagnosis.get("unmatched", [])):
        sys.exit("difference_points: the report's counts disagree with its lists")

    with open(args.out, "w") as out:
        out.write("# registers whose next state differs, from the equivalence report of the two syntheses\n")
        out.write("\n".join(lines) + "\n")
    print(f"difference_points: {len(diagnosis.get('failing', []))} changed and "
          f"{len(diagnosis.get('unmatched', []))} new registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
