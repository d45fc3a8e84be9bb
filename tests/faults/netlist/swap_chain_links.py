#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts" / "scan_shift"))
from netlist import Netlist, connect, pin_text  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="A copy of the netlist in which two flops of one chain take each other's scan input")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=100, help="position of the first flop, 0 at scan_in")
    parser.add_argument("--second", type=int, default=400)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    members, _ = netlist.trace(args.chain)
    first = members[args.first]
    second = members[args.second]

    # The flops between the two positions close into a loop, so the chain loses them.
    text = pathlib.Path(args.netlist).read_text()
    first_net = pin_text(text, first, "SCD")
    second_net = pin_text(text, second, "SCD")
    text = connect(text, first, "SCD", second_net)
    text = connect(text, second, "SCD", first_net)
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"swap_chain_links: chain {args.chain} of {len(members)} flops, scan inputs of {first} "
          f"(position {args.first}) and {second} (position {args.second}) swapped, "
          f"{len(members) - (args.second - args.first)} flops left on the chain")


if __name__ == "__main__":
    main()
