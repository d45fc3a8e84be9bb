#!/usr/bin/env python3
import argparse
import re
import sys
import time

# The register groups and their flop counts come from the synthesized netlist, whose flops keep the names
# of the RTL registers. The values come from a VCD of a run of the same RTL.
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^sg13g2_s?df")
INDEX = re.compile(r"(\[\d+\])+$")
CLOCK_PORTS = ("core_clk", "cfg_clk")


def group_name(instance):
    name = instance.lstrip("\\").split("$", 1)[0].strip()
    return INDEX.sub("", name)


def read_netlist(path):
    """Flop count and clock pin net of every register group, and the driver of every gated clock."""
    groups = {}
    gate_inputs = {}
    with open(path) as netlist:
        cell = None
        text = []
        for line in netlist:
            if cell is None:
                match = CELL.match(line)
                if not match:
                    continue
                cell = match.groups()
                text = [line]
            else:
                text.append(line)
            if ");" not in line:
                continue
            pins = dict(PIN.findall("".join(text)))
            kind, instance = cell
            cell = None
            if FLOP.match(kind):
                group = groups.setdefault(group_name(instance), {"flops": 0, "nets": set()})
                group["flops"] += 1
                group["nets"].add(pins.get("CLK", "").strip())
            elif kind.startswith("sg13g2_slgcp"):
                gate_inputs[pins["GCLK"].strip()] = pins["CLK"].strip()
            elif kind.startswith("sg13g2_buf") and "X" in pins:
                gate_inputs[pins["X"].strip()] = pins["A"].strip()
    return groups, gate_inputs


def root_clock(net, gate_inputs):
    seen = set()
    while net not in CLOCK_PORTS:
        if net in seen or net not in gate_inputs:
            return None
        seen.add(net)
        net = gate_inputs[net]
    return net


def normal(value):
    """A VCD vector value with the left extension of a leading 0, x or z taken off."""
    head = value[0]
    if head == "1":
        return value
    stripped = value.lstrip(head)
    if head == "0":
        return stripped or "0"
    return head + stripped


def read_vcd(path, scope, groups):
    """Loads per register group and posedges per clock, over the whole dump."""
    prefix = scope + "."
    watched = {}            # id code: indices of the groups that it belongs to
    clock_ids = {}
    names = list(groups)
    index_of = {name: n for n, name in enumerate(names)}
    seen_groups = set()
    stack = []

    with open(path, "r", buffering=1 << 22) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                code, reference = words[3], words[4]
                full = ".".join(stack + [reference])
                if not full.startswith(prefix):
                    continue
                local = full[len(prefix):]
                if local in CLOCK_PORTS:
                    clock_ids[code] = local
                group = INDEX.sub("", local)
                if group in index_of:
                    watched.setdefault(code, set()).add(index_of[group])
                    seen_groups.add(group)
            elif words[0] == "$enddefinitions":
                break

        missing = sorted(set(names) - seen_groups)
        if missing:
            raise SystemExit(f"load_share: {len(missing)} register groups have no signal in the VCD, "
                             f"first {missing[:5]}")
        if set(clock_ids.values()) != set(CLOCK_PORTS):
            raise SystemExit(f"load_share: clocks {sorted(clock_ids.values())} found under {scope}")

        clock_of = [groups[name]["clock"] for name in names]
        loads = [0] * len(names)
        edges = {clock: 0 for clock in CLOCK_PORTS}
        current = {}
        pending = {}
        now = None

        def close_step():
            rising = set()
            changed = set()
            for code, value in pending.items():
                old = current.get(code)
                current[code] = value
                if old is None or old == value:
                    continue
                if code in clock_ids and old == "0" and value == "1":
                    rising.add(clock_ids[code])
                if code in watched:
                    changed |= watched[code]
            pending.clear()
            for clock in rising:
                edges[clock] += 1
            if rising:
                for n in changed:
                    if clock_of[n] in rising:
                        loads[n] += 1

        for line in vcd:
            head = line[0]
            if head == "#":
                close_step()
                now = int(line[1:])
            elif head in "01xzXZ":
                code = line[1:].rstrip()
                if code in watched or code in clock_ids:
                    pending[code] = head.lower()
            elif head == "b":
                value, code = line[1:].split()
                if code in watched:
                    pending[code] = normal(value.lower())
        close_step()

    return names, loads, edges, now


def main():
    parser = argparse.ArgumentParser(description="Share of clock cycles in which each register group takes a new value.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the RTL")
    parser.add_argument("--vcd", required=True, help="dump of the workload run")
    parser.add_argument("--scope", default="sittella_rsd_tb.dut", help="design instance in the VCD")
    parser.add_argument("--out", required=True, help="TSV to write")
    args = parser.parse_args()
    start = time.time()

    groups, gate_inputs = read_netlist(args.netlist)
    if not groups:
        raise SystemExit(f"load_share: no flops in {args.netlist}")
    for name, group in groups.items():
        clocks = {root_clock(net, gate_inputs) for net in group["nets"]}
        if len(clocks) != 1 or None in clocks:
            raise SystemExit(f"load_share: {name} has clock pins on {sorted(group['nets'])}")
        group["clock"] = clocks.pop()

    names, loads, edges, end = read_vcd(args.vcd, args.scope, groups)
    if min(edges.values()) == 0:
        raise SystemExit(f"load_share: no clock edges in {args.vcd}")

    rows = []
    for name, load in zip(names, loads):
        group = groups[name]
        cycles = edges[group["clock"]]
        rows.append((name, group["clock"], group["flops"], cycles, load, load / cycles))
    rows.sort(key=lambda row: (-row[2], row[0]))

    with open(args.out, "w") as table:
        table.write("group\tclock\tflops\tcycles\tload_cycles\tload_share\n")
        for row in rows:
            table.write("%s\t%s\t%d\t%d\t%d\t%.4f\n" % row)

    flops = sum(row[2] for row in rows)
    weighted = sum(row[2] * row[5] for row in rows) / flops
    print(f"load_share: {len(rows)} groups, {flops} flops, core_clk {edges['core_clk']} cycles, "
          f"cfg_clk {edges['cfg_clk']} cycles, flop-weighted load share {weighted:.4f}, "
          f"{time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
