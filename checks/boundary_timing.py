#!/usr/bin/env python3
"""Judges timing across the slices' boundary at the top, read through the slices' timing views and flat.

The table comes from flow/top/boundary_timing.tcl, run once in each mode for each check at its corner:

    corner check  mode   block      into       slack_ps  endpoint

For every check, block and direction it prints both readings and their difference (flat minus views: a
positive difference is the views' pessimism, which costs slack at the top), and fails
  - where a reading is missing in either mode, a check named on the command line is absent, or a line can't
    be read;
  - where flat timing misses;
  - where the views read better than flat timing by more than the bar.
"""
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(setup|hold)\s+(views|flat)\s+(\S+)\s+(slice|top)\s+(-?[0-9.]+)\s+(\S+)$")


def read_table(path):
    slack, corners = {}, {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["corner", "check"]:
        raise ValueError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ROW.match(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
        corner, check, mode, block, into, value, _ = match.groups()
        key = (check, mode, block, into)
        if key in slack:
            raise ValueError(f"{path}:{number}: a second {check} {mode} figure for {block} into {into}")
        if corners.setdefault(check, corner) != corner:
            raise ValueError(f"{path}:{number}: {check} at {corner} and at {corners[check]}")
        slack[key] = float(value)
    return slack, corners


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--bar", type=float, required=True, help="ps by which the views may read better than flat")
    parser.add_argument("--checks", default="setup,hold", help="the checks that the table must hold")
    args = parser.parse_args()

    try:
        slack, corners = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"boundary timing: error: {error}")
        return 1

    failures = []
    wanted = args.checks.split(",")
    for check in wanted:
        if check not in corners:
            failures.append(f"the table has no {check} figures")
    worst = {}
    print(f"\n{'check':<6} {'block':<10} {'into':<6} {'views':>8} {'flat':>8} {'flat-views':>10}")
    for check in [check for check in wanted if check in corners]:
        corner = corners[check]
        pairs = sorted({(block, into) for kind, _, block, into in slack if kind == check})
        for block, into in pairs:
            views, flat = slack.get((check, "views", block, into)), slack.get((check, "flat", block, into))
            if views is None or flat is None:
                failures.append(f"{check}: {block} into {into} has no {'views' if views is None else 'flat'} figure")
                continue
            print(f"{check:<6} {block:<10} {into:<6} {views:8.2f} {flat:8.2f} {flat - views:10.2f}")
            worst[check] = max(worst.get(check, -1e9), views - flat)
            if flat < 0:
                failures.append(f"flat timing at {corner}: {check} misses by {-flat:.1f} ps into the {into} at {block}")
            if views - flat > args.bar:
                failures.append(f"the views read {check} {views - flat:.2f} ps better than flat timing into the {into} "
                                f"at {block}, more than the bar of {args.bar:g} ps")
    for failure in failures:
        print(f"boundary timing: {failure}")
    if failures:
        return 1
    for check in wanted:
        if worst[check] > 0:
            reading = f"the views read it at most {worst[check]:.2f} ps better than flat timing"
        else:
            reading = f"the views read it at least {-worst[check]:.2f} ps worse than flat timing"
        print(f"boundary {check} at {corners[check]}: pass; flat timing meets {check}, and {reading}, "
              f"against a bar of {args.bar:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
