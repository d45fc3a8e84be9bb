#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts" / "scan_shift"))
from netlist import Netlist, connect  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="A copy of the netlist with the test enable of one clock gate tied low")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    # The gate of the surviving mutant of the release 1.1 configuration. Its registers shift only while
    # scan_mode opens the gate.
    parser.add_argument("--instance", default=r"u_cand_list\.g_entry\[16\]\.u_entry_gate",
                        help="pattern of the clock gate instance; the first match in name order is taken")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    pattern = re.compile(args.instance)
    gates = sorted(name for name, master in netlist.masters.items()
                   if master == "sg13g2_slgcp_1" and pattern.search(name))
    if not gates:
        sys.exit(f"tie_gate_test_enable: no sg13g2_slgcp_1 instance matches {args.instance}")
    gate = gates[0]
    enable = netlist.pins[gate].get("SCE", "")
    if not enable or enable.startswith("1'b"):
        sys.exit(f"tie_gate_test_enable: {gate} has no test enable net to cut")

    text = connect(pathlib.Path(args.netlist).read_text(), gate, "SCE", "1'b0")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"tie_gate_test_enable: SCE of {gate} tied to 1'b0 (was {enable})")


if __name__ == "__main__":
    main()
