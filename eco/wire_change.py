#!/usr/bin/env python3
"""Wiring that an ECO changed: routed length of the nets that differ between two DEFs."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_nets(path):
    """Each signal net's routed length in DEF units and its wiring text."""
    nets = {}
    name = None
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
                nets[name] = [0, text]
            if name is None:
                continue
            text.append(stripped)
            if "ROUTED" in stripped or stripped.startswith("NEW "):
                points = POINT.findall(stripped)
                previous = None
                for x, y in points:
                    if previous is not None:
                        px, py = previous
                        x = px if x == "*" else int(x)
                        y = py if y == "*" else int(y)
                        nets[name][0] += abs(x - px) + abs(y - py)
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
    return {key: (length, "\n".join(lines)) for key, (length, lines) in nets.items()}


def main():
    parser = argparse.ArgumentParser(description="Routed length of the nets that an ECO changed")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--units", type=int, default=1000, help="DEF units per um")
    args = parser.parse_args()

    before = routed_nets(args.before)
    after = routed_nets(args.after)
    if not before or not after:
        sys.exit("wire_change: a DEF has no nets")
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    changed = [name for name in after if name in before and after[name][1] != before[name][1]]
    total_before = sum(length for length, _ in before.values())
    total_after = sum(length for length, _ in after.values())
    changed_before = sum(before[name][0] for name in changed)
    changed_after = sum(after[name][0] for name in changed)
    added_length = sum(after[name][0] for name in added)
    removed_length = sum(before[name][0] for name in removed)
    um = float(args.units)
    print(f"nets: {len(added)} added, {len(removed)} removed, {len(changed)} rewired")
    print(f"wire of added nets: {added_length / um:.0f} um, of removed nets: {removed_length / um:.0f} um")
    print(f"wire of rewired nets: {changed_before / um:.0f} um before, {changed_after / um:.0f} um after")
    print(f"total wire: {total_before / um:.0f} um before, {total_after / um:.0f} um after "
          f"({(total_after - total_before) / um:+.0f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
