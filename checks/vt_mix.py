#!/usr/bin/env python3
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist  # noqa: E402

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description="Counts the standard cells of each threshold flavour in netlists.")
    parser.add_argument("--netlists", nargs="+", required=True, metavar="NETLIST")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest share of SLVT cells")
    parser.add_argument("--whole", type=int, nargs="+", metavar="COPIES",
                        help="also judge the whole block, counting each netlist's cells this many times")
    args = parser.parse_args()
    if args.whole and len(args.whole) != len(args.netlists):
        print("error: --whole needs one count for each netlist", file=sys.stderr)
        return 1

    print(f"{'module':<12}{'cells':>8}{'LVT':>8}{'SLVT':>8}{'RVT':>8}{'SLVT share':>12}  result  netlist")
    failed = False
    whole = collections.Counter()
    copies = []
    for number, path in enumerate(args.netlists):
        try:
            modules = netlist.read(path)
        except (OSError, netlist.NetlistError, ValueError, IndexError) as error:
            print(f"error: cannot read {path}: {error}", file=sys.stderr)
            return 1

        # Fill, tap and decoupling cells are not counted, nor macros and hardened blocks.
        for module in modules.values():
            counts = collections.Counter()
            for master, _, _ in module.instances:
                flavour = netlist.vt_flavour(master)
                if flavour and not netlist.PHYSICAL.match(master):
                    counts[flavour] += 1
            cells = sum(counts.values())
            if cells == 0:
                print(f"error: {path} has no standard cells in {module.name}", file=sys.stderr)
                return 1
            if args.whole:
                for flavour, count in counts.items():
                    whole[flavour] += count * args.whole[number]
                copies.append(f"{args.whole[number]} x {module.name}")
            share = counts["SL"] / cells
            passed = share <= args.max_slvt
            failed |= not passed
            print(f"{module.name:<12}{cells:>8}{counts['L']:>8}{counts['SL']:>8}{counts['R']:>8}"
                  f"{100 * share:>11.1f}%  {'pass' if passed else 'FAIL':<6}  {path}")
    if args.whole:
        cells = sum(whole.values())
        share = whole["SL"] / cells
        passed = share <= args.max_slvt
        failed |= not passed
        print(f"{'whole':<12}{cells:>8}{whole['L']:>8}{whole['SL']:>8}{whole['R']:>8}"
              f"{100 * share:>11.1f}%  {'pass' if passed else 'FAIL':<6}  {' + '.join(copies)}")
    if failed:
        print(f"error: SLVT cells exceed {100 * args.max_slvt:.0f}% of the cells", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
