#!/usr/bin/env python3
"""Netlist patch of a functional ECO.

The patched RTL's netlist and the routed layout's netlist share their register and macro names. Every net of
both is simulated on the same random values of these shared sources, and a net of the new netlist whose
values equal those of a layout net is taken to be that net. The cone of each changed or new register is
copied from the new netlist back to such nets, so the patch holds only logic that the layout lacks. The
equivalence check of the patched layout against the new netlist proves the result.
"""

import argparse
import hashlib
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)\s*\{", body):
                block = body[pin.end():body.find("}", pin.end()) + 1]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", block)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                pins.setdefault(bus.group(1), (direction.group(1) if direction else "input", None))
            cells[name] = {"pins": pins, "sequential": bool(SEQUENTIAL.search(body))}
    return cells


# VERILOG NETLIST
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-F]+)|([(){},.;])")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield next(group for group in match.groups() if group is not None)


def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets, most significant first]})} and the port directions."""
    stream = list(tokens(open(path).read()))
    instances = {}
    ports = {}
    index = 0
    while index < len(stream):
        word = stream[index]
        if word in ("input", "output", "inout"):
            index += 1
            while stream[index] != ";":
                if stream[index] != ",":
                    ports[stream[index]] = word
                index += 1
        elif word in ("module", "wire", "assign"):
            if word == "assign":
                raise SystemExit(f"netlist_patch: {path} has an assign, which this script does not read")
            while stream[index] != ";":
                index += 1
        elif word in ("endmodule",):
            pass
        elif index + 2 < len(stream) and stream[index + 2] == "(":
            cell, name = word, stream[index + 1]
            index += 3
            pins = {}
            while stream[index] != ")":
                if stream[index] == ".":
                    pin = stream[index + 1]
                    index += 3
                    nets = []
                    while stream[index] != ")":
                        if stream[index] not in ("{", "}", ","):
                            nets.append(stream[index])
                        index += 1
                    pins[pin] = nets
                index += 1
            instances[name] = (cell, pins)
            index += 1
        index += 1
    return instances, ports


def expand_ports(ports, instances):
    """Bit names of every port, from the nets that the instances use."""
    used = set()
    for _, pins in instances.values():
        for nets in pins.values():
            used.update(nets)
    bits = {}
    for port, direction in ports.items():
        names = [net for net in used if net == port or re.fullmatch(re.escape(port) + r"\[\d+\]", net)]
        for net in names or [port]:
            bits[net] = direction
    return bits


class Netlist:
    def __init__(self, path, library):
        self.instances, ports = read_netlist(path)
        self.ports = expand_ports(ports, self.instances)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            if info is None:
                raise SystemExit(f"netlist_patch: no Liberty cell {cell} for {name}")
            for pin, nets in pins.items():
                direction = self.direction(cell, pin)
                for bit, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def direction(self, cell, pin):
        pins = self.library[cell]["pins"]
        base = pin.split("[")[0]
        return (pins.get(pin) or pins.get(base) or ("input", None))[0]

    def is_source(self, instance):
        cell = self.instances[instance][0]
        info = self.library[cell]
        return info["sequential"] or not any(function for _, function in info["pins"].values())


# SIMULATION
def evaluate(netlist, source_values, width, constants):
    mask = (1 << width) - 1
    values = {}
    for net, direction in netlist.ports.items():
        if direction == "input":
            values[net] = source_values(("port", net))
    for net, value in constants.items():
        values[net] = value

    compiled = {}

    def function_of(cell, pin):
        key = (cell, pin)
        if key not in compiled:
            text = netlist.library[cell]["pins"][pin][1]
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
            compiled[key] = compile(expression, cell, "eval")
        return compiled[key]

    def value_of(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in netlist.driver:
                values[top] = 0
                stack.pop()
                continue
            instance, pin = netlist.driver[top]
            cell, pins = netlist.instances[instance]
            if netlist.is_source(instance):
                function = netlist.library[cell]["pins"].get(pin, (None, None))[1]
                if function in ("0", "1"):
                    values[top] = mask if function == "1" else 0
                else:
                    values[top] = source_values(("pin", instance, pin))
                stack.pop()
                continue
            function = netlist.library[cell]["pins"][pin][1]
            if function in ("0", "1"):
                values[top] = mask if function == "1" else 0
                stack.pop()
                continue
            inputs = {p: n[0] for p, n in pins.items() if netlist.direction(cell, p) != "output"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            v = {p: values[n] for p, n in inputs.items()}
            values[top] = eval(function_of(cell, pin)) & mask
            stack.pop()
        return values[net]

    for net in list(netlist.driver) + list(netlist.loads):
        value_of(net)
    return values


def tcl_value(value):
    """A Tcl dict or list of the patch, with every word in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit(f"netlist_patch: {text} can't be written as a Tcl word")
    return "{" + text + "}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Patch of a routed netlist towards a new netlist.")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--points", required=True, help="changed registers, one instance name a line")
    parser.add_argument("--scan-twin", action="append", default=[], help="PLAIN:SCAN flop pair")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--min-count", type=int, default=64, help="fewest ones or zeros of a net matched by value")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="patch as JSON")
    args = parser.parse_args(argv)

    library = read_liberty(args.liberty)
    new = Netlist(args.new, library)
    layout = Netlist(args.layout, library)
    twins = dict(pair.split(":") for pair in args.scan_twin)
    changed = [line.split()[0] for line in open(args.points) if line.strip() and not line.startswith("#")]

    # Random values of the shared sources, drawn from each source's name so that both netlists see the same ones
    def source_values(key):
        digest = hashlib.sha256(repr((args.seed, key)).encode()).digest()
        return random.Random(digest).getrandbits(args.width)

    new_values = evaluate(new, source_values, args.width, {})
    layout_values = evaluate(layout, source_values, args.width, {})

    mask = (1 << args.width) - 1
    by_value = {}
    for net, value in layout_values.items():
        if net in layout.driver or layout.ports.get(net) == "input":
            by_value.setdefault(value, []).append(net)

    # COPY OF THE CONES
    patch = {"cells": [], "rewire": [], "registers": [], "removed_points": []}
    mapped = {}
    copied = set()
    count = 0

    def reference(net):
        """A reference to a net for one load: a layout net (with equal candidates), a constant, or a copied net."""
        if net in mapped:
            return mapped[net]
        value = new_values[net]
        ones = bin(value).count("1")
        driver = new.driver.get(net)
        function = new.library[new.instances[driver[0]][0]]["pins"][driver[1]][1] if driver else None
        if function in ("0", "1"):
            ref = {"constant": int(function)}
        elif min(ones, args.width - ones) < args.min_count:
            # A net that the random values seldom move is told apart from others by its cone alone.
            ref = {"net": copy_driver(net)}
        elif net in tainted:
            # A net behind a new register is new, however seldom that register moves it.
            ref = {"net": copy_driver(net)}
        elif value in by_value:
            ref = {"layout": sorted(by_value[value])}
        elif value ^ mask in by_value:
            ref = {"net": invert(net, sorted(by_value[value ^ mask]))}
        else:
            ref = {"net": copy_driver(net)}
        mapped[net] = ref
        return ref

    def invert(net, candidates):
        nonlocal count
        count += 1
        output = f"eco_net_inverse_{count}"
        patch["cells"].append({"name": f"eco_{count}", "master": "sg13g2_inv_1", "from": f"inverse of {net}",
                               "pins": {"A": {"layout": candidates}, "Y": {"net": output}}})
        return output

    def copy_driver(net):
        nonlocal count
        instance, pin = new.driver[net]
        if instance in new_registers:
            return net
        if instance in copied:
            return f"eco_net_{instance}_{pin}"
        cell, pins = new.instances[instance]
        if new.is_source(instance):
            raise SystemExit(f"netlist_patch: {net} comes from {instance} ({cell}), which the layout lacks")
        copied.add(instance)
        count += 1
        entry = {"name": f"eco_{count}", "master": cell, "from": instance, "pins": {}}
        patch["cells"].append(entry)
        output = f"eco_net_{instance}_{pin}"
        for p, nets in pins.items():
            if new.direction(cell, p) == "output":
                entry["pins"][p] = {"net": f"eco_net_{instance}_{p}"}
            else:
                entry["pins"][p] = reference(nets[0])
        return output

    new_registers = {name for name in changed if name not in layout.instances}
    new_registers_q = set()
    for name in new_registers:
        cell, pins = new.instances[name]
        for p, nets in pins.items():
            if new.direction(cell, p) == "output":
                new_registers_q.update(nets)

    # Nets that new registers reach through logic
    tainted = set()
    frontier = list(new_registers_q)
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for instance, _ in new.loads.get(net, []):
            if new.is_source(instance):
                continue
            cell, pins = new.instances[instance]
            for p, nets in pins.items():
                if new.direction(cell, p) == "output":
                    frontier.extend(nets)

    for name in sorted(new_registers):
        cell, pins = new.instances[name]
        entry = {"name": name, "master": twins.get(cell, cell), "from_master": cell, "pins": {}}
        for p, nets in pins.items():
            if new.direction(cell, p) == "output":
                entry["pins"][p] = {"net": nets[0]}
            elif p == "CLK":
                entry["pins"][p] = {"clock": nets[0]}
            else:
                entry["pins"][p] = reference(nets[0])
        patch["registers"].append(entry)

    for name in changed:
        if name in new_registers:
            continue
        if name not in new.instances:
            patch["removed_points"].append(name)
            continue
        cell, pins = new.instances[name]
        layout_cell, layout_pins = layout.instances[name]
        for p, nets in pins.items():
            if new.direction(cell, p) == "output" or p == "CLK":
                continue
            old = layout_pins.get(p, [None])[0]
            if old is not None and layout_values.get(old) == new_values[nets[0]]:
                continue
            patch["rewire"].append({"instance": name, "pin": p, "old": old, "to": reference(nets[0])})

    if patch["removed_points"]:
        raise SystemExit(f"netlist_patch: registers removed by the change are not handled: {patch['removed_points']}")

    json.dump(patch, open(args.out, "w"), indent=1, sort_keys=True)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as out:
        out.write(f"set patch {tcl_value(patch)}\n")
    kinds = {}
    for entry in patch["cells"]:
        kinds[entry["master"]] = kinds.get(entry["master"], 0) + 1
    print(f"netlist_patch: {len(patch['registers'])} new registers, {len(patch['rewire'])} pins rewired, "
          f"{len(patch['cells'])} gates copied ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
