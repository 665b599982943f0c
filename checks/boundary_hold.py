#!/usr/bin/env python3
"""Judges hold across the slices' boundary at the top, read through the slices' timing views and flat.

The table comes from flow/top/boundary_hold.tcl, run once in each mode at one corner:

    corner mode   block      into       slack_ps  endpoint

For every block and direction it prints both readings and their difference (flat minus views), and fails
  - where a reading is missing in either mode, or a line can't be read;
  - where flat timing misses hold;
  - where the views read hold better than flat timing by more than the guard, since the top's post-route
    hold repair reads the views and keeps only the guard in hand for what they hide.
"""
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(views|flat)\s+(\S+)\s+(slice|top)\s+(-?[0-9.]+)\s+(\S+)$")


def guard_from(settings, name):
    """The value of one 'set NAME VALUE' in a Tcl settings file."""
    found = re.findall(rf"^\s*set\s+{re.escape(name)}\s+(-?[0-9.]+)\s*$", Path(settings).read_text(), re.M)
    if len(found) != 1:
        raise ValueError(f"{settings} sets {name} {len(found)} times, not once")
    return float(found[0])


def read_table(path):
    slack, corners = {}, set()
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split() or lines[0].split()[0] != "corner":
        raise ValueError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ROW.match(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
        corner, mode, block, into, value, _ = match.groups()
        key = (mode, block, into)
        if key in slack:
            raise ValueError(f"{path}:{number}: a second {mode} figure for {block} into {into}")
        slack[key] = float(value)
        corners.add(corner)
    if len(corners) != 1:
        raise ValueError(f"{path} holds {len(corners)} corners, not one")
    return slack, corners.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--guard-file", required=True, help="the Tcl settings file that sets the guard")
    parser.add_argument("--guard-name", required=True, help="the variable that holds the guard, in ps")
    args = parser.parse_args()

    try:
        guard = guard_from(args.guard_file, args.guard_name)
        slack, corner = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"boundary hold: error: {error}")
        return 1

    pairs = sorted({(block, into) for _, block, into in slack})
    if not pairs:
        print("boundary hold: error: the table has no figures")
        return 1
    failures = []
    print(f"\n{'block':<10} {'into':<6} {'views':>8} {'flat':>8} {'flat-views':>10}")
    for block, into in pairs:
        views, flat = slack.get(("views", block, into)), slack.get(("flat", block, into))
        if views is None or flat is None:
            failures.append(f"{block} into {into} has no {'views' if views is None else 'flat'} figure")
            continue
        print(f"{block:<10} {into:<6} {views:8.1f} {flat:8.1f} {flat - views:10.1f}")
        if flat < 0:
            failures.append(f"flat timing at {corner}: hold misses by {-flat:.1f} ps into the {into} at {block}")
        if views - flat > guard:
            failures.append(f"the views read hold {views - flat:.1f} ps better than flat timing into the {into} "
                            f"at {block}, more than the guard of {guard:g} ps")
    for failure in failures:
        print(f"boundary hold: {failure}")
    if failures:
        return 1
    print(f"boundary hold at {corner}: pass, {len(pairs)} directions; flat timing meets hold and the views read it "
          f"at most {max(slack[('views', b, i)] - slack[('flat', b, i)] for b, i in pairs):.1f} ps better, "
          f"against a guard of {guard:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
