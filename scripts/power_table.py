#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s]*)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_s?df\w+$")
SRAM = re.compile(r"^RM_IHPSG13_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)\w*$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
SRAM_CLOCK_PINS = ("A_CLK", "B_CLK")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.masters = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        if not self.masters:
            sys.exit(f"power_table: {path} holds no cell instance")

    def output(self, name):
        pins = self.pins[name]
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                return pins[pin]
        return None


# CLOCK TREE
# Every buffer, inverter and gate reached from a clock port, with the gate it sits behind (if any) and the
# kinds of sink in its fanout: flop, sram or gate.
class ClockTree:
    def __init__(self, netlist, port):
        self.netlist = netlist
        self.port = port
        self.buffers = {}
        self.gates = {}
        self.roots = set()
        self.other_sinks = collections.Counter()
        self.flops_behind = collections.defaultdict(list)
        self.srams_behind = collections.defaultdict(list)
        self.ungated_flops = []
        self.srams = []
        self.walk(port, None, 0)

    def walk(self, net, gate, depth):
        kinds = set()
        for name, pin in self.netlist.loads.get(net, []):
            master = self.netlist.masters[name]
            if CLOCK_PASS.match(master) and pin == "A":
                self.buffers[name] = {"gate": gate, "kinds": set()}
                if depth == 0:
                    self.roots.add(name)
                below = self.walk(self.netlist.output(name), gate, depth + 1)
                self.buffers[name]["kinds"] = below
                kinds |= below
            elif master == CLOCK_GATE and pin == "CLK":
                self.gates[name] = {"gate": gate}
                self.walk(self.netlist.output(name), name, depth + 1)
                kinds.add("gate")
            elif FLOP.match(master) and pin == "CLK":
                (self.flops_behind[gate] if gate else self.ungated_flops).append(name)
                kinds.add("flop")
            elif SRAM.match(master) and pin in SRAM_CLOCK_PINS:
                if gate:
                    self.srams_behind[gate].append(name)
                self.srams.append(name)
                kinds.add("sram")
            else:
                self.other_sinks[f"{master}.{pin}"] += 1
        return kinds

    def level(self, buffer):
        entry = self.buffers[buffer]
        if entry["kinds"] == {"sram"}:
            return "sram"
        if entry["gate"]:
            return "behind"
        if buffer in self.roots:
            return "root"
        return "trunk"


# POWER OF EACH INSTANCE
def read_instances(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not power:
        sys.exit(f"power_table: {path} lists no instance")
    return power


# PIN ACTIVITY
# Only the SRAM enables are needed, so the file is scanned for those lines alone.
ACTIVITY = re.compile(r'^set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}')


def read_enables(path, srams):
    wanted = {f"{sram}.{pin}": (sram, pin) for sram in srams for pin in ("A_MEN", "B_MEN")}
    wanted["core_clk"] = (None, "core_clk")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[wanted[name]] = (float(match.group(2)), float(match.group(3)))
    return found


def case_pixels(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    return counts["beats"] - counts.get("dropped_beats", 0)


# TABLES
def rst_table(header, rows):
    cells = [[str(item) for item in header]] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(item.ljust(width) for item, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw_per(watts, count):
    return f"{watts * 1e6 / count:.1f}" if count else "-"


# Logic that synthesis flattened into the top is given to the unit whose registers its output cone reaches,
# or failing that the unit whose registers feed it. Cells whose cone reaches several units stay shared.
def attribute_logic(netlist, unit_of):
    forward = {}
    backward = {}

    def reach(name, table, step):
        if name in table:
            return table[name]
        table[name] = frozenset()
        units = set()
        for neighbour in step(name):
            if neighbour in unit_of:
                units.add(unit_of[neighbour])
            elif neighbour in netlist.masters and not FLOP.match(netlist.masters[neighbour]) \
                    and not SRAM.match(netlist.masters[neighbour]):
                units |= reach(neighbour, table, step)
        table[name] = frozenset(units)
        return table[name]

    def fanout(name):
        net = netlist.output(name)
        return [load for load, _ in netlist.loads.get(net, [])] if net else []

    def fanin(name):
        return [netlist.driver[net] for pin, net in netlist.pins[name].items()
                if pin not in OUTPUT_PINS and net in netlist.driver]

    sys.setrecursionlimit(100000)
    result = {}
    for name in netlist.masters:
        if name in unit_of:
            continue
        units = reach(name, forward, fanout)
        if len(units) != 1:
            units = reach(name, backward, fanin)
        if len(units) == 1:
            result[name] = next(iter(units))
    return result


def main():
    parser = argparse.ArgumentParser(description="Power by unit, register group, clock level and SRAM")
    parser.add_argument("--instances", required=True, help="instances.tsv of a power run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", help="activity.tcl of the workload, for the SRAM accesses")
    parser.add_argument("--report", help="report.json of the sign-off run, for the workload's length")
    parser.add_argument("--case-meta", help="meta.txt of the workload case, for the pixel count")
    parser.add_argument("--core-period", type=float, default=7.14, help="ns")
    parser.add_argument("--load-share", help="TSV: group, clock, flops, cycles, load_cycles, load_share")
    parser.add_argument("--title", default="", help="run named in the text")
    parser.add_argument("--groups", type=int, default=30, help="register groups listed in the text")
    parser.add_argument("--out", required=True, help="folder")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    power = read_instances(args.instances)
    trees = {port: ClockTree(netlist, port) for port in ("core_clk", "cfg_clk")}

    missing = [name for name in netlist.masters if name not in power]
    if missing:
        sys.exit(f"power_table: {len(missing)} netlist instances have no power, such as {missing[0]}")

    def total(names):
        return sum(power[name][1] for name in names)

    # UNITS
    clock_cells = set()
    for tree in trees.values():
        clock_cells |= set(tree.buffers)
    rows = collections.defaultdict(list)
    unit_of = {}
    for name, (cell, _) in power.items():
        if PHYSICAL.match(cell):
            rows["fill, decap and antenna cells"].append(name)
        elif TIE.match(cell) and not name.startswith("spare_"):
            rows["tie cells"].append(name)
        elif name.startswith("spare_"):
            rows["spares"].append(name)
        elif name in clock_cells:
            rows["clock tree buffers"].append(name)
        elif "." in name:
            unit = name.split(".", 1)[0]
            rows[unit].append(name)
            unit_of[name] = unit
        else:
            rows["top-level logic"].append(name)
    logic = attribute_logic(netlist, unit_of)
    attributed = collections.defaultdict(list)
    for name in rows["top-level logic"]:
        attributed[logic.get(name, "top-level logic")].append(name)

    grand = sum(watts for _, watts in power.values())
    unit_names = sorted((name for name in rows if name.startswith("u_")), key=lambda name: -total(rows[name]))
    others = ["top-level logic", "clock tree buffers", "spares", "tie cells", "fill, decap and antenna cells"]
    unit_rows = []
    for name in unit_names + [name for name in others if name in rows]:
        members = rows[name]
        flops = sum(1 for member in members if FLOP.match(power[member][0]))
        extra = attributed.get(name, []) if name.startswith("u_") else []
        own = total(members)
        logic_watts = total(extra)
        if name == "top-level logic":
            extra_text, logic_text, with_text = f"{len(attributed['top-level logic'])} shared", "", ""
        else:
            extra_text = str(len(extra)) if name.startswith("u_") else ""
            logic_text = mw(logic_watts) if name.startswith("u_") else ""
            with_text = mw(own + logic_watts) if name.startswith("u_") else ""
        unit_rows.append([name, len(members), flops, mw(own), uw_per(own, flops), extra_text, logic_text, with_text])
    unit_rows.append(["total", len(power), sum(row[2] for row in unit_rows), mw(grand), "", "", "", ""])

    # REGISTER GROUPS
    groups = collections.defaultdict(list)
    for name, (cell, _) in power.items():
        if FLOP.match(cell) and not name.startswith("spare_"):
            groups[BIT_INDEX.sub("", name.split("$", 1)[0])].append(name)
    share = {}
    if args.load_share and os.path.exists(args.load_share):
        with open(args.load_share) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                share[row["group"]] = row
    group_list = sorted(groups, key=lambda group: -total(groups[group]))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "register_groups.tsv"), "w") as handle:
        columns = ["group", "unit", "flops", "mw", "uw_per_flop"] + (["clock", "load_share"] if share else [])
        handle.write("\t".join(columns) + "\n")
        for group in group_list:
            watts = total(groups[group])
            fields = [group, group.split(".", 1)[0], str(len(groups[group])), f"{watts * 1e3:.5f}",
                      f"{watts * 1e6 / len(groups[group]):.3f}"]
            if share:
                row = share.get(group)
                fields += [row["clock"], row["load_share"]] if row else ["", ""]
            handle.write("\t".join(fields) + "\n")

    group_rows = []
    for group in group_list[:args.groups]:
        watts = total(groups[group])
        row = [group, len(groups[group]), mw(watts), uw_per(watts, len(groups[group]))]
        if share:
            found = share.get(group)
            row.append(f"{100 * float(found['load_share']):.1f}" if found else "-")
        group_rows.append(row)
    all_flops = sum(len(members) for members in groups.values())
    flop_watts = sum(total(members) for members in groups.values())

    # CLOCK NETWORK BY LEVEL
    level_names = {"root": "root buffer", "trunk": "buffers from the root to gates and ungated flops",
                   "behind": "buffers behind the clock gates", "sram": "SRAM clock branch"}
    clock_rows = []
    clock_total = 0.0
    for port, tree in trees.items():
        levels = collections.defaultdict(list)
        for buffer in tree.buffers:
            levels[tree.level(buffer)].append(buffer)
        for level in ("root", "trunk", "gates", "behind", "sram"):
            members = list(tree.gates) if level == "gates" else levels.get(level, [])
            if not members:
                continue
            label = "clock gates" if level == "gates" else level_names[level]
            count = len(members) if level != "gates" else 0
            watts = total(members)
            clock_total += watts
            clock_rows.append([port, label, count if level != "gates" else f"{len(members)} gates", mw(watts)])
    clock_rows.append(["both", "clock network", sum(len(tree.buffers) for tree in trees.values()), mw(clock_total)])

    gate_rows = []
    for port, tree in trees.items():
        for gate in sorted(tree.gates, key=lambda gate: -total(tree.flops_behind[gate])):
            behind = [buffer for buffer, entry in tree.buffers.items() if entry["gate"] == gate]
            gate_rows.append([gate.removesuffix(".u_cell"), len(tree.flops_behind[gate]), len(tree.srams_behind[gate]),
                              len(behind), f"{power[gate][1] * 1e6:.1f}", mw(total(behind)),
                              mw(total(tree.flops_behind[gate]))])
    ungated = trees["core_clk"].ungated_flops + trees["cfg_clk"].ungated_flops

    # SRAMS
    srams = sorted(name for name, (cell, _) in power.items() if SRAM.match(cell))
    sram_rows = []
    enables = read_enables(args.activity, srams) if args.activity else {}
    cycles = None
    pixels = case_pixels(args.case_meta) if args.case_meta else None
    if args.report and os.path.exists(args.report):
        with open(args.report) as handle:
            workload_ns = json.load(handle)["figures"]["workload_ns"]
        cycles = workload_ns / args.core_period
    for sram in srams:
        row = [sram, power[sram][0].replace("RM_IHPSG13_2P_", "").replace("_c2_bm_bist", ""), mw(power[sram][1])]
        for pin in ("A_MEN", "B_MEN"):
            if (sram, pin) in enables and cycles and pixels:
                row.append(f"{enables[(sram, pin)][1] * cycles / pixels:.4f}")
            else:
                row.append("-")
        sram_rows.append(row)

    # TEXT
    run = f" of {args.title}" if args.title else ""
    text = []
    text.append(f"Power{run} by unit, {mw(grand)} mW in all. A unit holds every cell named under its instance, "
                "its clock gates included. Synthesis flattened most logic into the top, so the last three "
                "columns give that logic to the unit whose registers its output cone reaches (or, failing that, "
                "whose registers drive it). Logic that reaches several units is counted as shared.")
    text.append(rst_table(["unit", "cells", "flops", "mW", "uW/flop", "logic cells", "logic mW", "with logic mW"],
                          unit_rows))
    header = ["register group", "flops", "mW", "uW/flop"] + (["loads %"] if share else [])
    text.append(f"The {len(group_rows)} largest of {len(groups)} register groups ({all_flops} flops, "
                f"{mw(flop_watts)} mW). A group is a register name without its bit indices."
                + (" The last column gives the share of the workload's cycles in which the group loads a new "
                   "value." if share else ""))
    text.append(rst_table(header, group_rows))
    text.append("Clock network by level, traced through buffers and clock gates from the ports. The SRAM "
                "branch holds the buffers that reach SRAM clock pins alone, also behind the bank gates. "
                f"{len(ungated)} flops are clocked without a gate.")
    text.append(rst_table(["clock", "level", "buffers", "mW"], clock_rows))
    odd = sum(sum(tree.other_sinks.values()) for tree in trees.values())
    if odd:
        kinds = ", ".join(f"{kind} ({count})" for tree in trees.values() for kind, count in tree.other_sinks.items())
        text.append(f"Clock nets also reach {odd} pins that are neither clock nor buffer input: {kinds}.")
    text.append("Each clock gate with what it clocks. The flops' own power includes their clock pins.")
    text.append(rst_table(["clock gate", "flops", "SRAMs", "buffers", "gate uW", "buffers mW", "flops mW"],
                          gate_rows))
    if enables and cycles and pixels:
        text.append(f"SRAMs, with accesses per accepted pixel: the cycles in which A_MEN (read) or B_MEN (write) "
                    f"is high, over {pixels} pixels in {cycles:.0f} core_clk cycles of the workload.")
    else:
        text.append("SRAMs.")
    text.append(rst_table(["instance", "macro", "mW", "reads/pixel", "writes/pixel"], sram_rows))
    summary = {"title": args.title, "total_mw": grand * 1e3,
               "units": {row[0]: float(row[3]) for row in unit_rows if row[0] != "total"},
               "clock_levels": [{"clock": row[0], "level": row[1], "buffers": str(row[2]), "mw": float(row[3])}
                                for row in clock_rows],
               "ungated_flops": len(ungated), "gates": len(gate_rows),
               "srams": {row[0]: float(row[2]) for row in sram_rows}}
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(args.out, "power_table.rst"), "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    print("\n\n".join(text))


if __name__ == "__main__":
    main()
