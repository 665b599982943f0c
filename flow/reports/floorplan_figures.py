#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from check_floorplan import InputError, Layout, box_of, def_statements, read_lef_sizes  # noqa: E402

PHYSICAL_FILL = ("FILLER", "DECAP")
TAP = "TAPCELL"


def layer_pitches(path):
    """Routing layers of the technology LEF as {name: (direction, pitch)}."""
    pitches = {}
    layer = None
    direction = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer, direction = words[1], None
            elif layer and words[:1] == ["DIRECTION"]:
                direction = words[1]
            elif layer and direction and words[:1] == ["PITCH"]:
                pitches[layer] = (direction, float(words[1]))
            elif words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
    return pitches


def wire_segments(path):
    """Routed wire segments of the signal nets as (layer, x0, y0, x1, y1, net), in database units."""
    for statement in def_statements(path).get("NETS", []):
        name = statement[1]
        layer = None
        last = None
        index = 2
        while index < len(statement):
            word = statement[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = statement[index + 1]
                last = None
                index += 2
                continue
            if word == "(" and layer:
                end = statement.index(")", index)
                x, y = statement[index + 1], statement[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and (x, y) != last:
                    yield layer, last[0], last[1], x, y, name
                last = (x, y)
                index = end + 1
                continue
            if word in ("+", "RECT", "VIRTUAL", "MASK"):
                layer = None if word == "+" else layer
                last = None if word in ("+", "RECT") else last
            index += 1


class Areas:
    """Placed cell and tap area, and row area, inside a box."""

    def __init__(self, layout, sizes, box, row_height):
        self.cells = 0.0
        self.taps = 0.0
        self.count = 0
        for master, place in layout.components.values():
            if place is None or master.startswith(PHYSICAL_FILL) or master not in sizes:
                continue
            width, height = sizes[master]
            if width * height > 100:
                continue
            x, y = place[1], place[2]
            if not (box[0] <= x < box[2] and box[1] <= y < box[3]):
                continue
            if master.startswith(TAP):
                self.taps += width * height
            else:
                self.cells += width * height
                self.count += 1
        self.rows = 0.0
        for x0, y0, x1, _ in layout.rows:
            if box[0] <= x0 < box[2] and box[1] <= y0 < box[3]:
                self.rows += layout.microns(min(x1, box[2]) - x0) * row_height

    def density(self):
        return (self.cells + self.taps) / self.rows if self.rows else 0.0


def worst_cut(segments, along, span, cuts, layers):
    """The cut across the given axis with the most nets, and its wires on each layer."""
    best = None
    for cut in cuts:
        nets = set()
        wires = {layer: 0 for layer in layers}
        for layer, x0, y0, x1, y1, net in segments:
            if layer not in layers:
                continue
            if along == "x" and y0 == y1 and span[0] <= y0 < span[1] and min(x0, x1) < cut < max(x0, x1):
                wires[layer] += 1
                nets.add(net)
            elif along == "y" and x0 == x1 and span[0] <= x0 < span[1] and min(y0, y1) < cut < max(y0, y1):
                wires[layer] += 1
                nets.add(net)
        if best is None or len(nets) > best[1]:
            best = (cut, len(nets), wires)
    return best


def slice_figures(args, layout, sizes):
    rows = layout.rows
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + round(args.row_height * layout.units))
    core_area = layout.microns(core[2] - core[0]) * layout.microns(core[3] - core[1])
    areas = Areas(layout, sizes, core, args.row_height)
    macros = sum(sizes[master][0] * sizes[master][1] for master, place in layout.components.values()
                 if place is not None and sizes.get(master, (0, 0))[0] * sizes.get(master, (0, 0))[1] > 100)
    die = [layout.microns(value) for value in layout.die]
    print(f"die                        {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"core                       {layout.microns(core[2] - core[0]):.3f} x "
          f"{layout.microns(core[3] - core[1]):.3f} um, {core_area:.1f} um2")
    print(f"placed cells               {areas.count} cells, {areas.cells:.1f} um2")
    print(f"taps                       {areas.taps:.1f} um2")
    print(f"macros                     {macros:.1f} um2")
    used = areas.cells + areas.taps + macros
    print(f"utilization                {100 * used / core_area:.2f}%")
    if args.utilization:
        wanted = used / args.utilization
        width = math.sqrt(wanted / args.aspect)
        sites = round(width / args.site_width)
        count = round(width * args.aspect / args.row_height)
        width, height = sites * args.site_width, count * args.row_height
        print(f"core for {100 * args.utilization:.0f}% at {args.aspect}:1      {wanted:.1f} um2, "
              f"{width:.3f} x {height:.3f} um ({sites} sites, {count} rows), "
              f"{100 * used / (width * height):.2f}%")


def top_figures(args, layout, sizes, pitches):
    units = layout.units
    slices = [box_of(item, sizes, units) for item in layout.components.values()
              if item[0] == args.slice_master and item[1] is not None]
    nodes = [box_of(item, sizes, units) for item in layout.components.values()
             if item[0] == args.node_master and item[1] is not None]
    if len(slices) != 4 or not nodes:
        raise InputError(f"{len(slices)} slices and {len(nodes)} node macros placed")
    die = layout.die
    band_top = min(box[1] for box in slices)
    slice_east = max(box[2] for box in slices)
    node_west = min(box[0] for box in nodes)
    band = (die[0], die[1], die[2], band_top)
    strip = (slice_east, band_top, node_west, die[3])

    print(f"die                        {layout.microns(die[2] - die[0]):.3f} x {layout.microns(die[3] - die[1]):.3f} um")
    for name, box in (("band", band), ("strip", strip)):
        areas = Areas(layout, sizes, box, args.row_height)
        print(f"{name:<10} box             {layout.microns(box[2] - box[0]):.3f} x {layout.microns(box[3] - box[1]):.3f} um "
              f"at ({layout.microns(box[0]):.3f}, {layout.microns(box[1]):.3f})")
        print(f"{name:<10} cells           {areas.count} cells, {areas.cells:.1f} um2, taps {areas.taps:.1f} um2")
        print(f"{name:<10} rows            {areas.rows:.1f} um2, density {100 * areas.density():.1f}%")

    segments = list(wire_segments(args.def_file))
    if not segments:
        raise InputError("the DEF has no routed wires")
    horizontal = [layer for layer, (direction, _) in pitches.items() if direction == "HORIZONTAL" and layer in args.layers]
    vertical = [layer for layer, (direction, _) in pitches.items() if direction == "VERTICAL" and layer in args.layers]

    cuts = range(die[0] + 5 * units, die[2], 5 * units)
    cut, nets, wires = worst_cut(segments, "x", (band[1], band[3]), cuts, horizontal)
    height = layout.microns(band[3] - band[1])
    print(f"band       worst cut       x = {layout.microns(cut):.1f} um, {nets} nets")
    for layer in horizontal:
        tracks = height / pitches[layer][1]
        print(f"band       {layer:<16}{wires[layer]} wires on {tracks:.0f} tracks, {100 * wires[layer] / tracks:.0f}%")

    cuts = range(band_top + 5 * units, die[3], 5 * units)
    cut, nets, wires = worst_cut(segments, "y", (strip[0], strip[2]), cuts, vertical)
    width = layout.microns(strip[2] - strip[0])
    print(f"strip      worst cut       y = {layout.microns(cut):.1f} um, {nets} nets")
    for layer in vertical:
        tracks = width / pitches[layer][1]
        print(f"strip      {layer:<16}{wires[layer]} wires on {tracks:.0f} tracks, {100 * wires[layer] / tracks:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Area, density and wiring figures of a routed level, for sizing its outline.")
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--site-width", type=float, default=0.054)
    parser.add_argument("--utilization", type=float, help="slice: the core that gives this utilization")
    parser.add_argument("--aspect", type=float, default=1.5, help="slice: core height over width")
    parser.add_argument("--slice-master", default="sgc_slice")
    parser.add_argument("--node-master", default="fakeram_256x64")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lefs)
        layout = Layout(args.def_file, sizes)
        print(f"{args.level}: {args.def_file}")
        if args.level == "slice":
            slice_figures(args, layout, sizes)
        else:
            top_figures(args, layout, sizes, layer_pitches(args.tech_lef))
    except (OSError, InputError, ValueError, IndexError, KeyError) as error:
        print(f"error: cannot read the inputs: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
