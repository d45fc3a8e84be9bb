import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf\w+$")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def plain(net):
    return net[1:] if net.startswith("\\") else net


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
        if not self.masters:
            raise ValueError(f"{path}: no cell instance found")

    def scan_flops(self):
        return [name for name, master in self.masters.items() if SCAN_FLOPS.match(master)]

    # Flops from scan_in to scan_out, head first, found backwards from the output gate.
    def trace(self, chain):
        net = f"scan_out[{chain}]"
        flops = []
        inverted = False
        seen = set()
        gate_found = False
        while net != f"scan_in[{chain}]":
            if net not in self.drivers:
                raise ValueError(f"chain {chain}: net {net} has no driver")
            name, pin = self.drivers[net]
            master = self.masters[name]
            if name in seen:
                raise ValueError(f"chain {chain}: loop through {name}")
            seen.add(name)
            if SCAN_FLOPS.match(master) and pin == "Q":
                flops.append(name)
                net = self.pins[name].get("SCD", "")
            elif PASS_CELLS.match(master) or INVERTERS.match(master):
                inverted ^= bool(INVERTERS.match(master))
                net = self.pins[name].get("A", "")
            elif master.startswith("sg13g2_and2") and not flops and not gate_found:
                gate_found = True
                net = self.pins[name].get("A", "")
            else:
                raise ValueError(f"chain {chain}: {name} ({master}) drives {net}")
        flops.reverse()
        return flops, inverted


# NETLIST EDITS
# The net is given as netlist text, and an empty one leaves the pin open.
def connect(text, instance, pin, net):
    for match in INSTANCE.finditer(text):
        if plain(match.group(2)) != instance:
            continue
        body = match.group(3)
        pins = list(PIN.finditer(body))
        found = [item for item in pins if item.group(1) == pin]
        if len(found) != 1:
            raise ValueError(f"{instance} has no single pin {pin}")
        start = match.start(3) + found[0].start()
        end = match.start(3) + found[0].end()
        # An escaped name ends at white space, so one must follow it.
        if net.startswith("\\"):
            net += " "
        return text[:start] + f".{pin}({net})" + text[end:]
    raise ValueError(f"no instance {instance}")


def pin_text(text, instance, pin):
    for match in INSTANCE.finditer(text):
        if plain(match.group(2)) == instance:
            for name, net in PIN.findall(match.group(3)):
                if name == pin:
                    return net
    raise ValueError(f"no pin {pin} on {instance}")
