#!/usr/bin/env python3
import argparse
import pathlib
import sys

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
MODES = ("func", "shift")
GROUPS = ("SRAM read", "SRAM inputs", "vote bank loop", "clock gate enables", "between clocks", "ports", "scan", "reset",
          "other logic")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(check, start, end, clock_of):
    if check in ("recovery", "removal"):
        return "reset"
    if "/A_DOUT" in start or "/B_DOUT" in start:
        return "SRAM read"
    if ".u_sram/" in end:
        return "SRAM inputs"
    if start.startswith("scan_") or end.startswith("scan_out") or end.endswith("/SCD") or end.endswith("/SCE"):
        return "scan"
    if "/" not in start or "/" not in end:
        return "ports"
    if end.endswith("/GATE"):
        return "clock gate enables"
    start_clock = clock_of.get(instance(start))
    end_clock = clock_of.get(instance(end))
    if start_clock and end_clock and start_clock != end_clock:
        return "between clocks"
    if start.startswith("u_bank_") and start.split(".")[0] == end.split(".")[0]:
        return "vote bank loop"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="Group a sign-off run's endpoint slacks by what binds them.")
    parser.add_argument("out", help="out folder of a sign-off run")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    status = 0
    for mode in MODES:
        for corner in CORNERS:
            facts = pathlib.Path(args.out, "timing", mode, corner, "sta.tsv")
            if not facts.is_file():
                print(f"missing {facts}")
                status = 1
                continue
            rows = [line.rstrip("\n").split("\t") for line in facts.read_text().splitlines()]
            clock_of = {instance(row[2]): row[1] for row in rows if row[0] == "sink" and len(row) >= 4}
            slacks = [row for row in rows if row[0] == "slack" and len(row) == 7]
            if not slacks:
                print(f"no slack lines in {facts}")
                status = 1
                continue
            for side, label in (("max", "setup"), ("min", "hold")):
                ends = sorted((row for row in slacks if row[1] == side), key=lambda row: float(row[4]))
                print(f"{mode} {corner} {label}: {args.count} worst endpoints")
                for row in ends[:args.count]:
                    group = classify(row[2], row[6], row[5], clock_of)
                    print(f"  {float(row[4]):+.4f}  {group:15}  {row[6]} -> {row[5]}")
                worst = {}
                for row in ends:
                    group = classify(row[2], row[6], row[5], clock_of)
                    worst.setdefault(group, float(row[4]))
                print("  worst per group: " + ", ".join(f"{group} {worst[group]:+.3f}" for group in GROUPS if group in worst))
    return status


if __name__ == "__main__":
    sys.exit(main())
