"""Rewrites an equivalence reference so that registers with an asynchronous reset to 1 store their complement.

The cell library has clear flops only, so synthesis builds every register bit that resets to 1 as a clear flop
that stores the complement, with inverters on both sides. A check that pairs registers by name and compares
them bit for bit sees such a pair as different. This script gives the reference the same form: each such
register bit resets to 0 and stores the complement under its own name, and the logic that read the register
reads the complement inverted back. The function of the reference is unchanged.

The reference is the flat Verilog of word-level cells that synthesis writes for the equivalence checker. A
register whose output is a port, a concatenation or a wire with another driver is refused (exit 1).
"""

import argparse
import re
import sys

CELL = re.compile(r"(\\\$adffe?\s+#\()(.*?)(\)\s+(\S+)\s+\()(.*?)(\);)", re.S)
VALUE = re.compile(r"\.ARST_VALUE\((\d+)'h([0-9a-fA-F]+)\)")
PIN = re.compile(r"\.(D|Q)\((.*?)\)(?=\s*,?\s*\n)", re.S)
TARGET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$")


def token(name):
    """Pattern of a wire name as the writer spells it: escaped names end with white space."""
    if name.startswith("\\"):
        return re.compile(re.escape(name) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\.])" + re.escape(name) + r"(?![\w$])")


def declared_width(text, name):
    match = re.search(r"^\s*(wire|input|output|inout|reg)\s+(?:\[(\d+):(\d+)\]\s+)?" + re.escape(name) + r"\s*;",
                      text, re.M)
    if not match:
        sys.exit(f"stored_polarity: no declaration of {name}")
    if match.group(1) != "wire":
        sys.exit(f"stored_polarity: {name} is a port ({match.group(1)}), refused")
    if match.group(2) is None:
        return 1
    high, low = int(match.group(2)), int(match.group(3))
    if low != 0:
        sys.exit(f"stored_polarity: {name} does not start at bit 0, refused")
    return high + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.reference).read()

    # REGISTERS THAT RESET TO 1
    masks = {}      # wire name -> mask over the whole wire
    rewrites = []   # (span, new cell text)
    serial = 0
    for cell in CELL.finditer(text):
        params, connections = cell.group(2), cell.group(5)
        value = VALUE.search(params)
        if not value or int(value.group(2), 16) == 0:
            continue
        width = int(value.group(1))
        reset = int(value.group(2), 16)
        pins = dict(PIN.findall(connections))
        target = TARGET.match(pins["Q"].strip())
        if not target:
            sys.exit(f"stored_polarity: output {pins['Q'].strip()} of {cell.group(4)} is not one wire or slice, refused")
        name = target.group(1)
        low = int(target.group(3) if target.group(3) is not None else target.group(2) or 0)
        masks[name] = masks.get(name, 0) | (reset << low)

        serial += 1
        next_wire = f"\\{cell.group(4).lstrip(chr(92))}$stored_next "
        new_params = VALUE.sub(f".ARST_VALUE({width}'h0)", params)
        new_connections = connections.replace(f".D({pins['D']})", f".D({next_wire})")
        xor = (f"  wire [{width - 1}:0] {next_wire};\n"
               f"  \\$xor  #(\n    .A_SIGNED(32'd0),\n    .A_WIDTH(32'd{width}),\n    .B_SIGNED(32'd0),\n"
               f"    .B_WIDTH(32'd{width}),\n    .Y_WIDTH(32'd{width})\n  ) \\stored_polarity_next_{serial} (\n"
               f"    .A({pins['D'].strip()} ),\n    .B({width}'h{reset:x}),\n    .Y({next_wire})\n  );\n")
        rewrites.append((cell.span(), xor + "  " + cell.group(1) + new_params + cell.group(3) + new_connections
                         + cell.group(6)))

    bits = sum(bin(mask).count("1") for mask in masks.values())

    # NEW CELLS
    for (start, end), new in reversed(rewrites):
        text = text[:start] + new.lstrip() + text[end:]

    # READERS GET THE VALUE BACK
    # Every use of the wire but the register outputs moves to NAME$value, the stored bits inverted back.
    for index, (name, mask) in enumerate(sorted(masks.items())):
        width = declared_width(text, name)
        value_wire = f"{name}$value"
        body_start = text.index(");", text.index("module ")) + 2
        head, body = text[:body_start], text[body_start:]
        lines = []
        for line in body.split("\n"):
            if re.match(r"^\s*(wire|input|output|inout|reg)\b", line):
                lines.append(line)
                continue
            lines.append(token(name).sub(lambda match: value_wire, line))
        body = "\n".join(lines)
        stored_outputs = len(re.findall(r"\.Q\(" + re.escape(value_wire) + r"(?=[\s\[)])", body))
        drivers = len(re.findall(r"(\.Y\(|\.Q\(|assign\s+)" + re.escape(value_wire) + r"(?=[\s\[)=])", body))
        if drivers != stored_outputs:
            sys.exit(f"stored_polarity: {name} has drivers besides its registers, refused")
        body = re.sub(r"\.Q\(" + re.escape(value_wire) + r"(?=[\s\[)])", lambda match: ".Q(" + name, body)
        declaration = f"  wire [{width - 1}:0] {value_wire} ;\n"
        xor = (f"  \\$xor  #(\n    .A_SIGNED(32'd0),\n    .A_WIDTH(32'd{width}),\n    .B_SIGNED(32'd0),\n"
               f"    .B_WIDTH(32'd{width}),\n    .Y_WIDTH(32'd{width})\n  ) \\stored_polarity_value_{index} (\n"
               f"    .A({name} ),\n    .B({width}'h{mask:x}),\n    .Y({value_wire} )\n  );\n")
        text = head + "\n" + declaration + body.replace("endmodule", xor + "endmodule", 1)

    open(args.out, "w").write(text)
    for name, mask in sorted(masks.items()):
        print(f"stored_polarity: {name.lstrip(chr(92))} stores the complement in bits {mask:#x}")
    print(f"stored_polarity: {bits} register bits in {len(masks)} wires")


if __name__ == "__main__":
    main()
