#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))

from check_floorplan import InputError, Layout, box_of, def_statements, read_lef_sizes  # noqa: E402

PHYSICAL_FILL = ("FILLER", "DECAP")


def pin_boxes(path):
    """Signal pins of a DEF as {name: (x0, y0, x1, y1)} in database units, for upright pins."""
    boxes = {}
    for statement in def_statements(path).get("PINS", []):
        if "USE" in statement and statement[statement.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        name = statement[1].replace("\\", "")
        if "LAYER" not in statement:
            raise InputError(f"pin {name} has no shape")
        at = statement.index("LAYER")
        x0, y0, x1, y1 = (int(statement[at + offset]) for offset in (3, 4, 7, 8))
        place = next((statement.index(word) for word in ("PLACED", "FIXED", "FIRM") if word in statement), None)
        if place is None:
            raise InputError(f"pin {name} is not placed")
        x, y = int(statement[place + 2]), int(statement[place + 3])
        boxes[name] = (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))
    return boxes


def site_heights(paths):
    heights = {}
    for path in paths:
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["SITE"]:
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    heights[site] = float(words[3])
                    site = None
                elif words[:1] == ["MACRO"]:
                    site = None
    return heights


def edges(box, die):
    found = set()
    if box[0] == die[0]:
        found.add("west")
    if box[2] == die[2]:
        found.add("east")
    if box[1] == die[1]:
        found.add("south")
    if box[3] == die[3]:
        found.add("north")
    return found


def matching(boxes, patterns):
    """Pins whose name, or bus name, matches one of the patterns."""
    return sorted(name for name in boxes
                  if any(fnmatch.fnmatchcase(name.split("[")[0], pattern) or fnmatch.fnmatchcase(name, pattern)
                         for pattern in patterns))


class Report:
    def __init__(self):
        self.rows = []
        self.faults = []

    def add(self, name, faults, detail):
        self.rows.append((name, "pass" if not faults else "FAIL", detail))
        self.faults += [f"{name}: {fault}" for fault in faults[:10]]
        if len(faults) > 10:
            self.faults.append(f"{name}: and {len(faults) - 10} more")

    def note(self, name, detail):
        self.rows.append((name, "-", detail))

    def show(self):
        for name, state, detail in self.rows:
            print(f"{name:<18}{state:<6}{detail}")
        for fault in self.faults:
            print(f"  {fault}")
        return 1 if self.faults else 0


def check_aspect(report, layout, target, tolerance, upright):
    width = layout.microns(layout.die[2] - layout.die[0])
    height = layout.microns(layout.die[3] - layout.die[1])
    ratio = height / width if upright else width / height
    faults = []
    if abs(ratio - target) > tolerance * target:
        faults.append(f"{ratio:.3f}:1 is not within {100 * tolerance:.0f}% of {target}:1")
    report.add("outline", faults, f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1")


def check_side(report, name, boxes, die, patterns, side, half=None):
    pins = matching(boxes, patterns)
    faults = [] if pins else [f"no pin matches {' '.join(patterns)}"]
    middle = (die[0] + die[2]) / 2
    for pin in pins:
        if side not in edges(boxes[pin], die):
            faults.append(f"{pin} is not on the {side} edge")
        elif half == "west" and boxes[pin][2] > middle:
            faults.append(f"{pin} lies in the east half")
    where = f"the {side} edge" + (f", {half} half" if half else "")
    report.add(name, faults, f"{len(pins)} pins ({' '.join(patterns)}) on {where}")


def utilization_of(args, layout, sizes):
    """The core as the rows span it, its area, and the area of every placed instance but fill and decap."""
    # Fill and decoupling cells are left out, so the placed and the final DEF give the same measure.
    heights = site_heights(args.lefs)
    rows = layout.rows
    top_row = max(rows, key=lambda row: row[1])
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), top_row[1] + round(heights[top_row[3]] * layout.units))
    core_area = layout.microns(core[2] - core[0]) * layout.microns(core[3] - core[1])
    used = sum(sizes[master][0] * sizes[master][1] for master, place in layout.components.values()
               if place is not None and not master.startswith(PHYSICAL_FILL))
    return core, core_area, used


def slice_level(args, layout, boxes, sizes):
    report = Report()
    check_aspect(report, layout, args.aspect, args.aspect_tolerance, upright=True)

    core, core_area, used = utilization_of(args, layout, sizes)
    utilization = used / core_area
    low, high = args.utilization + args.utilization_band[0], args.utilization + args.utilization_band[1]
    faults = [] if low <= utilization <= high else [f"{100 * utilization:.1f}% is not within {100 * low:.0f}% "
                                                    f"to {100 * high:.0f}%"]
    report.add("utilization", faults, f"{100 * utilization:.1f}% of a {layout.microns(core[2] - core[0]):.3f} x "
               f"{layout.microns(core[3] - core[1]):.3f} um core")

    check_side(report, "pins", boxes, layout.die, ["*"], "south")
    return report


def top_level(args, layout, boxes, sizes):
    report = Report()
    check_aspect(report, layout, args.aspect, args.aspect_tolerance, upright=False)

    # CHANNELS
    slices = sorted((box_of(item, sizes, layout.units), name) for name, item in layout.components.items()
                    if item[0] == args.slice_master and item[1] is not None)
    faults = [] if len(slices) > 1 else [f"{len(slices)} placed instances of {args.slice_master}"]
    gaps = []
    for (west, west_name), (east, east_name) in zip(slices, slices[1:]):
        gap = layout.microns(east[0] - west[2])
        gaps.append(gap)
        if gap < 0 or gap > args.channel:
            faults.append(f"{west_name} to {east_name} is {gap:.3f} um, not 0 to {args.channel} um")
        if east[1] >= west[3] or west[1] >= east[3]:
            faults.append(f"{west_name} and {east_name} do not stand side by side")
    report.add("channels", faults, f"{len(slices)} slices, channels {' '.join(f'{gap:.3f}' for gap in gaps)} um")

    # UTILIZATION
    # The top has no target of its own: the core's share and the band's cell density are reported.
    core, core_area, used = utilization_of(args, layout, sizes)
    report.note("utilization", f"{100 * used / core_area:.1f}% of a {layout.microns(core[2] - core[0]):.3f} x "
                f"{layout.microns(core[3] - core[1]):.3f} um core, slices and macros included")
    if slices:
        band_top = min(box[1] for box, _ in slices)
        heights = site_heights(args.lefs)
        rows = sum(layout.microns(x1 - x0) * heights[site] for x0, y0, x1, site in layout.rows if y0 < band_top)
        cells = 0.0
        for master, place in layout.components.values():
            if place is None or master.startswith(PHYSICAL_FILL) or master == args.slice_master:
                continue
            box = box_of((master, place), sizes, layout.units)
            if box[3] <= band_top and box[3] - box[1] <= round(max(heights.values()) * layout.units):
                cells += sizes[master][0] * sizes[master][1]
        report.note("band density", f"{100 * cells / rows:.1f}% of {rows:.0f} um2 of rows below the slices "
                    f"({layout.microns(band_top - core[1]):.3f} um), cells and taps")

    # PINS
    check_side(report, "west pins", boxes, layout.die, args.west, "west")
    check_side(report, "east pins", boxes, layout.die, args.east, "east")
    check_side(report, "scan pins", boxes, layout.die, args.south_west, "south", half="west")

    faults = []
    if args.corner not in boxes:
        faults.append(f"no pin {args.corner}")
        detail = ""
    else:
        box = boxes[args.corner]
        distance = layout.microns(box[0] - layout.die[0] + box[1] - layout.die[1])
        if not edges(box, layout.die) & {"west", "south"}:
            faults.append(f"{args.corner} is on neither the west nor the south edge")
        if distance > args.corner_distance:
            faults.append(f"{args.corner} is {distance:.3f} um from the south-west corner, over "
                          f"{args.corner_distance} um")
        detail = f"{args.corner} {distance:.3f} um from the south-west corner"
    report.add("clock pin", faults, detail)
    return report


def main():
    parser = argparse.ArgumentParser(description="Holds a block's DEF to the outline and pin targets.")
    levels = parser.add_subparsers(dest="level", required=True)

    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--def", dest="def_file", required=True)
    common.add_argument("--lefs", nargs="+", required=True)
    common.add_argument("--aspect", type=float, required=True, help="long side over short side")
    common.add_argument("--aspect-tolerance", type=float, required=True, help="as a share of the aspect")

    block = levels.add_parser("slice", parents=[common])
    block.add_argument("--utilization", type=float, required=True)
    block.add_argument("--utilization-band", type=float, nargs=2, required=True, metavar=("BELOW", "ABOVE"))

    top = levels.add_parser("top", parents=[common])
    top.add_argument("--slice-master", required=True)
    top.add_argument("--channel", type=float, required=True, help="widest channel between slices, um")
    top.add_argument("--west", nargs="+", required=True)
    top.add_argument("--east", nargs="+", required=True)
    top.add_argument("--south-west", nargs="+", required=True, help="pins on the west half of the south edge")
    top.add_argument("--corner", required=True, help="pin at the south-west corner")
    top.add_argument("--corner-distance", type=float, required=True, help="um from the corner, along the edges")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lefs)
        layout = Layout(args.def_file, sizes)
        boxes = pin_boxes(args.def_file)
        level = slice_level if args.level == "slice" else top_level
        report = level(args, layout, boxes, sizes)
    except (OSError, InputError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"error: cannot read the inputs: {error}", file=sys.stderr)
        return 1
    print(f"{args.level}: {args.def_file}")
    return report.show()


if __name__ == "__main__":
    sys.exit(main())
