#!/usr/bin/env python3
"""Hold buffers of one level by the hold end that each was inserted for.

Reads the tables that flow/reports/hold_classes.tcl writes for the stages that repair hold, in flow order.
The last table's list of hold buffers is the layout's. Each buffer counts once, in the class of the end that
it serves with the least slack before repair. A buffer of the layout that no stage added, an end that no path
reaches, or an end that fits no class stops the report.
"""
import argparse
import collections
import statistics
import sys

SCAN = "scan hop"
ONE_LEAF = "register to register, one leaf"
LEAVES = "register to register, across leaves"
MACRO = "into a macro's pins"
INPUT = "from an input port"
OUTPUT = "to an output port"
BLOCK = "from a hardened block's output"
CLASSES = [SCAN, ONE_LEAF, LEAVES, MACRO, INPUT, OUTPUT, BLOCK]

# Hardened partitions that the top places as blocks; a path from one of their outputs starts on a register
# inside the block, behind its own clock tree.
BLOCKS = ("sgc_slice",)

REGISTERS = ("SDF", "DFF", "ICG")


class ReportError(Exception):
    pass


def read_table(path):
    buffers, ends, added = [], {}, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            if kind == "buffer" and len(fields) == 2:
                buffers.append(fields[1])
            elif kind == "end" and len(fields) == 10:
                ends[fields[1]] = fields[2:]
            elif kind == "added" and len(fields) >= 5:
                added[fields[1]] = (fields[2], fields[3], fields[4:])
            else:
                raise ReportError(f"{path}:{number}: unreadable line: {line}")
    return buffers, ends, added


def classify(end_pin, fields):
    start, start_master, end_master, start_leaf, end_leaf, skew, before, after = fields
    if start == "-":
        raise ReportError(f"no hold path reaches {end_pin}")
    pin = end_pin.rsplit("/", 1)[-1] if "/" in end_pin else ""
    if end_master == "port":
        return OUTPUT
    if start_master == "port":
        return INPUT
    if start_master in BLOCKS:
        if not end_master.startswith(REGISTERS) or pin == "SI":
            raise ReportError(f"{end_pin}: end of a path from block {start} is a {end_master}")
        return BLOCK
    if not start_master.startswith(REGISTERS) and not start_master.startswith("fakeram"):
        raise ReportError(f"{end_pin}: start {start} is a {start_master}")
    if end_master.startswith("fakeram"):
        return MACRO
    if not end_master.startswith(REGISTERS):
        raise ReportError(f"{end_pin}: end is a {end_master}")
    if pin == "SI":
        if not start_master.startswith("SDF"):
            raise ReportError(f"{end_pin}: a scan input fed from {start} ({start_master})")
        return SCAN
    return ONE_LEAF if start_leaf == end_leaf else LEAVES


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("tables", nargs="+", help="stage tables in flow order")
    args = parser.parse_args()

    stage_of, master_of, ends_of, end_fields = {}, {}, {}, {}
    layout = []
    removed = 0
    for path in args.tables:
        buffers, ends, added = read_table(path)
        end_fields.update(ends)
        for name, (stage, master, found) in added.items():
            stage_of[name] = stage
            master_of[name] = master
            ends_of[name] = found
        layout = buffers
    stages = []
    for name in stage_of.values():
        if name not in stages:
            stages.append(name)

    # Every buffer of the layout needs its stage and ends
    rows = collections.defaultdict(list)
    for name in layout:
        if name not in stage_of:
            raise ReportError(f"hold buffer {name} of the layout was added by no stage given")
        found = ends_of[name]
        if not found:
            raise ReportError(f"hold buffer {name} feeds no end")
        best = None
        for end in found:
            if end not in end_fields:
                raise ReportError(f"hold buffer {name}: no timing of its end {end}")
            fields = end_fields[end]
            cls = classify(end, fields)
            slack = number(fields[6])
            if best is None or (slack is not None and (best[1] is None or slack < best[1])):
                best = (cls, slack, number(fields[5]), end)
        rows[best[0]].append((name, stage_of[name], master_of[name], best[1], best[2], best[3]))
    removed = len(stage_of) - len(layout)

    print(f"hold buffers of {args.level} by class of end (mode func, the only mode the flow repairs in; "
          f"slack and skew at FF on placement estimates, with the stage's buffers taken out)")
    header = ["class", "buffers", "ends"] + stages + ["skew min", "skew mean", "skew max", "slack min",
                                                      "slack median"]
    print("\t".join(header))
    total = 0
    for cls in CLASSES:
        entries = rows.get(cls, [])
        total += len(entries)
        ends = {entry[5] for entry in entries}
        per_stage = [sum(1 for entry in entries if entry[1] == stage) for stage in stages]
        skews = [entry[4] for entry in entries if entry[4] is not None]
        slacks = sorted(entry[3] for entry in entries if entry[3] is not None)

        def fmt(value):
            return "-" if value is None else f"{value:.1f}"
        cells = [cls, str(len(entries)), str(len(ends))] + [str(count) for count in per_stage] + [
            fmt(min(skews)) if skews else "-", fmt(statistics.mean(skews)) if skews else "-",
            fmt(max(skews)) if skews else "-", fmt(slacks[0]) if slacks else "-",
            fmt(statistics.median(slacks)) if slacks else "-"]
        print("\t".join(cells))
    print("\t".join(["total", str(total), "-"] + [str(sum(1 for n in layout if stage_of[n] == s)) for s in stages]))
    masters = collections.Counter(master_of[name] for name in layout)
    print("cells: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    print(f"added by these stages and taken out again by later repair: {removed}")
    if total != len(layout):
        raise ReportError(f"{len(layout)} hold buffers in the layout, {total} classed")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
