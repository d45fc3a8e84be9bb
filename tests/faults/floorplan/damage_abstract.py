#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit("damage_abstract: could not %s" % what)
    print("damage_abstract: %s" % what)
    return text


def main():
    parser = argparse.ArgumentParser(description="A copy of a good abstract with the faults that the check must find")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = pathlib.Path(arguments.lef).read_text()
    width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()

    # KEEP-OUT AND CHIP LAYER
    text = replace_once(text, r"(    LAYER Metal3 ;\n)(      RECT [^\n]*\n)+",
                        r"\g<1>      RECT 0 0 %s %s ;\n" % (width, height), "close the keep-out on Metal3")
    text = replace_once(text, r"^  END\nEND sittella_rsd",
                        "    LAYER TopMetal2 ;\n      RECT %g %g %s %s ;\n  END\nEND sittella_rsd"
                        % (float(width) - 150, float(height) - 150, width, height), "obstruct TopMetal2 over the keep-out")
    text = replace_once(text, r"    LAYER OVERLAP ;\n      POLYGON [^;]*;\n", "", "drop the footprint")

    # PINS
    text = replace_once(text, r"(  PIN s_axis_pix_tlast\n(?:(?!  END ).)*?    PORT\n      LAYER )\S+", r"\g<1>TopMetal1",
                        "move s_axis_pix_tlast to TopMetal1")

    # ANTENNA FIGURES
    text = replace_once(text, r"(  PIN s_axis_pix_tvalid\n(?:(?!  END ).)*?)    ANTENNAGATEAREA [^\n]*\n", r"\1",
                        "drop the gate area of s_axis_pix_tvalid")
    text = replace_once(text, r"(  PIN irq\n(?:(?!  END ).)*?    ANTENNADIFFAREA )\S+", r"\g<1>0.100000",
                        "set the diffusion area of irq to 0.1")

    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
