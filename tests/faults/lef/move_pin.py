#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from decimal import Decimal

# Signal layer tracks of flow/tracks.tcl
X_PITCH = Decimal("0.48")
Y_PITCH = Decimal("0.42")


def pin_block(text, name):
    pattern = r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name))
    match = re.search(pattern, text, re.S | re.M)
    if not match:
        sys.exit("move_pin: no pin %s" % name)
    return match


def move_pin(text, name, width, height):
    match = pin_block(text, name)
    rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(0))
    if not rects:
        sys.exit("move_pin: pin %s has no RECT" % name)
    x0, y0, x1, y1 = (Decimal(value) for value in rects[0])

    # ONE TRACK ALONG THE EDGE
    if x0 <= 0 or x1 >= width:
        step_x, step_y = Decimal(0), Y_PITCH
    elif y0 <= 0 or y1 >= height:
        step_x, step_y = X_PITCH, Decimal(0)
    else:
        sys.exit("move_pin: pin %s is on no edge" % name)

    def shift(rect):
        x0, y0, x1, y1 = (Decimal(value) for value in rect.groups())
        return "RECT  %s %s %s %s ;" % (x0 + step_x, y0 + step_y, x1 + step_x, y1 + step_y)

    block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, match.group(0))
    print("move_pin: %s moved by %s %s" % (name, step_x, step_y))
    return text[:match.start()] + block + text[match.end():]


def swap_names(text, first, second):
    blocks = sorted([pin_block(text, first), pin_block(text, second)], key=lambda match: match.start())
    renamed = []
    for match in blocks:
        old = first if match.group(0).startswith("  PIN %s\n" % first) else second
        new = second if old == first else first
        renamed.append("  PIN %s\n%s  END %s\n" % (new, match.group(0)[len("  PIN %s\n" % old):-len("  END %s\n" % old)], new))
    print("move_pin: %s and %s swapped in name" % (first, second))
    return (text[:blocks[0].start()] + renamed[0] + text[blocks[0].end():blocks[1].start()] + renamed[1]
            + text[blocks[1].end():])


def main():
    parser = argparse.ArgumentParser(description="A copy of an abstract with one pin moved and two pins swapped")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", default="irq")
    parser.add_argument("--swap", nargs=2, default=["s_axis_pix_tdata[3]", "s_axis_pix_tdata[4]"])
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.lef).read_text()
    width, height = (Decimal(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    text = move_pin(text, arguments.move, width, height)
    text = swap_names(text, *arguments.swap)

    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
