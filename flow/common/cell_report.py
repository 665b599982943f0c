#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(path):
    cells = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a flat gate netlist and adds up their area from the LEF views.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    cells = netlist_cells(args.netlist)
    if not cells:
        sys.exit(f"error: no cells found in {args.netlist}")
    unknown = sorted(name for name in cells if name not in sizes)
    if unknown:
        sys.exit(f"error: cells without a LEF view: {' '.join(unknown)}")

    standard = {name: count for name, count in cells.items() if sizes[name] < 100}
    macros = {name: count for name, count in cells.items() if sizes[name] >= 100}
    count = sum(standard.values())
    area = sum(sizes[name] * number for name, number in standard.items())
    flops = sum(number for name, number in standard.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(number for name, number in standard.items() if name.startswith("ICG"))
    flop_growth = sum(number * (sizes[name.replace("DFFHQNx", "SDFHx")] - sizes[name])
                      for name, number in standard.items() if name.startswith("DFFHQNx"))
    flavours = collections.Counter()
    for name, number in standard.items():
        flavours[name.rsplit("_", 1)[1]] += number

    print(f"{'standard cells':<28}{count:>10}")
    print(f"{'flops':<28}{flops:>10}")
    print(f"{'clock gates':<28}{gates:>10}")
    for flavour in ("L", "SL", "R"):
        print(f"{'cells ' + flavour + 'VT':<28}{flavours[flavour]:>10}{100.0 * flavours[flavour] / count:>8.1f} %")
    print(f"{'standard cell area':<28}{area:>10.1f} um2")
    print(f"{'area added by scan flops':<28}{flop_growth:>10.1f} um2")
    for name, number in sorted(macros.items()):
        print(f"{name:<28}{number:>10}{sizes[name] * number:>10.1f} um2")
    print(f"{'macro area':<28}{sum(sizes[n] * k for n, k in macros.items()):>10.1f} um2")


if __name__ == "__main__":
    main()
