#!/usr/bin/env python3
"""Copies of Liberty files in which every clock gate's enabled fall arc is unconditional, for shift timing."""
import gzip
import sys
from pathlib import Path


def open_clock_gates(lib, folder):
    """The library, or where it holds clock gates a copy in which each gate's enabled fall arc is unconditional.

    The kit's clock gates give the enabled fall from CLK to GCLK a condition and the rise none. A plain timing
    session drops the unconditional arc once a condition holds, which scan_en held high makes true, and then no
    rising clock passes a gate in shift mode."""
    opener = gzip.open if lib.endswith(".gz") else open
    with opener(lib, "rt") as file:
        lines = file.read().splitlines()
    if not any("clock_gating_integrated_cell" in line for line in lines):
        return lib
    kept, depth, gate, output, arc = [], 0, None, None, None
    for line in lines:
        text = line.strip()
        if text.startswith("cell (") and depth == 1:
            gate = None
        if gate is None and "clock_gating_integrated_cell" in text:
            gate = depth - 1
        if gate is not None and text.startswith("pin (GCLK)"):
            output = depth
        if output is not None and text.startswith("timing ()"):
            arc = depth
        drop = arc is not None and (text.startswith('when : "(ENA) + (!ENA * SE)"')
                                    or text.startswith('sdf_cond : "(ENA) | (~ENA & SE)"'))
        depth += line.count("{") - line.count("}")
        if arc is not None and depth <= arc:
            arc = None
        if output is not None and depth <= output:
            output = None
        if not drop:
            kept.append(line)
    copy = folder / Path(lib).name.removesuffix(".gz")
    if len(kept) == len(lines):
        raise ValueError(f"{lib} has clock gates without the conditional fall arc that the check expects")
    copy.write_text("\n".join(kept) + "\n")
    return str(copy)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: clock_gates.py FOLDER LIB...")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    try:
        print(" ".join(open_clock_gates(lib, folder) for lib in sys.argv[2:]))
    except (OSError, ValueError) as error:
        sys.exit(f"clock gates: {error}")


if __name__ == "__main__":
    main()
