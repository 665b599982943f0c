#!/usr/bin/env python3
"""Moves each input check of a timing view that reads better than the block's own timing up to that timing.

The session that writes the view also times every data input of the block with the clock uncertainty set to 0,
and writes one line for each input, edge and check whose worst path ends at a register clocked by the clock that
launched it:

    port rise|fall setup|hold port_slew clock clock_slew arrival slack edge

From those figures the block's own constraint at the port is

    setup: edge - arrival - slack        hold: arrival - slack - edge

which the view's setup_rising or hold_rising table against that clock, read at the clock's slew and the port's
slew, should equal. Where the table reads better (a setup constraint smaller, a hold constraint larger than the
negative of the block's), every value of that table is moved by the difference, so that the view is never the
more optimistic of the two. A table that reads worse is left alone.

It fails where a line can't be read, where the view lacks a pin or check that the block's timing shows, where a
slew lies outside a table's indices, and where a table would move by more than the limit, since so large a
difference means that the two readings are not of the same check.
"""
import argparse
import bisect
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+) (rise|fall) (setup|hold) (-?[0-9.]+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$")


def block_end(lines, start):
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    raise ValueError(f"unbalanced group from line {start + 1}")


def templates(lines):
    found = {}
    for number, line in enumerate(lines):
        match = re.match(r"\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", line)
        if not match:
            continue
        body = "\n".join(lines[number:block_end(lines, number) + 1])
        variables = dict(re.findall(r"(variable_[12])\s*:\s*(\w+)\s*;", body))
        indices = {key: [float(value) for value in text.split(",")]
                   for key, text in re.findall(r'(index_[12])\s*\(\s*"([^"]*)"\s*\)', body)}
        found[match.group(1)] = (variables, indices)
    return found


def find_table(lines, port, clock, check, edge):
    """The line numbers of the values of one constraint table: (template, first, last)."""
    header = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{')
    start = next((number for number, line in enumerate(lines) if header.match(line)), None)
    if start is None:
        raise ValueError(f"the view has no pin {port}")
    end = block_end(lines, start)
    number = start + 1
    while number < end:
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[number]):
            group_end = block_end(lines, number)
            body = "\n".join(lines[number:group_end + 1])
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            if related and kind and related.group(1) == clock and kind.group(1) == f"{check}_rising":
                for inner in range(number, group_end):
                    table = re.match(rf"\s*{edge}_constraint\s*\(\s*(\w+)\s*\)\s*\{{", lines[inner])
                    if table:
                        return table.group(1), inner, block_end(lines, inner)
            number = group_end
        number += 1
    raise ValueError(f"pin {port} has no {check} {edge} constraint against {clock}")


def table_values(lines, first, last):
    text = "\n".join(lines[first:last + 1])
    match = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ValueError(f"no values in the table at line {first + 1}")
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]


def position(indices, value, what):
    if value < indices[0] - 1e-9 or value > indices[-1] + 1e-9:
        raise ValueError(f"{what} {value} lies outside the table's indices {indices[0]} to {indices[-1]}")
    low = min(max(bisect.bisect_right(indices, value) - 1, 0), len(indices) - 2)
    return low, (value - indices[low]) / (indices[low + 1] - indices[low])


def lookup(template, values, clock_slew, port_slew):
    variables, indices = template
    by_name = {variables.get("variable_1"): indices.get("index_1"), variables.get("variable_2"): indices.get("index_2")}
    related = by_name.get("related_pin_transition")
    constrained = by_name.get("constrained_pin_transition")
    if related is None or constrained is None:
        raise ValueError(f"a template indexed by {sorted(k for k in by_name if k)}, not by both transitions")
    rows_are_related = variables.get("variable_1") == "related_pin_transition"
    row_slew, column_slew = (clock_slew, port_slew) if rows_are_related else (port_slew, clock_slew)
    row_index, column_index = (related, constrained) if rows_are_related else (constrained, related)
    if len(values) != len(row_index) or any(len(row) != len(column_index) for row in values):
        raise ValueError("a table whose size differs from its template")
    i, ti = position(row_index, row_slew, "slew")
    j, tj = position(column_index, column_slew, "slew")
    top = values[i][j] * (1 - tj) + values[i][j + 1] * tj
    bottom = values[i + 1][j] * (1 - tj) + values[i + 1][j + 1] * tj
    return top * (1 - ti) + bottom * ti


def shift_table(lines, first, last, delta):
    for number in range(first, last + 1):
        lines[number] = re.sub(r'"[^"]*"', lambda quoted: '"' + ",".join(
            f"{float(value) + delta:.6g}" for value in quoted.group(0).strip('"').split(",")) + '"', lines[number])


def read_measurements(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
        port, edge, check, port_slew, clock, clock_slew, arrival, slack, clock_edge = match.groups()
        rows.append((port, edge, check, float(port_slew), clock, float(clock_slew), float(arrival), float(slack),
                     float(clock_edge)))
    if not rows:
        raise ValueError(f"{path} holds no measurement")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib")
    parser.add_argument("measurements")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="difference, in the view's time unit, below which a table is left alone")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest difference, in the view's time unit, that may be corrected")
    args = parser.parse_args()
    try:
        lines = Path(args.lib).read_text().split("\n")
        known = templates(lines)
        rows = read_measurements(args.measurements)
        moves, worst_pessimism = [], 0.0
        for port, edge, check, port_slew, clock, clock_slew, arrival, slack, clock_edge in rows:
            template, first, last = find_table(lines, port, clock, check, edge)
            if template not in known:
                raise ValueError(f"pin {port}: no template {template}")
            view = lookup(known[template], table_values(lines, first, last), clock_slew, port_slew)
            if check == "setup":
                own = clock_edge - arrival - slack
                optimism = own - view
            else:
                own = arrival - slack - clock_edge
                optimism = own - view
            if abs(optimism) > args.limit:
                raise ValueError(f"{port} {edge} {check}: the view reads {view:.2f} and the block {own:.2f}, "
                                 f"more than {args.limit:g} apart")
            if optimism > args.tolerance:
                moves.append((port, edge, check, first, last, optimism, view, own))
            else:
                worst_pessimism = max(worst_pessimism, -optimism)
        for port, edge, check, first, last, optimism, view, own in moves:
            shift_table(lines, first, last, optimism)
    except (OSError, ValueError) as error:
        sys.exit(f"view checks: error: {error}")
    Path(args.lib).write_text("\n".join(lines))
    for port, edge, check, _, _, optimism, view, own in moves:
        print(f"view checks: {port} {edge} {check} read {view:.2f} in the view against {own:.2f} in the block's "
              f"own timing; table moved by {optimism:.2f}")
    print(f"view checks: {len(rows)} checks compared, {len(moves)} moved; the rest read at most "
          f"{worst_pessimism:.2f} worse in the view than in the block's own timing")


if __name__ == "__main__":
    main()
