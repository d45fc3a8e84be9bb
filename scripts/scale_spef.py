#!/usr/bin/env python3
import argparse
import sys


def scale_line(words, factor):
    value = float(words[-1]) * factor
    return " ".join(words[:-1] + ["%.6g" % value])


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file by one factor.")
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Net totals and the entries of each *CAP section scale; resistances stay.
    in_caps = False
    nets = 0
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*") and not words[0][1:].isdigit():
                in_caps = words[0] == "*CAP"
                if words[0] == "*D_NET" and len(words) == 3:
                    line = scale_line(words, args.factor) + "\n"
                    nets += 1
            elif in_caps and len(words) in (3, 4):
                line = scale_line(words, args.factor) + "\n"
            target.write(line)
    if nets == 0:
        sys.exit("scale_spef: no *D_NET in %s" % args.spef)
    print("scale_spef: %d nets of %s scaled by %g into %s" % (nets, args.spef, args.factor, args.output))


if __name__ == "__main__":
    main()
