#!/usr/bin/env python3
"""Metal-only patch of a routed netlist on its spare cells.

Both netlists are simulated on the same random values of their shared registers and ports, as in the
release 1.1 netlist patch. A register pin whose values differ is a point of the change. Each point is first
expressed through the net that the pin reads now and at most two nets that the layout or the change already
has; only where that fails is the new netlist's cone copied. The logic of the change is written as a small
module and mapped by synthesis onto the spare types that are free, and a type that runs out is left out of
the next mapping. A change that needs more spares than the layout has, of a type or of a clock's flops, is
refused.
"""

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import netlist_patch as base  # noqa: E402


class Refused(Exception):
    pass


MAPPING_BASE = ("sg13g2_inv_1", "sg13g2_buf_1", "sg13g2_nand2_1")


# SPARES
def read_places(path):
    """Placed components of a DEF as {name: (x, y)} in microns."""
    places = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def free_spares(layout):
    """Free spare gates by type, and free spare flops by clock, from the layout netlist."""
    gates = {}
    flops = {"core_clk": [], "cfg_clk": []}
    for name, (cell, pins) in layout.instances.items():
        if not name.startswith("spare_") or name.startswith("spare_tie_"):
            continue
        if cell.startswith("sg13g2_sdf"):
            data = pins.get("D", [None])[0]
            if data is None or not data.startswith("spare_tie_net_"):
                continue
            clock = "cfg_clk" if name.startswith("spare_cfg_flop_") else "core_clk"
            flops[clock].append(name)
            continue
        outputs = [nets[0] for pin, nets in pins.items() if layout.direction(cell, pin) == "output" and nets]
        if any(layout.loads.get(net) for net in outputs):
            continue
        gates.setdefault(cell, []).append(name)
    return gates, flops


def clock_root(netlist, net):
    """The port at the root of a clock net, through buffers and clock gates."""
    seen = set()
    while net not in netlist.ports and net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        cell, pins = netlist.instances[driver[0]]
        source = pins.get("A") or pins.get("CLK")
        if not source:
            return None
        net = source[0]
    return net if net in netlist.ports else None


def clock_gate_enable(netlist, net):
    """The enable net of the clock gate that drives a clock net, or None for an ungated clock."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        cell, pins = netlist.instances[driver[0]]
        if "GATE" in pins:
            return pins["GATE"][0]
        source = pins.get("A")
        if not source:
            return None
        net = source[0]


# EXPRESSIONS
def liberty_expression(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: inputs[m.group(1)], expression)


class Patch:
    def __init__(self, args):
        self.args = args
        self.library = base.read_liberty(args.liberty)
        self.new = base.Netlist(args.new, self.library)
        self.layout = base.Netlist(args.layout, self.library)
        self.width = args.width
        self.mask = (1 << args.width) - 1

        def source_values(key):
            digest = hashlib.sha256(repr((args.seed, key)).encode()).digest()
            return random.Random(digest).getrandbits(args.width)

        self.source_values = source_values
        self.new_values = base.evaluate(self.new, source_values, args.width, {})
        self.layout_values = base.evaluate(self.layout, source_values, args.width, {})
        self.by_value = {}
        for net, value in self.layout_values.items():
            if net in self.layout.driver or self.layout.ports.get(net) == "input":
                if net.startswith("spare_"):
                    continue
                self.by_value.setdefault(value, []).append(net)
        self.assigns = []         # (patch net, Verilog expression over symbols)
        self.symbols = {}         # symbol -> reference
        self.expression_of = {}   # new netlist net -> expression
        self.count = 0

    def ones(self, value):
        return bin(value).count("1")

    def trusted(self, value):
        ones = self.ones(value)
        return min(ones, self.width - ones) >= self.args.min_count

    # SYMBOLS
    def layout_symbol(self, nets):
        key = "layout:" + nets[0]
        if key not in self.symbols:
            self.symbols[key] = {"layout": sorted(nets)}
        return key

    def new_net(self, label):
        self.count += 1
        return f"eco140_{label}_{self.count}"

    def symbol_of_value(self, value):
        """A layout net with these values, or its complement, as an expression; None if there is none."""
        if not self.trusted(value):
            return None
        if value in self.by_value:
            return self.layout_symbol(self.by_value[value])
        if value ^ self.mask in self.by_value:
            return "~" + self.layout_symbol(self.by_value[value ^ self.mask])
        return None

    # CONE COPY
    def expression(self, net):
        """An expression for a net of the new netlist, reusing layout nets of equal values."""
        if net in self.expression_of:
            return self.expression_of[net]
        value = self.new_values[net]
        driver = self.new.driver.get(net)
        if driver and driver[0] in self.new_registers:
            result = "reg:" + net
            self.symbols[result] = {"register": driver[0], "net": net}
        elif net not in self.tainted and self.symbol_of_value(value) is not None:
            result = self.symbol_of_value(value)
        elif value == 0 and driver is None:
            result = "1'b0"
        else:
            if driver is None:
                raise Refused(f"{net} has no driver in the new netlist and no equal net in the layout")
            instance, pin = driver
            cell, pins = self.new.instances[instance]
            function = self.library[cell]["pins"][pin][1]
            if self.new.is_source(instance) or function is None:
                if function in ("0", "1"):
                    result = "1'b" + function
                else:
                    raise Refused(f"{net} comes from {instance} ({cell}), which the layout lacks")
            elif function in ("0", "1"):
                result = "1'b" + function
            else:
                inputs = {p: self.expression(n[0]) for p, n in pins.items() if self.new.direction(cell, p) != "output"}
                patch_net = self.new_net("copy")
                self.assigns.append((patch_net, liberty_expression(function, inputs)))
                result = "wire:" + patch_net
        self.expression_of[net] = result
        return result

    # DELTA FORMS
    def delta(self, target, old, candidates):
        """An expression of the target from the old net and a product of at most three candidates, or None."""
        mask = self.mask
        added = target & ~old & mask       # where the target rises above the old net
        removed = old & ~target & mask     # where it falls below
        old_text = self.current_old

        def product(need, outside):
            """Candidates whose product covers need and stays clear of outside, fewest first."""
            wide = [(s, v) for s, v in candidates if v & need == need]
            for symbol, value in wide:
                if value & outside == 0:
                    return symbol
            for i, (symbol, value) in enumerate(wide):
                for other, other_value in wide[i + 1:]:
                    if value & other_value & outside == 0:
                        return f"({symbol} & {other})"
            for i, (symbol, value) in enumerate(wide):
                for j in range(i + 1, len(wide)):
                    other, other_value = wide[j]
                    both = value & other_value
                    for third, third_value in wide[j + 1:]:
                        if both & third_value & outside == 0:
                            return f"({symbol} & {other} & {third})"
            return None

        if not removed and added:
            term = product(added, ~target & mask)
            if term is not None:
                return f"{old_text} | {term}"
        if not added and removed:
            term = product(removed, target)
            if term is not None:
                return f"{old_text} & ~{term}"
        return None

    def cofactor(self, point_net, target, old, candidates):
        """target = old | OR over new registers q of (q & A_q), each A_q a candidate or a pair."""
        registers_q = [net for name in sorted(self.new_registers) for net in self.register_q(name)]
        zero = {net: 0 for net in registers_q}
        low = base.evaluate(self.new, self.source_values, self.width, zero)[point_net]
        if low != old:
            return None
        terms = []
        rebuilt = old
        for net in registers_q:
            forced = dict(zero)
            forced[net] = self.mask
            high = base.evaluate(self.new, self.source_values, self.width, forced)[point_net]
            if high == low:
                continue
            term = self.delta(high, low, [(s, v) for s, v in candidates if not s.startswith("reg:")])
            if term is None or not term.startswith(self.current_old + " | "):
                return None
            factor = term[len(self.current_old + " | "):]
            terms.append(f"({self.reg_symbol(net)} & ({factor}))")
            rebuilt |= self.new_values[net] & (self.value_of_expression(factor))
        if rebuilt != target:
            return None
        return " | ".join([self.current_old] + terms)

    def value_of_expression(self, text):
        values = {}
        for symbol, value in self.candidate_values.items():
            values[symbol] = value
        expression = re.sub(r"(~?)((?:layout|reg|wire):[^\s&|()~]+)",
                            lambda m: f"({'~' if m.group(1) else ''}values[{m.group(2)!r}])", text)
        return eval(expression, {"values": values}) & self.mask

    def reg_symbol(self, net):
        key = "reg:" + net
        driver = self.new.driver[net]
        self.symbols[key] = {"register": driver[0], "net": net}
        return key

    def register_q(self, name):
        cell, pins = self.new.instances[name]
        return [nets[0] for pin, nets in pins.items() if self.new.direction(cell, pin) == "output"]

    # POINTS
    def run(self):
        new, layout = self.new, self.layout
        twins = dict(pair.split(":") for pair in self.args.scan_twin)
        registers = [name for name in new.instances if new.is_source(name) and self.library[new.instances[name][0]]["sequential"]]
        self.new_registers = {name for name in registers if name not in layout.instances}
        self.tainted = set()
        frontier = [net for name in self.new_registers for net in self.register_q(name)]
        while frontier:
            net = frontier.pop()
            if net in self.tainted:
                continue
            self.tainted.add(net)
            for instance, _ in new.loads.get(net, []):
                if new.is_source(instance):
                    continue
                cell, pins = new.instances[instance]
                frontier.extend(n[0] for p, n in pins.items() if new.direction(cell, p) == "output")

        points = []
        for name in registers:
            if name in self.new_registers:
                continue
            cell, pins = new.instances[name]
            layout_cell, layout_pins = layout.instances[name]
            for pin, nets in pins.items():
                if new.direction(cell, pin) == "output" or pin == "CLK":
                    continue
                old = layout_pins.get(pin, [None])[0]
                if old is None or self.layout_values.get(old) != self.new_values[nets[0]]:
                    points.append((name, pin, old, nets[0]))

        # Candidates: layout nets in the cone of each point, nearest first, the new registers' outputs and
        # their complements.
        self.candidate_values = {}
        self.point_candidates = {}
        for name, pin, old, _ in points:
            if old is None:
                continue
            cone = []
            seen = {old}
            queue = [old]
            while queue and len(cone) < self.args.max_candidates:
                net = queue.pop(0)
                cone.append(net)
                driver = layout.driver.get(net)
                if driver is None or layout.is_source(driver[0]):
                    continue
                cell, pins = layout.instances[driver[0]]
                for p, n in pins.items():
                    if layout.direction(cell, p) != "output" and n[0] not in seen:
                        seen.add(n[0])
                        queue.append(n[0])
            listed = []
            symbols = set()
            for net in cone:
                value = self.layout_values[net]
                if not self.trusted(value):
                    continue
                symbol = self.layout_symbol(self.by_value.get(value, [net]))
                if symbol in symbols:
                    continue
                symbols.add(symbol)
                self.candidate_values[symbol] = value
                listed.append((symbol, value))
                listed.append(("~" + symbol, value ^ self.mask))
            self.point_candidates[(name, pin)] = listed
        shared = []
        for name in sorted(self.new_registers):
            for net in self.register_q(name):
                symbol = self.reg_symbol(net)
                self.candidate_values[symbol] = self.new_values[net]
                shared.append((symbol, self.new_values[net]))
                shared.append(("~" + symbol, self.new_values[net] ^ self.mask))
        # The inputs of the new registers are built in any case, so a point may read them too.
        for name in sorted(self.new_registers):
            cell, pins = new.instances[name]
            for pin, nets in pins.items():
                if new.direction(cell, pin) == "output" or pin == "CLK":
                    continue
                value = self.new_values[nets[0]]
                if not self.trusted(value):
                    continue
                symbol = self.expression(nets[0])
                plain = symbol.lstrip("~")
                self.candidate_values[plain] = value if not symbol.startswith("~") else value ^ self.mask
                shared.append((symbol, value))
                shared.append(("~" + symbol if not symbol.startswith("~") else plain, value ^ self.mask))

        # NEW REGISTERS
        self.registers = []
        for name in sorted(self.new_registers):
            cell, pins = new.instances[name]
            clock = clock_root(new, pins["CLK"][0])
            if clock is None:
                raise Refused(f"{name}: no clock port found behind {pins['CLK'][0]}")
            entry = {"name": name, "from_master": cell, "master": twins.get(cell, cell), "clock": clock, "pins": {}}
            enable = clock_gate_enable(new, pins["CLK"][0])
            for pin, nets in pins.items():
                if new.direction(cell, pin) == "output":
                    entry["q"] = nets[0]
                    continue
                if pin == "CLK":
                    continue
                entry["pins"][pin] = nets[0]
            if enable is not None:
                # A spare flop keeps its ungated clock, so the register must hold its value itself
                # whenever the gate is closed: its input is then taken as is only where that holds.
                data = self.new_values[entry["pins"]["D"]]
                gate = self.new_values[enable]
                hold = self.new_values[entry["q"]]
                if (gate & data | ~gate & hold) & self.mask != data:
                    raise Refused(f"{name} is clocked through a gate whose closed state its input does not hold")
                entry["gated_by"] = enable
            self.registers.append(entry)

        # TARGETS
        self.outputs = {}    # patch output -> expression
        rewire = []
        for name, pin, old, net in points:
            target = self.new_values[net]
            found = self.symbol_of_value(target) if net not in self.tainted else None
            how = "equal net"
            if found is None and old is not None:
                # The point's own cone first, then those of the other points: a term that the change
                # moves from one bit to another is found in the cone of the bit that had it.
                candidates = list(self.point_candidates[(name, pin)])
                listed = {symbol for symbol, _ in candidates}
                for key, others in self.point_candidates.items():
                    candidates += [(symbol, value) for symbol, value in others if symbol not in listed]
                    listed.update(symbol for symbol, _ in others)
                candidates += shared
                self.current_old = self.layout_symbol([old])
                self.candidate_values[self.current_old] = self.layout_values[old]
                found = self.delta(target, self.layout_values[old], candidates)
                how = "old net and candidates"
                if found is None:
                    found = self.cofactor(net, target, self.layout_values[old], candidates)
                    how = "old net and new registers"
            if found is None:
                found = self.expression(net)
                how = "copied cone"
            rewire.append({"instance": name, "pin": pin, "old": old, "to": self.bind(found, "point"), "how": how})
        for entry in self.registers:
            for pin, net in list(entry["pins"].items()):
                value = self.new_values[net]
                driver = self.new.driver.get(net)
                function = None
                if driver:
                    function = self.library[self.new.instances[driver[0]][0]]["pins"][driver[1]][1]
                if function in ("0", "1"):
                    entry["pins"][pin] = {"constant": int(function)}
                    continue
                entry["pins"][pin] = self.bind(self.expression(net), pin.lower())
        return rewire

    def bind(self, found, label):
        """A reference for a pin: the symbol itself where the expression is one, else a new output."""
        if found in self.symbols:
            item = self.symbols[found]
            return {"layout": item["layout"]} if "layout" in item else {"register_q": item["register"]}
        if found in ("1'b0", "1'b1"):
            return {"constant": int(found[-1])}
        output = self.new_net(label)
        self.outputs[output] = found
        return {"net": output}


# MODULE OF THE CHANGE
def write_module(patch, path):
    ports = {}

    def port(symbol):
        if symbol not in ports:
            ports[symbol] = f"in_{len(ports)}"
        return ports[symbol]

    def rename(text):
        text = re.sub(r"((?:layout|reg):[^\s&|()~]+)", lambda m: port(m.group(1)), text)
        return re.sub(r"wire:(\S+?)(?=[\s&|()~]|$)", r"\1", text)

    body = []
    for net, expression in patch.assigns:
        body.append(f"  assign {net} = {rename(expression)};")
    outputs = []
    for net, expression in patch.outputs.items():
        body.append(f"  assign {net} = {rename(expression)};")
        outputs.append(net)
    wires = [net for net, _ in patch.assigns]
    with open(path, "w") as out:
        out.write("// Logic of the change, written by eco_140/spare_patch.py.\n")
        out.write("module eco_change (\n")
        lines = [f"  input  logic {name}" for name in ports.values()] + [f"  output logic {name}" for name in outputs]
        out.write(",\n".join(lines) + "\n);\n")
        for wire in wires:
            out.write(f"  logic {wire};\n")
        out.write("\n".join(body) + "\nendmodule\n")
    return {name: symbol for symbol, name in ports.items()}, outputs


def synthesize(module, liberty, allowed, out, log, command):
    """Maps the module onto the allowed cells with the synthesis command, which reads its inputs from the
    environment: PATCH_LIB, PATCH_DONT_USE (a file of barred cells, one a line), PATCH_MODULE, PATCH_NETLIST."""
    with open(liberty) as lib:
        cells = re.findall(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", lib.read())
    barred = out + ".dont_use"
    with open(barred, "w") as handle:
        handle.write("\n".join(cell for cell in cells if cell not in allowed) + "\n")
    environment = dict(os.environ, PATCH_LIB=liberty, PATCH_DONT_USE=barred, PATCH_MODULE=module, PATCH_NETLIST=out)
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as handle:
        status = subprocess.call(command, shell=True, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if status or not os.path.exists(out):
        raise Refused(f"synthesis of the change failed (exit {status}), see {log}")
    instances, _ = base.read_netlist(out)
    return instances


def main(argv=None):
    parser = argparse.ArgumentParser(description="Metal-only patch of a routed netlist on its spare cells.")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--liberty", action="append", required=True, help="standard cells first")
    parser.add_argument("--scan-twin", action="append", default=[], help="PLAIN:SCAN flop pair")
    parser.add_argument("--width", type=int, default=65536)
    parser.add_argument("--min-count", type=int, default=256, help="fewest ones or zeros of a net matched by value")
    parser.add_argument("--max-candidates", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout, for the places of the spares")
    parser.add_argument("--reach", type=float, nargs="+", default=[150.0, 250.0, 400.0, 1e9],
                        help="Manhattan distances in um from the rewired registers, tried in order")
    parser.add_argument("--synthesize", required=True, help="command that maps the change's module onto the allowed cells")
    parser.add_argument("--out", required=True, help="folder of the patch")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)

    try:
        patch = Patch(args)
        rewire = patch.run()
        gates, flops = free_spares(patch.layout)

        # SPARE FLOPS
        for clock in flops:
            wanted = [entry["name"] for entry in patch.registers if entry["clock"] == clock]
            if len(wanted) > len(flops[clock]):
                raise Refused(f"the change needs {len(wanted)} new {clock} registers and the layout has "
                              f"{len(flops[clock])} free spare flops on that clock: {', '.join(wanted)}")
        for entry in patch.registers:
            if entry["clock"] not in flops:
                raise Refused(f"{entry['name']} is clocked by {entry['clock']}, which has no spare flops")
            if entry["master"] != "sg13g2_sdfrbpq_1":
                raise Refused(f"{entry['name']} needs a {entry['master']}, and the spare flops are sg13g2_sdfrbpq_1")

        # MAPPING ONTO FREE TYPES
        # Only spares within a reach of the rewired registers are offered to the mapping, so that the
        # change stays short; the reach grows until a mapping fits, and a type that runs out at one reach
        # is left out of the next mapping there.
        module = os.path.join(args.out, "eco_change.v")
        ports, outputs = write_module(patch, module)
        places = read_places(args.def_file)
        points = [places[entry["instance"]] for entry in rewire if entry["instance"] in places]
        center = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        mapped = os.path.join(args.out, "eco_change_mapped.v")
        instances = None
        attempt = 0
        for reach in args.reach:
            near = {cell: [name for name in names if abs(places[name][0] - center[0]) + abs(places[name][1] - center[1]) <= reach]
                    for cell, names in gates.items()}
            # Synthesis needs an inverter, a buffer and a two-input gate to map at all, so those types are
            # offered from the whole block; a mapping that uses one of them beyond the reach doesn't fit.
            allowed = {cell for cell, names in near.items() if names} | (set(MAPPING_BASE) & set(gates))
            while allowed:
                try:
                    instances = synthesize(module, args.liberty[0], allowed, mapped,
                                           os.path.join(args.out, f"synthesis_{attempt}.log"), args.synthesize)
                except Refused as failure:
                    # Synthesis needs an inverter, a buffer and a two-input gate among the types offered.
                    print(f"spare_patch: no mapping within {reach:.0f} um: {failure}")
                    instances = None
                    attempt += 1
                    break
                attempt += 1
                used = {}
                for cell, _ in instances.values():
                    used[cell] = used.get(cell, 0) + 1
                short = [cell for cell, count in used.items() if cell not in ("sg13g2_tielo", "sg13g2_tiehi")
                         and count > len(near.get(cell, []))]
                if not short:
                    break
                allowed -= set(short)
                instances = None
            if instances is not None:
                print(f"spare_patch: mapped onto spares within {reach:.0f} um of ({center[0]:.0f}, {center[1]:.0f}) um")
                break
        if instances is None:
            raise Refused("no mapping of the change fits the free spares at any reach")
    except Refused as refusal:
        print(f"spare_patch: REFUSED: {refusal}")
        with open(os.path.join(args.out, "refused.txt"), "w") as out:
            out.write(f"{refusal}\n")
        return 3

    # PATCH FILE
    # Ports of the mapped module become layout nets or new registers' outputs; its outputs drive the points
    # and the new registers' inputs, and its inner nets are new nets of the layout.
    def reference(net):
        if net in ports:
            symbol = ports[net]
            item = patch.symbols[symbol.lstrip("~")]
            if "layout" in item:
                return {"layout": item["layout"]}
            return {"register_q": item["register"]}
        if net in constants:
            return constants[net]
        if net in ("1'b0", "1'b1"):
            return {"constant": int(net[-1])}
        if net in outputs:
            return {"net": net}
        # Inner nets of the mapped module get a prefix, so that they can't meet a layout net's name.
        return {"net": "eco140_inner_" + net.strip("_\\ ")}

    constants = {}
    for name, (cell, pins) in instances.items():
        if cell in ("sg13g2_tielo", "sg13g2_tiehi"):
            for nets in pins.values():
                constants[nets[0]] = {"constant": int(cell == "sg13g2_tiehi")}
    gates_used = []
    for name, (cell, pins) in sorted(instances.items()):
        if cell in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        entry = {"name": name, "master": cell, "pins": {}}
        for pin, nets in pins.items():
            entry["pins"][pin] = constants.get(nets[0]) or reference(nets[0])
        gates_used.append(entry)
    result = {"gates": gates_used, "registers": patch.registers, "rewire": rewire, "outputs": outputs}
    json.dump(result, open(os.path.join(args.out, "patch.json"), "w"), indent=1, sort_keys=True)
    with open(os.path.join(args.out, "patch.tcl"), "w") as out:
        out.write(f"set patch {base.tcl_value(result)}\n")
    used = {}
    for entry in result["gates"]:
        used[entry["master"]] = used.get(entry["master"], 0) + 1
    for entry in rewire:
        print(f"spare_patch: {entry['instance']}/{entry['pin']} from {entry['how']}")
    print(f"spare_patch: {len(patch.registers)} new registers on spare flops, {len(rewire)} pins rewired, "
          f"{len(result['gates'])} spare gates ({', '.join(f'{n} {k}' for k, n in sorted(used.items()))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
