#!/usr/bin/env python3
"""Compares each port's slack read through the top's timing view with the top's own timing of it."""
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(own|view)\s+(\S+)\s+(setup|hold)\s+(\S+)\s+(input|output)\s+(\S+)\s+(untimed|-?[0-9.]+)\s+(\S+)$")


def read_table(path):
    """{(check, port): {session: (direction, slack or None)}} and {check: corner}."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split() or lines[0].split()[0] != "session":
        raise ValueError(f"{path} has no header line")
    figures, corners = {}, {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ROW.match(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
        session, corner, check, port, direction, _, slack, _ = match.groups()
        if corners.setdefault(check, corner) != corner:
            raise ValueError(f"{path}:{number}: {check} at {corner} as well as at {corners[check]}")
        entry = figures.setdefault((check, port), {})
        if session in entry:
            raise ValueError(f"{path}:{number}: a second {session} figure for {check} at {port}")
        entry[session] = (direction, None if slack == "untimed" else float(slack))
    return figures, corners


def group_of(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="the rows of both sessions, as flow/top/view_ports.tcl and view_ports_read.tcl write them")
    parser.add_argument("--bar", type=float, required=True, help="how much better than own timing, in ps, the view may read")
    parser.add_argument("--checks", nargs="+", choices=["setup", "hold"], required=True)
    args = parser.parse_args()

    try:
        figures, corners = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"view ports: error: {error}")
        return 1

    failures, notes, compared = [], [], {}
    for check in args.checks:
        if check not in corners:
            failures.append(f"the table has no {check} figures")
    for (check, port), entry in sorted(figures.items()):
        if check not in args.checks:
            failures.append(f"{check} figures at {port}, which were not asked for")
            continue
        if set(entry) != {"own", "view"}:
            failures.append(f"{port} has no {'own' if 'own' not in entry else 'view'} {check} figure")
            continue
        (direction, own), (view_direction, view) = entry["own"], entry["view"]
        if direction != view_direction:
            failures.append(f"{port} is an {direction} in own timing and an {view_direction} in the view")
        elif own is None and view is None:
            notes.append(f"{check} at {port} is untimed in both sessions")
        elif view is None:
            failures.append(f"the view leaves {check} at {port} untimed, where own timing has {own:.2f} ps")
        elif own is None:
            notes.append(f"the view times {check} at {port} ({view:.2f} ps), which own timing leaves untimed")
        else:
            compared[(check, port)] = (direction, own, view)
            if view - own > args.bar:
                failures.append(f"the view reads {check} {view - own:.2f} ps better than own timing at {port} "
                                f"(own {own:.2f}, view {view:.2f}), more than the bar of {args.bar:g} ps")

    # Port groups, each shown by its port with the largest difference
    print(f"\n{'check':<6} {'corner':<6} {'port group':<12} {'ports':>5} {'own':>10} {'view':>10} {'view-own':>9}  port")
    groups = {}
    for (check, port), (direction, own, view) in compared.items():
        key = (check, group_of(port))
        count, worst = groups.get(key, (0, None))
        if worst is None or view - own > worst[2] - worst[1]:
            worst = (port, own, view)
        groups[key] = (count + 1, worst)
    for (check, group), (count, (port, own, view)) in sorted(groups.items()):
        print(f"{check:<6} {corners[check]:<6} {group:<12} {count:>5} {own:10.2f} {view:10.2f} {view - own:9.2f}  {port}")

    # Worst per direction
    print()
    for check in args.checks:
        for direction in ("input", "output"):
            rows = [(view - own, port) for (each, port), (side, own, view) in compared.items()
                    if each == check and side == direction]
            if not rows:
                failures.append(f"no {direction} has {check} figures in both sessions")
                continue
            most, most_port = max(rows)
            least, least_port = min(rows)
            print(f"{check} at {corners.get(check, '?')}, {len(rows)} {direction}s: view-own from {least:.2f} ps "
                  f"({least_port}) to {most:.2f} ps ({most_port})")
    for note in notes:
        print(f"view ports: {note}")
    for failure in failures:
        print(f"view ports: {failure}")
    if failures:
        print(f"view ports: fail, {len(failures)} faults")
        return 1
    print(f"view ports: pass, {len(compared)} port figures; the view reads no port more than {args.bar:g} ps "
          f"better than own timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
