#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLACK = re.compile(r"^SLACK setup (\S+) hold (\S+)$")
LAYOUTS = ("unfilled", "filled")


def read_slack(path):
    if not os.path.exists(path):
        return None, "no log %s" % path
    with open(path) as source:
        for line in source:
            match = SLACK.match(line.strip())
            if match:
                try:
                    return (float(match.group(1)), float(match.group(2))), None
                except ValueError:
                    return None, "unreadable slack in %s: %s" % (path, line.strip())
    return None, "no slack line in %s" % path


def main():
    parser = argparse.ArgumentParser(description="Setup and hold slack of the unfilled and filled layouts, and the change.")
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    failures = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            slacks = {}
            for layout in LAYOUTS:
                slacks[layout], problem = read_slack(os.path.join(args.folder, "%s_%s_%s.log" % (layout, mode, corner)))
                if problem:
                    failures.append(problem)
            if None in slacks.values():
                continue
            (setup_before, hold_before), (setup_after, hold_after) = slacks["unfilled"], slacks["filled"]
            rows.append((mode, corner, setup_before, setup_after, setup_after - setup_before,
                         hold_before, hold_after, hold_after - hold_before))
            for kind, value in (("setup", setup_after), ("hold", hold_after)):
                if value < 0:
                    failures.append("filled %s slack %.4f ns in %s at %s" % (kind, value, mode, corner))

    header = ("mode", "corner", "setup_unfilled_ns", "setup_filled_ns", "setup_change_ns",
              "hold_unfilled_ns", "hold_filled_ns", "hold_change_ns")
    with open(args.output, "w") as target:
        target.write("\t".join(header) + "\n")
        for row in rows:
            target.write("\t".join(row[:2]) + "\t" + "\t".join("%.4f" % value for value in row[2:]) + "\n")
    print("%-6s %-5s %9s %9s %8s %9s %9s %8s" % ("mode", "corner", "setup", "filled", "change", "hold", "filled", "change"))
    for row in rows:
        print("%-6s %-5s %9.4f %9.4f %+8.4f %9.4f %9.4f %+8.4f" % row)

    for failure in failures:
        print("FAIL slack_table: %s" % failure)
    if failures:
        sys.exit(1)
    print("PASS slack_table: %d modes and corners timed on both layouts, no negative slack after fill" % len(rows))


if __name__ == "__main__":
    main()
