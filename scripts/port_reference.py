#!/usr/bin/env python3
"""Sets the router's port slack beside sign-off's timer on the same layout and parasitics.

Reads the PORTREF lines that flow/port_reference.tcl printed in each timer's session at each corner and prints
one row per port group, check and corner. It judges nothing, but fails when a session's log is missing or
lacks a figure that another session has.
"""
import argparse
import pathlib
import re
import sys

PATTERN = re.compile(r"^PORTREF (\w+) (\w+) (\w+) (input|output) (setup|hold) slack (\S+)$")
TIMERS = ("router", "signoff")
CORNERS = ("slow", "fast")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of the sessions' logs, TIMER_CORNER.log")
    args = parser.parse_args()

    figures = {}
    for timer in TIMERS:
        for corner in CORNERS:
            log = pathlib.Path(args.folder) / f"{timer}_{corner}.log"
            if not log.is_file():
                print(f"port-reference: no log {log}")
                return 1
            found = 0
            for line in log.read_text().splitlines():
                match = PATTERN.match(line)
                if match:
                    name, where, interface, direction, check, slack = match.groups()
                    if (name, where) != (timer, corner):
                        print(f"port-reference: {log} holds a line of {name} at {where}")
                        return 1
                    figures[(timer, corner, interface, direction, check)] = float(slack)
                    found += 1
            if not found:
                print(f"port-reference: {log} has no PORTREF line")
                return 1

    keys = sorted({key[1:] for key in figures}, key=lambda k: (CORNERS.index(k[0]), k[2], k[1], k[3]))
    print(f"{'corner':6} {'ports':10} {'dir':6} {'check':5} {'router ns':>10} {'sign-off ns':>12} {'diff ps':>8}")
    missing = 0
    for key in keys:
        ours = figures.get(("router",) + key)
        theirs = figures.get(("signoff",) + key)
        if ours is None or theirs is None:
            print(f"{key[0]:6} {key[1]:10} {key[2]:6} {key[3]:5} missing in one timer")
            missing += 1
            continue
        print(f"{key[0]:6} {key[1]:10} {key[2]:6} {key[3]:5} {ours:10.4f} {theirs:12.4f} "
              f"{1000.0 * (ours - theirs):8.1f}")
    if missing:
        print(f"port-reference: {missing} figures missing in one timer")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
