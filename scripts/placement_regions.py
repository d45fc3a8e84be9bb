#!/usr/bin/env python3
"""Where a placed or routed DEF puts its units, how dense its regions are and how long its crossing nets run."""
import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
UNIT = re.compile(r"^(u_[a-z0-9_]+?)(?:\.|\\|$)")
BANKS = [f"u_bank_r{radius}_{parity}" for radius in (3, 5, 7) for parity in ("even", "odd")]


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and (macro, pin) not in pins:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def read_def(path):
    units = 1000
    die = None
    cells = {}
    rows = []
    ports = {}
    nets = {}
    section = None
    net_name = None
    net_pins = []
    reading = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("ROW "):
            match = ROW.match(line)
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            rows.append((x / units, y / units, count * step / units))
        elif line.startswith(("COMPONENTS", "PINS", "NETS")) and not line.startswith("NETS_"):
            section = line.split()[0]
        elif line.startswith("END "):
            if section == "NETS" and net_name:
                nets[net_name] = net_pins
            section = None
            net_name = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                cells[match[1]] = (match[2], int(match[4]) / units, int(match[5]) / units, match[6])
        elif section == "PINS":
            if line.strip().startswith("- "):
                port = line.split()[1]
                ports[port] = None
                current_port = port
            match = PIN_PLACE.search(line)
            if match:
                ports[current_port] = (int(match[1]) / units, int(match[2]) / units)
        elif section == "NETS":
            stripped = line.strip()
            if stripped.startswith("- "):
                if net_name:
                    nets[net_name] = net_pins
                net_name = stripped.split()[1]
                net_pins = []
                reading = True
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if reading:
                head = stripped.split(" + ")[0] if " + " in stripped or stripped.startswith("+") else stripped
                if stripped.startswith("+"):
                    head = ""
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    net_pins.append((inst, pin))
                if "+" in stripped or stripped.endswith(";"):
                    reading = False
    return units, die, cells, rows, ports, nets


def unit_of(name):
    match = UNIT.match(name)
    return match[1] if match else "top"


def pin_position(inst, pin, cells, sizes, pins, ports):
    if inst == "PIN":
        return ports.get(pin)
    master, x, y, orient = cells[inst]
    width, height = sizes.get(master, (0.0, 0.0))
    local = pins.get((master, pin), (width / 2, height / 2))
    px, py = local
    if orient in ("FS",):
        py = height - py
    elif orient in ("S",):
        px, py = width - px, height - py
    elif orient in ("FN",):
        px = width - px
    return (x + px, y + py)


def hpwl(points):
    points = [point for point in points if point]
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--name", default="layout")
    args = parser.parse_args()

    sizes, pins = read_lef_sizes(args.lef)
    units, die, cells, rows, ports, nets = read_def(args.def_file)
    if not cells or not rows or not nets:
        print(f"placement-regions: {args.def_file} has no components, rows or nets")
        return 1
    missing = sorted({master for master, *_ in cells.values() if master not in sizes})
    if missing:
        print(f"placement-regions: no LEF size for {', '.join(missing[:5])}")
        return 1

    # MACROS AND REGIONS
    macros = {name: value for name, value in cells.items() if value[0].startswith("RM_IHPSG13")}
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height, orient)
    west = [box for box in boxes.values() if (box[0] + box[2]) / 2 < die[0] / 3]
    east = [box for box in boxes.values() if (box[0] + box[2]) / 2 > 2 * die[0] / 3]
    spine_left = max(box[2] for box in west)
    spine_right = min(box[0] for box in east)

    def region(x):
        if x < spine_left:
            return "west columns"
        if x >= spine_right:
            return "east columns"
        return "spine"

    free = collections.Counter()
    for x, y, length in rows:
        for start, end, name in ((x, min(x + length, spine_left), "west columns"),
                                 (max(x, spine_left), min(x + length, spine_right), "spine"),
                                 (max(x, spine_right), x + length, "east columns")):
            if end > start:
                free[name] += (end - start) * 3.78

    logic = {name: value for name, value in cells.items()
             if name not in macros and not value[0].startswith(PHYSICAL) and "TAP" not in name}
    used = collections.Counter()
    for name, (master, x, y, orient) in logic.items():
        width, height = sizes[master]
        used[region(x + width / 2)] += width * height

    print(f"{args.name}: die {die[0]:.2f} x {die[1]:.2f} um ({die[0] * die[1]:,.0f} um2, {die[0] / die[1]:.3f}:1), "
          f"spine {spine_left:.1f} to {spine_right:.1f} um ({spine_right - spine_left:.1f} um wide)")
    print()
    print("macro                              x        y        orient")
    for name, box in sorted(boxes.items(), key=lambda item: (-item[1][1], item[1][0])):
        label = name.split(".")[0] if name.split(".")[0] in BANKS else name.replace(".u_sram", "").split(".g_")[0]
        print(f"{label:<30} {box[0]:8.1f} {box[1]:8.1f}   {box[4]}")
    print()
    print("region          row area um2   cell area um2   density")
    for name in ("west columns", "spine", "east columns"):
        print(f"{name:<15} {free[name]:12,.0f}   {used[name]:13,.0f}   {100 * used[name] / free[name]:6.1f}%")
    total_free = sum(free.values())
    total_used = sum(used.values())
    print(f"{'all':<15} {total_free:12,.0f}   {total_used:13,.0f}   {100 * total_used / total_free:6.1f}%")

    # UNITS BY THEIR REGISTERS
    # Synthesis names only registers and macros, so a unit is placed where its registers are.
    registers = collections.defaultdict(list)
    for name, (master, x, y, orient) in logic.items():
        if "_DFF" in name or master.startswith("sg13g2_sdfrbp") or master.startswith("sg13g2_dfrbp"):
            registers[unit_of(name)].append((x, y))
    print()
    print("unit (registers)            flops   x mean   y mean   x 10-90%          y 10-90%        spine %")
    for unit, points in sorted(registers.items(), key=lambda item: -len(item[1])):
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        low, high = int(0.1 * (len(xs) - 1)), int(0.9 * (len(xs) - 1))
        spine = sum(1 for x in xs if spine_left <= x < spine_right)
        print(f"{unit:<26} {len(points):6d}  {statistics.mean(xs):7.0f}  {statistics.mean(ys):7.0f}   "
              f"{xs[low]:6.0f} to {xs[high]:6.0f}   {ys[low]:6.0f} to {ys[high]:6.0f}   {100 * spine / len(points):5.1f}")

    # CROSSING NETS
    # A register's fan-out is followed through buffers and inverters to the first logic, so that the
    # whole buffered tree counts.
    drivers = {}
    loads = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and inst in cells and pin in ("Q", "X", "Y", "A_DOUT", "B_DOUT") or \
               (inst != "PIN" and inst in macros and "DOUT" in pin):
                drivers.setdefault(net, (inst, pin))
        for inst, pin in connections:
            if inst == "PIN" or inst in cells:
                loads[net].append((inst, pin))
    net_of_output = collections.defaultdict(list)
    for net, (inst, pin) in drivers.items():
        net_of_output[inst].append(net)

    def tree(net, depth=0):
        points = [pin_position(inst, pin, cells, sizes, pins, ports) for inst, pin in loads[net]]
        points = [point for point in points if point]
        length = hpwl(points) if len(points) > 1 else 0.0
        ends = []
        for inst, pin in loads[net]:
            if inst == "PIN" or (inst, pin) == drivers.get(net):
                if inst == "PIN":
                    ends.append((inst, pin))
                continue
            if BUFFERS.match(cells[inst][0]) and depth < 30:
                for next_net in net_of_output.get(inst, []):
                    sub_length, sub_ends = tree(next_net, depth + 1)
                    length += sub_length
                    ends += sub_ends
            else:
                ends.append((inst, pin))
        return length, ends

    groups = collections.defaultdict(lambda: [0.0, 0, 0.0, set()])

    def add(group, source, length, ends):
        start = pin_position(*source, cells, sizes, pins, ports)
        far = 0.0
        for end in ends:
            point = pin_position(*end, cells, sizes, pins, ports)
            if point and start:
                far = max(far, abs(point[0] - start[0]) + abs(point[1] - start[1]))
        entry = groups[group]
        entry[0] += length
        entry[1] += 1
        entry[2] = max(entry[2], far)

    for net, (inst, pin) in drivers.items():
        if inst in macros:
            continue
        if BUFFERS.match(cells[inst][0]):
            continue
        if inst.startswith("u_vote_gen") and "_DFF" in inst:
            length, ends = tree(net)
            if any(unit_of(end[0]) in BANKS for end in ends if end[0] != "PIN"):
                add("vote generator to the banks", (inst, pin), length, ends)
    for name in macros:
        unit = unit_of(name)
        for net in net_of_output.get(name, []):
            length, ends = tree(net)
            group = "bank read data" if unit in BANKS else f"{unit} read data"
            add(group, (name, drivers[net][1]), length, ends)
    for net, connections in nets.items():
        macro_loads = [(inst, pin) for inst, pin in connections if inst in macros and "DOUT" not in pin]
        if macro_loads and net in drivers and drivers[net][0] not in macros:
            unit = unit_of(macro_loads[0][0])
            group = "bank inputs" if unit in BANKS else f"{unit} inputs"
            points = [pin_position(inst, pin, cells, sizes, pins, ports) for inst, pin in loads[net]]
            add(group, drivers[net], hpwl(points), macro_loads)
        port_loads = [pin for inst, pin in connections if inst == "PIN"]
        if port_loads:
            port = port_loads[0]
            group = ("pixel input" if port.startswith("s_axis_pix") else
                     "candidate output" if port.startswith("m_axis_cand") else
                     "register interface" if port.startswith("s_axil") or port == "irq" else None)
            if group:
                points = [pin_position(inst, pin, cells, sizes, pins, ports) for inst, pin in loads[net]]
                ends = [(inst, pin) for inst, pin in connections if inst != "PIN"]
                add(group, ("PIN", port), hpwl([point for point in points if point]), ends)
    print()
    print("crossing nets                     nets   wire um (HPWL)   farthest load um")
    for group, (length, count, far, _) in sorted(groups.items()):
        print(f"{group:<32} {count:5d}   {length:14,.0f}   {far:10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
