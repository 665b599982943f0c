#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LOGIC = "synthesis logic"
SCAN = "scan flops and clock gates"
CLOCK = "clock tree"
REPAIR = "repair and port buffers"
HOLD = "hold buffers"
PATCH = "ECO patch"
CATEGORIES = [LOGIC, SCAN, CLOCK, REPAIR, HOLD, PATCH]

# CELLS ADDED BY THE LAYOUT
# Names that the flow's scripts and the router's commands give the cells they insert, by category.
ADDED = [
    (HOLD, re.compile(r"hold\d+")),
    (CLOCK, re.compile(r"clkbuf_\w+|clkload\d+|\w+_clock_feed\d+|clock_trunk_(root|repeater\d+|stop\d+)"
                       r"|clock_(slice|registers)\d+_tap|clock_delay\d+")),
    (REPAIR, re.compile(r"(input|output|buf|rebuffer|load_slew|max_cap|split|wire|max_length|fanout|remap|clone)\d+")),
]

# Tie cells that repair splits off, one for each load, named after the load.
TIE_SPLIT = re.compile(r".+_\d+")

# The ECO's netlist update renames a new cell whose name the base already uses, and adds inverters of its own.
ECO_RENAMED = re.compile(r"(.+)_eco\d+")
ECO_OWN = re.compile(r"eco\d+")


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(words[1:])
                elif words[:1] == ["END"] and words[1:] == [macro]:
                    macro = None
    if not classes:
        raise ValueError(f"no cell classes in {' '.join(paths)}")
    return classes


def def_components(path):
    """Instance names (unescaped) and masters of the COMPONENTS section."""
    components = {}
    declared = None
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                components[words[1].replace("\\", "")] = words[2]
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components, {len(components)} were read")
    return components


def netlist_instances(path):
    """Instance names of a flat gate netlist, unescaped."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        raise ValueError(f"no instances in {path}")
    return names


def added_category(name, master, classes):
    found = [category for category, pattern in ADDED if pattern.fullmatch(name)]
    if classes[master] in ("CORE TIEHIGH", "CORE TIELOW") and TIE_SPLIT.fullmatch(name):
        found.append(REPAIR)
    return found


def eco_added(path):
    """Names of the cells that the ECO stage lists as added, a gate replaced under its old name among them."""
    added = set()
    with open(path) as changes:
        for line in changes:
            words = line.split()
            if not words:
                continue
            if words[0] not in ("added", "removed", "resized", "moved"):
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            if words[0] == "added":
                added.add(words[1].replace("\\", ""))
    return added


def classify(name, master, classes, synthesized, added, patch):
    """The categories that a placed cell fits; exactly one is expected."""
    if name in added:
        found = added_category(name, master, classes)
        renamed = ECO_RENAMED.fullmatch(name)
        if not found and (name in patch or ECO_OWN.fullmatch(name) or (renamed and renamed.group(1) in patch)):
            found = [PATCH]
        return found
    if name in synthesized:
        return [SCAN if re.match(r"(SDF|ICG)", master) else LOGIC]
    return added_category(name, master, classes)


def read_block_report(path):
    """Category counts of a block's own report."""
    counts = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(\S.*?)\s{2,}(\d+)$", line.rstrip())
            if match and (match.group(1) in CATEGORIES or match.group(1) == "placed cells"):
                counts[match.group(1)] = int(match.group(2))
    counts.setdefault(PATCH, 0)
    missing = [name for name in CATEGORIES + ["placed cells"] if name not in counts]
    if missing:
        raise ValueError(f"{path} has no count of {', '.join(missing)}")
    if sum(counts[name] for name in CATEGORIES) != counts["placed cells"]:
        raise ValueError(f"the categories of {path} do not add up to its placed cells")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Splits the placed cells of a routed level by the step that made them.")
    parser.add_argument("--def", dest="design", required=True, help="final layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--base-def", help="the base's final layout, for an ECO revision")
    parser.add_argument("--eco-netlist", help="the netlist that the ECO took in")
    parser.add_argument("--eco-changes", help="the ECO stage's list of added, removed and resized cells")
    parser.add_argument("--block", help="master of the hardened block that the level instantiates")
    parser.add_argument("--block-report", help="this report for that block")
    args = parser.parse_args()
    if len({bool(args.base_def), bool(args.eco_netlist), bool(args.eco_changes)}) > 1 \
            or bool(args.block) != bool(args.block_report):
        parser.error("--base-def, --eco-netlist and --eco-changes go together, and --block with --block-report")

    try:
        classes = lef_classes(args.lefs)
        components = def_components(args.design)
        synthesized = netlist_instances(args.synth)
        base = def_components(args.base_def) if args.base_def else None
        patch = netlist_instances(args.eco_netlist) if args.eco_netlist else set()
        added = eco_added(args.eco_changes) if args.eco_changes else set()
        block = read_block_report(args.block_report) if args.block_report else None
    except (OSError, ValueError) as error:
        sys.exit(f"error: {error}")

    unknown = sorted({master for master in components.values() if master not in classes})
    if unknown:
        sys.exit(f"error: masters without a LEF view: {' '.join(unknown)}")

    # SPLIT
    # Sign-off counts as placed every cell but fill, decap, taps and macros (ASAP7's decap cells are spacers).
    counts = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    unclassified = []
    ambiguous = []
    for name, master in components.items():
        kind = classes[master]
        if kind == "CORE SPACER":
            physical["fill and decap"] += 1
        elif kind == "CORE WELLTAP":
            physical["taps"] += 1
        elif kind.startswith("BLOCK"):
            macros[master] += 1
        else:
            found = classify(name, master, classes, synthesized, added, patch)
            if not found:
                unclassified.append(f"{name} ({master})")
            elif len(found) > 1:
                ambiguous.append(f"{name} ({master}): {', '.join(found)}")
            else:
                counts[found[0]] += 1
    if unclassified or ambiguous:
        for line in unclassified[:20]:
            print(f"error: no category for {line}", file=sys.stderr)
        for line in ambiguous[:20]:
            print(f"error: more than one category for {line}", file=sys.stderr)
        sys.exit(f"error: {len(unclassified)} cells fit no category and {len(ambiguous)} more than one")

    placed = sum(counts.values())
    if placed == 0:
        sys.exit(f"error: no placed cells in {args.design}")

    # REPORT
    categories = [category for category in CATEGORIES if category != PATCH or base is not None]
    print(f"{'category':<32}{'cells':>8}")
    for category in categories:
        print(f"{category:<32}{counts[category]:>8}")
    print(f"{'placed cells':<32}{placed:>8}")
    print()
    print("Not counted as placed cells:")
    for name in ("taps", "fill and decap"):
        print(f"{name:<32}{physical[name]:>8}")
    for master, number in sorted(macros.items()):
        print(f"{master:<32}{number:>8}")

    if base is not None:
        missing = sorted(name for name in added if name not in components)
        if missing:
            sys.exit(f"error: cells listed as added are not in {args.design}: {' '.join(missing[:10])}")
        new = sum(1 for name in components if name not in base and classes[components[name]] != "CORE SPACER")
        if new > len(added):
            sys.exit(f"error: {new} cells are new against {args.base_def}, {len(added)} are listed as added")
        print()
        print(f"{'added by the ECO':<32}{len(added):>8}")

    if block is not None:
        instances = macros[args.block]
        if instances == 0:
            sys.exit(f"error: no instance of {args.block} in {args.design}")
        print()
        print(f"Whole design, {instances} x {args.block} and the top:")
        for category in categories:
            print(f"{category:<32}{counts[category] + instances * block[category]:>8}")
        print(f"{'placed cells':<32}{placed + instances * block['placed cells']:>8}")


if __name__ == "__main__":
    main()
