#!/usr/bin/env python3
"""Fails when a GDS defines a structure more than once."""
import argparse
import collections
import hashlib
import math
import struct
import sys

BGNSTR = 0x0502
STRNAME = 0x0606
ENDSTR = 0x0700
ENDEL = 0x1100
ENDLIB = 0x0400
ELEMENTS = {0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x2D00}


def read_structures(path):
    """Returns the structure names in file order and, for each structure, the digests of its elements."""
    with open(path, "rb") as file:
        data = file.read()
    names = []
    elements = collections.defaultdict(list)
    position = 0
    name = None
    element_start = None
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"broken record at byte {position}")
        if record == STRNAME:
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            names.append(name)
        elif record in ELEMENTS:
            element_start = position
        elif record == ENDEL and element_start is not None:
            digest = hashlib.blake2b(data[element_start:position + length], digest_size=12).digest()
            elements[name].append(digest)
            element_start = None
        elif record == ENDSTR:
            name = None
        elif record == ENDLIB:
            ended = True
            break
        position += length
    if not ended:
        raise ValueError("no end of library record")
    return names, elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    arguments = parser.parse_args()
    try:
        names, elements = read_structures(arguments.gds)
    except (OSError, ValueError) as error:
        print(f"gds structures: cannot read {arguments.gds}: {error}")
        return 1

    faults = []
    for name, count in sorted(collections.Counter(names).items()):
        if count > 1:
            faults.append(f"{name} is defined {count} times")

    # A structure read twice into one cell holds each of its elements twice, under a single name. Library
    # cells repeat a few of their shapes, so only a structure whose every element repeats the same number of
    # times is taken as defined again.
    for name, digests in sorted(elements.items()):
        copies = math.gcd(*collections.Counter(digests).values()) if digests else 1
        if copies > 1:
            faults.append(f"{name} is defined {copies} times over (each of its {len(digests)} elements "
                          f"appears {copies} times or a multiple)")

    size = sum(len(digests) for digests in elements.values())
    print(f"gds structures: {arguments.gds}: {len(names)} structures, {size} elements")
    if faults:
        for fault in faults[:20]:
            print(f"error: {fault}")
        if len(faults) > 20:
            print(f"error: and {len(faults) - 20} more")
        return 1
    print("gds structures: every structure is defined once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
