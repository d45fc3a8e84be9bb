#!/usr/bin/env python3
"""Compare two VCD dumps of one testbench, signal by signal, at every time step.

Every variable that both dumps hold under the same hierarchical name must take the same values at the same
times. Variables of the reference that the candidate lacks are listed, and fail when they are registers
(declared reg). The check fails as well when a dump can't be read or holds no value change.
"""
import argparse
import hashlib
import sys
from pathlib import Path


def read(path):
    """Names with their identifier and kind, and a digest of each identifier's value changes."""
    names = {}
    digests = {}
    scope = []
    time = b"0"
    changes = 0
    with open(path, "rb") as dump:
        for line in dump:
            if line.startswith(b"$scope"):
                scope.append(line.split()[2].decode())
            elif line.startswith(b"$upscope"):
                scope.pop()
            elif line.startswith(b"$var"):
                fields = line.split()
                kind, code, name = fields[1].decode(), fields[3], fields[4].decode()
                names[".".join(scope + [name])] = (code, kind)
                digests.setdefault(code, hashlib.blake2b(digest_size=16))
            elif line.startswith(b"#"):
                time = line[1:].strip()
            elif line[:1] in b"01xzXZ" and len(line) > 1:
                code = line[1:].strip()
                digests[code].update(time + b":" + line[:1] + b";")
                changes += 1
            elif line[:1] in b"bBrR":
                value, code = line[1:].split()
                digests[code].update(time + b":" + value + b";")
                changes += 1
    if not names or not changes:
        sys.exit(f"vcd_compare: {path} holds no variables or no value change")
    return names, {code: digest.hexdigest() for code, digest in digests.items()}, changes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("--names", nargs=2, default=["reference", "candidate"])
    parser.add_argument("--list", type=Path, help="file for the names of every variable that differs")
    args = parser.parse_args()

    first, second = args.names
    ref_names, ref_digests, ref_changes = read(args.reference)
    new_names, new_digests, new_changes = read(args.candidate)
    common = sorted(set(ref_names) & set(new_names))
    differ = [name for name in common
              if ref_digests[ref_names[name][0]] != new_digests[new_names[name][0]]]
    lost = sorted(name for name in set(ref_names) - set(new_names) if ref_names[name][1] == "reg")
    added = len(set(new_names) - set(ref_names))
    registers = sum(1 for name in common if ref_names[name][1] == "reg")

    print(f"{first}: {len(ref_names)} variables, {ref_changes} value changes; "
          f"{second}: {len(new_names)} variables, {new_changes} value changes")
    print(f"{len(common)} variables in both ({registers} declared reg), {added} only in {second}")
    if args.list:
        args.list.write_text("".join(f"{name}\n" for name in differ))
    for name in differ[:40]:
        print(f"DIFFERS {name}")
    for name in lost[:40]:
        print(f"MISSING {name} (a register of {first})")
    if differ or lost:
        print(f"vcd_compare: FAIL, {len(differ)} variables differ, {len(lost)} registers of {first} missing")
        return 1
    print(f"vcd_compare: PASS, every variable of both dumps takes the same values at the same times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
