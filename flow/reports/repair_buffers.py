#!/usr/bin/env python3
"""Repair and port buffers of one level by the step that put them in, with the nets that they serve.

A cell's name tells the step (the same rules as flow/common/placed_cells.py): port buffers (input*, output*,
and buf* from the flow's buffering of the ports left unbuffered), setup repair (rebuffer* from timing-driven
placement and from repair_timing, split*, clone*, remap*), and design repair for slew, load and fanout
(load_slew*, max_cap*, wire*, max_length*, fanout*). The cell lists of the stages, in flow order, give the stage that
first held each cell. Each buffer's net is the signal that it carries: the first driver upstream that is not
itself a repair or port buffer. A repair-named cell of no known step stops the report.
"""
import argparse
import collections
import re
import sys

STEPS = [
    ("port", re.compile(r"(input|output|buf)\d+")),
    ("setup", re.compile(r"(rebuffer|split|clone|remap)\d+")),
    ("slew, load or fanout", re.compile(r"(load_slew|max_cap|wire|max_length|fanout)\d+")),
]
REPAIR_NAME = re.compile(r"(input|output|buf|rebuffer|split|clone|remap|load_slew|max_cap|wire|max_length|fanout)\d+")
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")


class ReportError(Exception):
    pass


def step_of(name):
    for step, pattern in STEPS:
        if pattern.fullmatch(name):
            return step
    raise ReportError(f"{name} has a repair name of no known step")


def read_list(path):
    cells = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 2:
                raise ReportError(f"{path}: unreadable line: {line.strip()}")
            cells[words[0].replace("\\", "")] = words[1]
    if not cells:
        raise ReportError(f"{path} lists no cells")
    return cells


def lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[:1] == ["END"] and words[1:] == [macro]:
                    macro = None
    return outputs


def def_input_ports(path):
    inputs = set()
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[:1] == ["-"] and "DIRECTION" in words:
                if words[words.index("DIRECTION") + 1] == "INPUT":
                    inputs.add(words[1].replace("\\", ""))
    return inputs


def def_nets(path):
    """For each instance pin, its net; for each net, its connections."""
    nets = {}
    pin_net = {}
    inside = False
    current = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["NETS"]:
                inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not inside:
                continue
            if words[:1] == ["-"]:
                current = words[1].replace("\\", "")
                nets[current] = []
            if current is None:
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                if inst.startswith("*") or re.fullmatch(r"-?\d+", inst):
                    continue
                inst = inst.replace("\\", "")
                nets[current].append((inst, pin))
                pin_net[(inst, pin)] = current
            if line.rstrip().endswith(";"):
                current = None
    if not nets:
        raise ReportError(f"{path} has no NETS section")
    return nets, pin_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--nets", type=int, default=3, help="nets to name for each step")
    parser.add_argument("lists", nargs="+", help="STAGE=FILE cell lists in flow order")
    args = parser.parse_args()

    stages = []
    first_stage = {}
    for item in args.lists:
        stage, _, path = item.partition("=")
        stages.append(stage)
        for name in read_list(path):
            first_stage.setdefault(name, stage)
    final = read_list(args.lists[-1].partition("=")[2])
    outputs = lef_outputs(args.lefs)
    nets, pin_net = def_nets(args.def_path)
    input_ports = def_input_ports(args.def_path)

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin.replace("\\", "") in input_ports:
                    return ("port", pin)
                continue
            master = final.get(inst)
            if master is None:
                continue
            if REPEATER.match(master):
                if pin == "Y":
                    return (inst, pin)
            elif pin in outputs.get(master, set()):
                return (inst, pin)
        return None

    def signal(name):
        seen = set()
        inst = name
        while True:
            net = pin_net.get((inst, "A"))
            if net is None:
                raise ReportError(f"{inst} has no input net in {args.def_path}")
            found = driver(net)
            if found is None:
                return f"{net} (no driver)"
            up, pin = found
            if up == "port":
                return f"port {pin}"
            if REPAIR_NAME.fullmatch(up) and REPEATER.match(final[up]) and up not in seen:
                seen.add(up)
                inst = up
                continue
            return f"{up}/{pin}"

    rows = collections.defaultdict(list)
    for name, master in final.items():
        if not REPAIR_NAME.fullmatch(name):
            continue
        if not REPEATER.match(master):
            # remap* cells are rebuilt logic, not buffers; they are counted with their step but have no net
            rows[step_of(name)].append((name, first_stage[name], None))
            continue
        rows[step_of(name)].append((name, first_stage[name], signal(name)))

    print(f"repair and port buffers of {args.level} by step, with the signals that carry most of them")
    print("\t".join(["step", "cells"] + stages + ["signals", "signals with most cells"]))
    total = 0
    for step, _ in STEPS:
        entries = rows.get(step, [])
        total += len(entries)
        counts = [sum(1 for entry in entries if entry[1] == stage) for stage in stages]
        signals = collections.Counter(entry[2] for entry in entries if entry[2] is not None)
        most = ", ".join(f"{sig} {count}" for sig, count in signals.most_common(args.nets))
        print("\t".join([step, str(len(entries))] + [str(count) for count in counts] + [str(len(signals)), most]))
    print(f"total\t{total}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
