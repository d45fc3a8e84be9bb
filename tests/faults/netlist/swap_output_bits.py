#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts" / "scan_shift"))
from netlist import Netlist, connect  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="A copy of the netlist with two bits of an output port swapped")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    # The ID register reads 1 in bit 8 and 0 in bit 9, so the swap shows at the first read after reset.
    parser.add_argument("--port", default="s_axil_rdata")
    parser.add_argument("--first", type=int, default=8)
    parser.add_argument("--second", type=int, default=9)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    nets = [f"{args.port}[{args.first}]", f"{args.port}[{args.second}]"]
    drivers = []
    for net in nets:
        if net not in netlist.drivers:
            sys.exit(f"swap_output_bits: no cell drives {net}")
        drivers.append(netlist.drivers[net])

    # The driver of each bit must feed the port alone, or the swap would also rewire logic inside.
    for net, (name, _) in zip(nets, drivers):
        readers = [other for other, pins in netlist.pins.items()
                   if other != name and net in pins.values()]
        if readers:
            sys.exit(f"swap_output_bits: {net} also feeds {readers[0]}")

    text = pathlib.Path(args.netlist).read_text()
    (first_cell, first_pin), (second_cell, second_pin) = drivers
    text = connect(text, first_cell, first_pin, nets[1])
    text = connect(text, second_cell, second_pin, nets[0])
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"swap_output_bits: {first_cell} now drives {nets[1]} and {second_cell} drives {nets[0]}")


if __name__ == "__main__":
    main()
