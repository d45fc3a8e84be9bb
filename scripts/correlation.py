#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def flow_figures(folder):
    figures = {}
    pattern = re.compile(r"^FINAL (\w+) (\w+) setup (\S+) tns (\S+) hold (\S+)$")
    for report in sorted(pathlib.Path(folder).glob("*.rpt")):
        for line in report.read_text().splitlines():
            match = pattern.match(line)
            if match:
                mode, corner, setup, _, hold = match.groups()
                figures[(mode, corner, "setup")] = float(setup)
                figures[(mode, corner, "hold")] = float(hold)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Set the flow's final slack against a sign-off report.")
    parser.add_argument("--reports", required=True, help="folder of the flow's final timing reports")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    args = parser.parse_args()

    flow = flow_figures(args.reports)
    signoff = json.loads(pathlib.Path(args.signoff).read_text())["figures"]

    missing = 0
    beyond = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'flow ns':>9} {'sign-off ns':>12} {'diff ps':>8}")
    for mode in MODES:
        for corner, name in CORNERS.items():
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{name}_ns"
                ours = flow.get((mode, corner, check))
                theirs = signoff.get(key)
                if ours is None or theirs is None:
                    print(f"{mode:6} {corner:6} {check:6} {'missing' if ours is None else ours:>9} "
                          f"{'missing' if theirs is None else theirs:>12}")
                    missing += 1
                    continue
                difference = 1000.0 * (ours - theirs)
                beyond += abs(difference) > args.limit_ps
                print(f"{mode:6} {corner:6} {check:6} {ours:9.4f} {theirs:12.4f} {difference:8.1f}")

    print(f"{beyond} figures differ by more than {args.limit_ps:g} ps, {missing} missing")
    return 1 if missing or beyond else 0


if __name__ == "__main__":
    sys.exit(main())
