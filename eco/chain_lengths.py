#!/usr/bin/env python3
"""Chain lengths that the ECO layout must have: the 1.0 stitched lengths, plus the flops that the ECO put
ahead of a flop of that chain in the 1.0 netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts", "scan_shift"))
from netlist import Netlist  # noqa: E402

STITCH_LINE = re.compile(r"^Scan chain (\d+) on (\S+): (\d+) flops", re.M)
INSERTION = re.compile(r"^(\S+): (\d+) flops ahead of (\S+)$")


def main():
    parser = argparse.ArgumentParser(description="Expected chain lengths of the ECO layout")
    parser.add_argument("--stitch-log", required=True, help="log of the 1.0 stage that stitched the chains")
    parser.add_argument("--netlist", required=True, help="final 1.0 netlist")
    parser.add_argument("--insertions", required=True, help="the ECO's scan insertions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stitched = {int(chain): [clock, int(length)] for chain, clock, length in STITCH_LINE.findall(open(args.stitch_log).read())}
    if not stitched:
        sys.exit(f"chain_lengths: {args.stitch_log} lists no chains")
    netlist = Netlist(args.netlist)
    chain_of = {}
    for chain in stitched:
        members, _ = netlist.trace(chain)
        if len(members) != stitched[chain][1]:
            sys.exit(f"chain_lengths: chain {chain} of the 1.0 netlist has {len(members)} flops, not {stitched[chain][1]}")
        for name in members:
            chain_of[name] = chain

    insertions = [line.strip() for line in open(args.insertions) if line.strip()]
    if not insertions:
        sys.exit(f"chain_lengths: {args.insertions} lists no insertions")
    for line in insertions:
        match = INSERTION.match(line)
        if not match:
            sys.exit(f"chain_lengths: can't read '{line}'")
        host = match.group(3).replace("\\[", "[").replace("\\]", "]")
        if host not in chain_of:
            sys.exit(f"chain_lengths: {host} is on no 1.0 chain")
        stitched[chain_of[host]][1] += int(match.group(2))
        print(f"chain_lengths: {match.group(2)} flops of {match.group(1)} on chain {chain_of[host]}")

    with open(args.out, "w") as out:
        for chain, (clock, length) in sorted(stitched.items()):
            out.write(f"Scan chain {chain} on {clock}: {length} flops\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
