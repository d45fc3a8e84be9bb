#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts" / "scan_shift"))
from netlist import Netlist, connect  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="A copy of the netlist with the reset pin of one flop left open")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    # The top bit of a bank's clearing count raises s_axis_pix_tready through core_ready.
    parser.add_argument("--register", default="u_bank_r3_even.clear_count[9]", help="net on the flop's Q")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = [name for name in netlist.scan_flops() if netlist.pins[name].get("Q") == args.register]
    if len(flops) != 1:
        sys.exit(f"open_reset: {len(flops)} flops drive {args.register}")
    reset = netlist.pins[flops[0]].get("RESET_B", "")
    driver = netlist.drivers.get(reset)
    if driver is None or netlist.masters[driver[0]].startswith("sg13g2_tie"):
        sys.exit(f"open_reset: {flops[0]} has no reset to open")

    text = connect(pathlib.Path(args.netlist).read_text(), flops[0], "RESET_B", "")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"open_reset: RESET_B of {flops[0]} left open (was {reset})")


if __name__ == "__main__":
    main()
