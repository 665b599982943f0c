#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))

from check_floorplan import InputError, def_statements  # noqa: E402


def option(statement, word):
    return statement[statement.index(word) + 1] if word in statement else None


def pin_shapes(statement):
    """The shapes of one pin as sorted (layer, x0, y0, x1, y1) in the die's frame, and its placement."""
    place = next((statement.index(word) for word in ("PLACED", "FIXED", "COVER") if word in statement), None)
    if place is None:
        raise InputError(f"pin {statement[1]} is not placed")
    x, y, orientation = int(statement[place + 2]), int(statement[place + 3]), statement[place + 5]
    if orientation != "N":
        raise InputError(f"pin {statement[1]} has orientation {orientation}; only N is read")
    shapes = []
    for index, word in enumerate(statement):
        if word != "LAYER":
            continue
        layer = statement[index + 1]
        at = index + 2
        while statement[at] != "(":
            at += 2  # MASK or SPACING with its value
        x0, y0, x1, y1 = (int(statement[at + offset]) for offset in (1, 2, 5, 6))
        shapes.append((layer, x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
    if not shapes:
        raise InputError(f"pin {statement[1]} has no shape")
    return sorted(shapes)


def footprint(path):
    """The die, the distance unit and every pin of a DEF with its net, direction, use and shapes."""
    sections = def_statements(path)
    units = die = None
    for statement in sections["HEADER"]:
        if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(statement[3])
        elif statement[:1] == ["DIEAREA"]:
            die = tuple(int(word) for word in statement if word.lstrip("-").isdigit())
    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    pins = {}
    for statement in sections.get("PINS", []):
        name = statement[1].replace("\\", "")
        pins[name] = {
            "net": option(statement, "NET"),
            "direction": option(statement, "DIRECTION"),
            "use": option(statement, "USE") or "SIGNAL",
            "shapes": pin_shapes(statement),
        }
    if not pins:
        raise InputError(f"{path} has no pins")
    return units, die, pins


def microns(value, units):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Holds a layout's footprint (die, pin names, directions, layers, "
                                     "shapes and positions) equal to a released layout's.")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout to judge")
    parser.add_argument("--reference", required=True, help="the released layout's DEF")
    parser.add_argument("--clock", default="clk", help="the clock pin, named in the report")
    args = parser.parse_args()

    try:
        units, die, pins = footprint(args.def_file)
        reference_units, reference_die, reference_pins = footprint(args.reference)
    except (OSError, InputError, IndexError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    faults = []
    if units != reference_units:
        faults.append(f"distance unit {units} per um, released {reference_units}")
    if die != reference_die:
        faults.append(f"die {die}, released {reference_die}")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} is not in the released layout")
    moved = 0
    for name in sorted(set(pins) & set(reference_pins)):
        pin, released = pins[name], reference_pins[name]
        for key in ("direction", "use"):
            if pin[key] != released[key]:
                faults.append(f"pin {name} has {key} {pin[key]}, released {released[key]}")
        if pin["shapes"] != released["shapes"]:
            moved += 1
            layer, x0, y0, _, _ = pin["shapes"][0]
            old_layer, old_x0, old_y0, _, _ = released["shapes"][0]
            faults.append(f"pin {name} moved: {layer} at ({microns(x0, units)}, {microns(y0, units)}) um, released "
                          f"{old_layer} at ({microns(old_x0, units)}, {microns(old_y0, units)}) um")

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    print(f"die: {width:.3f} x {height:.3f} um ({width * height:.1f} um2), released "
          f"{(reference_die[2] - reference_die[0]) / units:.3f} x {(reference_die[3] - reference_die[1]) / units:.3f} um")
    layers = sorted({shape[0] for pin in pins.values() for shape in pin["shapes"]})
    print(f"pins: {len(pins)} against {len(reference_pins)} released, on {', '.join(layers)}; "
          f"{len(set(pins) & set(reference_pins)) - moved} in place")
    if args.clock in pins:
        layer, x0, y0, x1, y1 = pins[args.clock]["shapes"][0]
        print(f"clock pin {args.clock}: {layer} ({microns(x0, units)}, {microns(y0, units)}) to "
              f"({microns(x1, units)}, {microns(y1, units)}) um")
    else:
        faults.append(f"clock pin {args.clock} is missing")
    for fault in faults:
        print(f"error: {fault}")
    if faults:
        print(f"error: the footprint differs from the released layout ({len(faults)} faults)", file=sys.stderr)
        return 1
    print("footprint: equal to the released layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
