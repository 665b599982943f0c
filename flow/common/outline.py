#!/usr/bin/env python3
import argparse
import math
import re
import sys


def summary_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(.*?)\s{2,}([\d.]+)(\s+[\d.]+ %| um2|\s+[\d.]+ um2)?$", line.rstrip())
            if not match:
                sys.exit(f"error: cannot read line of {path}: {line.rstrip()}")
            figures[match.group(1)] = float(match.group(2))
    for name in ("standard cell area", "area added by scan flops", "macro area"):
        if name not in figures:
            sys.exit(f"error: {path} has no '{name}'")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Sizes a block's core from its synthesized area, its macros, a utilization and an aspect ratio.")
    parser.add_argument("--summary", required=True, help="cell summary of synthesis")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="core height over width")
    parser.add_argument("--tap-area", type=float, required=True, help="area of tap and endcap cells, um2")
    parser.add_argument("--site-width", type=float, default=0.054)
    parser.add_argument("--row-height", type=float, default=0.27)
    args = parser.parse_args()

    figures = summary_figures(args.summary)
    cells = figures["standard cell area"] + figures["area added by scan flops"] + args.tap_area
    macros = figures["macro area"]
    wanted = (cells + macros) / args.utilization
    width = math.sqrt(wanted / args.aspect)
    sites = round(width / args.site_width)
    rows = round(width * args.aspect / args.row_height)
    width = sites * args.site_width
    height = rows * args.row_height
    core = width * height

    print(f"standard cells with scan flops and taps  {cells:10.1f} um2")
    print(f"macros                                    {macros:10.1f} um2")
    print(f"core for {100 * args.utilization:.0f}% utilization               {wanted:10.1f} um2")
    print(f"core width ({sites} sites)                 {width:10.3f} um")
    print(f"core height ({rows} rows)                   {height:10.3f} um")
    print(f"core area                                 {core:10.1f} um2")
    print(f"utilization                               {100 * (cells + macros) / core:10.2f} %")


if __name__ == "__main__":
    main()
