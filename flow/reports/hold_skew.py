#!/usr/bin/env python3
"""Sums up the tables of flow/reports/hold_skew.tcl: for each table, the ends by the unit of their start and
of their end register, with the count, the skew (capture clock late minus launch clock early) and the hold
slack, each as mean, least and most, in ps at FF. Stops on a row that it cannot read."""
import statistics
import sys


def unit(pin):
    return pin.split(".", 1)[0] if "." in pin else pin.split("/", 1)[0]


def main(paths):
    if not paths:
        sys.exit("hold_skew.py: no table given")
    for path in paths:
        groups = {}
        header = None
        with open(path) as table:
            for number, line in enumerate(table, 1):
                line = line.rstrip("\n")
                if line.startswith("#"):
                    header = line
                    continue
                fields = line.split("\t")
                if len(fields) != 8:
                    sys.exit(f"hold_skew.py: {path}:{number}: {len(fields)} fields, not 8")
                end, start = fields[0], fields[1]
                try:
                    skew = float(fields[6])
                    slack = None if fields[7] == "-" else float(fields[7])
                except ValueError:
                    sys.exit(f"hold_skew.py: {path}:{number}: can't read '{line}'")
                groups.setdefault((unit(start), unit(end)), []).append((skew, slack))
        if header is None:
            sys.exit(f"hold_skew.py: {path} has no header")
        print(f"{path}\n{header}")
        print(f"  {'start unit':<14}{'end unit':<14}{'ends':>5}  {'skew mean/least/most':>22}  {'slack mean/least/most':>22}")
        for (start, end), rows in sorted(groups.items(), key=lambda item: -len(item[1])):
            skews = [row[0] for row in rows]
            slacks = [row[1] for row in rows if row[1] is not None]
            text = lambda values: (f"{statistics.mean(values):7.1f}{min(values):7.1f}{max(values):7.1f}"
                                   if values else f"{'-':>21}")
            print(f"  {start:<14}{end:<14}{len(rows):>5}  {text(skews):>22}  {text(slacks):>22}")


if __name__ == "__main__":
    main(sys.argv[1:])
