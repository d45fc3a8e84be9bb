#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist

STITCH_LINE = re.compile(r"^Scan chain (\d+) on (\S+): (\d+) flops", re.M)


def main():
    parser = argparse.ArgumentParser(description="Stitched chain lengths, and the chains that the netlist holds")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True, help="log of the stage that stitched the chains")
    parser.add_argument("--out", required=True, help="plusargs for the testbench")
    args = parser.parse_args()

    # STITCHED LENGTHS
    try:
        with open(args.stitch_log) as handle:
            stitched = {int(chain): (clock, int(length)) for chain, clock, length in STITCH_LINE.findall(handle.read())}
    except OSError as error:
        sys.exit(f"chains: {error}")
    if not stitched or sorted(stitched) != list(range(len(stitched))):
        sys.exit(f"chains: {args.stitch_log} lists no complete set of chains")

    # CHAINS IN THE NETLIST
    netlist = Netlist(args.netlist)
    flops = set(netlist.scan_flops())
    on_chain = set()
    differ = 0
    print(f"{'chain':>5}  {'clock':<8}  {'stitched':>8}  {'traced':>6}")
    for chain, (clock, length) in sorted(stitched.items()):
        try:
            members, inverted = netlist.trace(chain)
            traced = str(len(members)) + (" inverted" if inverted else "")
            on_chain.update(members)
            differ += len(members) != length or inverted
        except ValueError as error:
            traced = "broken"
            differ += 1
            print(f"chains: {error}")
        print(f"{chain:>5}  {clock:<8}  {length:>8}  {traced:>6}")
    print(f"chains: {len(flops)} scan flops, {len(on_chain)} on a chain")
    if differ or on_chain != flops:
        print("chains: the netlist's chains differ from the stitched ones; the shift simulation will show how")

    with open(args.out, "w") as handle:
        handle.write(" ".join(f"+length{chain}={length}" for chain, (_, length) in sorted(stitched.items())) + "\n")


if __name__ == "__main__":
    main()
