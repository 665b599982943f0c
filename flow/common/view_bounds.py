#!/usr/bin/env python3
"""Adds a constant to the setup constraints of one input pin of a timing view, against one clock."""
import argparse
import re
import sys
from pathlib import Path


def shift_setup(text, port, clock, delta):
    lines = text.split("\n")
    header = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{')
    start = next((number for number, line in enumerate(lines) if header.match(line)), None)
    if start is None:
        raise ValueError(f"no pin {port}")
    depth, group, tables = 0, [], 0
    for number in range(start, len(lines)):
        line = lines[number]
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = [number]
        elif group and re.match(r'\s*related_pin\s*:\s*"?' + re.escape(clock) + r'"?\s*;', line):
            group.append("clock")
        elif group and re.match(r"\s*timing_type\s*:\s*setup_rising\s*;", line):
            group.append("setup")
        if group and "clock" in group and "setup" in group and re.match(r'\s*values\s*\(|^\s*"', line):
            lines[number] = re.sub(r'"[^"]*"', lambda quoted: '"' + ",".join(
                f"{float(value) + delta:.6g}" for value in quoted.group(0).strip('"').split(",")) + '"', line)
            if re.match(r"\s*values\s*\(", line):
                tables += 1
        depth += line.count("{") - line.count("}")
        if depth == 1 and line.strip() == "}":
            group = []
        if depth == 0:
            break
    if not tables:
        raise ValueError(f"pin {port} has no setup check against {clock}")
    return "\n".join(lines), tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("port")
    parser.add_argument("clock")
    parser.add_argument("delta", type=float, help="in the view's time unit")
    args = parser.parse_args()
    try:
        text, tables = shift_setup(Path(args.lib).read_text(), args.port, args.clock, args.delta)
    except (OSError, ValueError) as error:
        sys.exit(f"view bounds: {error}")
    Path(args.lib).write_text(text)
    print(f"view bounds: {tables} setup tables of {args.port} against {args.clock} moved by {args.delta:g}")


if __name__ == "__main__":
    main()
