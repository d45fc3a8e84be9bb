#!/usr/bin/env python3
"""Compare two VCD dumps of one testbench, signal by signal, at every time step.

Every variable that both dumps hold under the same hierarchical name must take the same values at the same
times. Where the reference holds the elements of an unpacked array (name[i] or name[i][j]) and the candidate
holds the same array packed into one vector, each element is compared with its slice of the vector, the
lowest index in the lowest bits. Variables of the reference that the candidate lacks are listed, and fail
when they are registers (declared reg). The check fails as well when a dump can't be read or holds no value
change.
"""
import argparse
import hashlib
import re
import sys
from pathlib import Path

ELEMENT = re.compile(r"^(.*?)((?:\[\d+\])+)$")


def header(path):
    """Each variable's name with its identifier, kind and width."""
    names = {}
    scope = []
    with open(path, "rb") as dump:
        for line in dump:
            if line.startswith(b"$scope"):
                scope.append(line.split()[2].decode())
            elif line.startswith(b"$upscope"):
                scope.pop()
            elif line.startswith(b"$var"):
                fields = line.split()
                names[".".join(scope + [fields[4].decode()])] = (fields[3], fields[1].decode(), int(fields[2]))
            elif line.startswith(b"$enddefinitions"):
                break
    if not names:
        sys.exit(f"vcd_compare: {path} holds no variables")
    return names


def full_width(value, width):
    """A vector value padded to its width as VCD pads it: with x or z where the value starts so, else 0."""
    if len(value) >= width:
        return value[-width:]
    pad = value[:1] if value[:1] in (b"x", b"z", b"X", b"Z") else b"0"
    return pad * (width - len(value)) + value


def stream(path, widths, slices):
    """Digests of each identifier's value changes, and of each sliced element's own changes.

    slices maps an identifier to a list of (element name, low bit, width)."""
    digests = {code: hashlib.blake2b(digest_size=16) for code in widths}
    element_digests = {}
    last = {}
    for code, parts in slices.items():
        for name, _, _ in parts:
            element_digests[name] = hashlib.blake2b(digest_size=16)
    time = b"0"
    changes = 0
    with open(path, "rb") as dump:
        for line in dump:
            if line.startswith(b"$enddefinitions"):
                break
        for line in dump:
            first = line[:1]
            if first == b"#":
                time = line[1:].strip()
                continue
            if first in b"01xzXZ" and len(line) > 1:
                code, value = line[1:].strip(), first
            elif first in b"bB":
                value, code = line[1:].split()
                value = full_width(value, widths[code])
            elif first in b"rR":
                value, code = line[1:].split()
            else:
                continue
            digests[code].update(time + b":" + value + b";")
            changes += 1
            for name, low, width in slices.get(code, ()):
                part = value[len(value) - low - width:len(value) - low]
                if last.get(name) != part:
                    last[name] = part
                    element_digests[name].update(time + b":" + part + b";")
    if not changes:
        sys.exit(f"vcd_compare: {path} holds no value change")
    result = {code: digest.hexdigest() for code, digest in digests.items()}
    return result, {name: digest.hexdigest() for name, digest in element_digests.items()}, changes


def packed_slices(ref_names, new_names):
    """Elements of the reference's unpacked arrays that the candidate holds packed, with their slices."""
    arrays = {}
    for name, (_, _, width) in ref_names.items():
        match = ELEMENT.match(name)
        if name in new_names or not match or match[1] not in new_names:
            continue
        indices = tuple(int(index) for index in re.findall(r"\d+", match[2]))
        arrays.setdefault(match[1], []).append((name, indices, width))
    slices = {}
    mapped = {}
    for base, elements in arrays.items():
        widths = {width for _, _, width in elements}
        dims = [max(indices[axis] for _, indices, _ in elements) + 1 for axis in range(len(elements[0][1]))]
        count = 1
        for size in dims:
            count *= size
        code, _, total = new_names[base]
        if len(widths) != 1 or len(elements) != count or count * widths.pop() != total:
            continue
        width = total // count
        for name, indices, _ in elements:
            flat = 0
            for index, size in zip(indices, dims):
                flat = flat * size + index
            slices.setdefault(code, []).append((name, flat * width, width))
            mapped[name] = base
    return slices, mapped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("--names", nargs=2, default=["reference", "candidate"])
    parser.add_argument("--list", type=Path, help="file for the names of every variable that differs")
    args = parser.parse_args()

    first, second = args.names
    ref_names, new_names = header(args.reference), header(args.candidate)
    slices, mapped = packed_slices(ref_names, new_names)
    ref_digests, _, ref_changes = stream(args.reference, {code: width for code, _, width in ref_names.values()}, {})
    new_digests, element_digests, new_changes = stream(
        args.candidate, {code: width for code, _, width in new_names.values()}, slices)

    common = sorted(set(ref_names) & set(new_names))
    differ = [name for name in common
              if ref_digests[ref_names[name][0]] != new_digests[new_names[name][0]]]
    differ += sorted(name for name in mapped if ref_digests[ref_names[name][0]] != element_digests[name])
    lost = sorted(name for name in set(ref_names) - set(new_names) - set(mapped) if ref_names[name][1] == "reg")
    added = len(set(new_names) - set(ref_names))
    registers = sum(1 for name in common if ref_names[name][1] == "reg")

    print(f"{first}: {len(ref_names)} variables, {ref_changes} value changes; "
          f"{second}: {len(new_names)} variables, {new_changes} value changes")
    print(f"{len(common)} variables in both ({registers} declared reg), {len(mapped)} elements of {first}'s "
          f"unpacked arrays compared with slices of {len(set(mapped.values()))} packed ones, {added} only in {second}")
    if args.list:
        args.list.write_text("".join(f"{name}\n" for name in differ))
    for name in differ[:40]:
        print(f"DIFFERS {name}")
    for name in lost[:40]:
        print(f"MISSING {name} (a register of {first})")
    if differ or lost:
        print(f"vcd_compare: FAIL, {len(differ)} variables differ, {len(lost)} registers of {first} missing")
        return 1
    print(f"vcd_compare: PASS, every variable of {first} takes the same values at the same times in {second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
