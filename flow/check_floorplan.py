#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

LAYER_ORDER = [f"M{index}" for index in range(1, 10)] + ["Pad"]
DEF_ORIENTATION = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS",
                   "MXR90": "FW", "MYR90": "FE"}


class InputError(Exception):
    pass


def read_settings(paths):
    """The 'set name value' lines of Tcl settings files; a value in braces may span lines and nest."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^set\s+(\w+)\s+", text, re.MULTILINE):
            start = match.end()
            if text[start] == "{":
                depth = 0
                for end in range(start, len(text)):
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                else:
                    raise InputError(f"unbalanced braces in {path} at {match.group(1)}")
                value = text[start + 1:end]
                settings[match.group(1)] = value if "{" in value else value.split()
            else:
                settings[match.group(1)] = text[start:].split(None, 1)[0]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(path):
    """Yields the DEF's sections as lists of statements, each statement a list of words."""
    with open(path) as handle:
        words = handle.read().replace(";", " ; ").split()
    sections = {}
    header = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and words[index + 2] == ";":
            name = word
            index += 3
            statements = []
            current = []
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] == ";":
                    statements.append(current)
                    current = []
                else:
                    current.append(words[index])
                index += 1
            sections[name] = statements
            index += 2
            continue
        header.append(word)
        index += 1
    statements = []
    current = []
    for word in header:
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
    sections["HEADER"] = statements
    return sections


class Layout:
    def __init__(self, path, sizes):
        sections = def_statements(path)
        self.units = 1000
        self.die = None
        self.rows = []
        for statement in sections["HEADER"]:
            if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(statement[3])
            elif statement[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif statement[:1] == ["ROW"]:
                site, x, y = statement[2], int(statement[3]), int(statement[4])
                count = int(statement[statement.index("DO") + 1])
                step = int(statement[statement.index("STEP") + 1])
                self.rows.append((x, y, x + count * step, site))
        if self.die is None:
            raise InputError("the DEF has no DIEAREA")

        self.components = {}
        for statement in sections.get("COMPONENTS", []):
            name, master = statement[1], statement[2]
            if master not in sizes:
                raise InputError(f"no LEF size for {master}")
            place = None
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in statement:
                    at = statement.index(keyword)
                    place = (keyword, int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            self.components[name] = (master, place)

        self.pins = {}
        for statement in sections.get("PINS", []):
            name = statement[1]
            layer = None
            bottom = 0
            if "LAYER" in statement:
                at = statement.index("LAYER")
                layer = statement[at + 1]
                bottom = min(int(statement[at + 4]), int(statement[at + 8]))
            place = None
            for keyword in ("PLACED", "FIXED", "FIRM"):
                if keyword in statement:
                    at = statement.index(keyword)
                    if statement[at + 5] != "N":
                        raise InputError(f"pin {name} is turned {statement[at + 5]}")
                    place = (int(statement[at + 2]), int(statement[at + 3]) + bottom)
            use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
            self.pins[name] = (layer, place, use)

        self.nets = {}
        self.signal_layers = set()
        for statement in sections.get("NETS", []):
            name = statement[1]
            terms = []
            index = 2
            while index < len(statement) and statement[index] == "(":
                terms.append((statement[index + 1], statement[index + 2]))
                index += 4
            self.nets[name] = terms
            for keyword in ("ROUTED", "NEW", "FIXED"):
                for at, word in enumerate(statement):
                    if word == keyword and at + 1 < len(statement):
                        self.signal_layers.add(statement[at + 1])

        self.supply_layers = set()
        for statement in sections.get("SPECIALNETS", []):
            for at, word in enumerate(statement):
                if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(statement):
                    self.supply_layers.add(statement[at + 1])

    def microns(self, value):
        return value / self.units


def box_of(component, sizes, units):
    master, place = component
    width, height = sizes[master]
    _, x, y, orientation = place
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed block (DEF) to the floorplan and scan targets of its flow settings.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="Tcl settings files of the flow")
    parser.add_argument("--placed-utilization-min", type=float, default=None,
                        help="lowest utilization of the placed block, which gains the tree, port and hold buffers later")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lefs)
        layout = Layout(args.def_file, sizes)
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"error: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    required = ["core_width", "core_height", "core_utilization", "macro_row_halo_x", "macro_row_halo_y",
                "pin_layer", "south_pins", "min_routing_layer", "max_routing_layer", "max_supply_layer",
                "key_master", "meta_master", "scan_chains", "scan_enable_port"]
    missing = [name for name in required if name not in settings]
    if missing:
        print(f"error: settings lack {' '.join(missing)}", file=sys.stderr)
        return 2

    failures = []
    results = []

    def verdict(name, faults, detail):
        results.append((name, "pass" if not faults else "FAIL", detail))
        failures.extend(f"{name}: {fault}" for fault in faults[:20])

    units = layout.units
    placed = {name: item for name, item in layout.components.items() if item[1] is not None}
    unplaced = sorted(set(layout.components) - set(placed))
    macros = {name: item for name, item in placed.items() if sizes[item[0]][0] * sizes[item[0]][1] > 100}
    cells = {name: item for name, item in placed.items() if name not in macros}

    # UTILIZATION
    margin = (float(settings.get("core_margin", 0)), float(settings.get("core_margin_south", 0)))
    core_area = float(settings["core_width"]) * float(settings["core_height"])
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in cells.values())
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in macros.values())
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["core_utilization"])
    faults = []
    if unplaced:
        faults.append(f"{len(unplaced)} instances are unplaced, such as {unplaced[0]}")
    lowest = args.placed_utilization_min if args.placed_utilization_min else target - 0.01
    if not lowest <= utilization <= target + 0.08:
        faults.append(f"utilization {utilization:.3f} is not within {lowest:.2f} to {target + 0.08:.2f}")
    die_width = layout.microns(layout.die[2] - layout.die[0])
    die_height = layout.microns(layout.die[3] - layout.die[1])
    verdict("utilization", faults, f"{100 * utilization:.1f}% of a {settings['core_width']} x "
            f"{settings['core_height']} um core (die {die_width:.3f} x {die_height:.3f} um)")

    # KEEP-OUTS
    halo_x = round(float(settings["macro_row_halo_x"]) * units)
    halo_y = round(float(settings["macro_row_halo_y"]) * units)
    faults = []
    for name, item in macros.items():
        box = box_of(item, sizes, units)
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for row in layout.rows:
            row_box = (row[0], row[1], row[2], row[1] + 1)
            if overlaps(row_box, keepout):
                faults.append(f"a row at y {layout.microns(row[1])} enters the keep-out of {name}")
                break
        for other, cell in cells.items():
            if overlaps(box_of(cell, sizes, units), keepout):
                faults.append(f"{other} lies in the keep-out of {name}")
                break
    verdict("keep-outs", faults, f"{len(macros)} macros keep {settings['macro_row_halo_x']} um at the sides and "
            f"{settings['macro_row_halo_y']} um at the ends")

    # MACROS
    faults = []
    expected = {}
    for key, value in settings.items():
        if key.endswith("_orientation") and key[:-len("_orientation")] in settings:
            expected[settings[key[:-len("_orientation")]]] = value
    for pattern, orientation in expected.items():
        found = [name for name in macros if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
        if len(found) != 1:
            faults.append(f"{len(found)} macros match {pattern}")
            continue
        _, place = macros[found[0]]
        if place[0] not in ("FIXED", "FIRM"):
            faults.append(f"{found[0]} is not fixed")
        if place[3] != DEF_ORIENTATION[orientation]:
            faults.append(f"{found[0]} is {place[3]}, not {DEF_ORIENTATION[orientation]} ({orientation})")
    names = sorted(macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(box_of(macros[names[first]], sizes, units), box_of(macros[names[second]], sizes, units)):
                faults.append(f"{names[first]} overlaps {names[second]}")
    if len(expected) != len(macros):
        faults.append(f"settings give {len(expected)} macro orientations for {len(macros)} macros")
    verdict("macros", faults, f"{len(macros)} macros placed, fixed and turned as planned")

    # PINS
    faults = []
    planned = set()
    for bus in settings["south_pins"]:
        planned |= {pin for pin in layout.pins if pin == bus or re.fullmatch(re.escape(bus) + r"\[\d+\]", pin)}
    signal_pins = {name: pin for name, pin in layout.pins.items() if pin[2] not in ("POWER", "GROUND")}
    for name, (layer, place, _) in signal_pins.items():
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        if place[1] != layout.die[1]:
            faults.append(f"{name} is not on the south edge")
        if layer != settings["pin_layer"]:
            faults.append(f"{name} is on {layer}, not {settings['pin_layer']}")
    if planned != set(signal_pins):
        faults.append(f"the pin plan and the ports differ in {len(planned ^ set(signal_pins))} pins")
    verdict("pins", faults, f"{len(signal_pins)} pins on the south edge, on {settings['pin_layer']}")

    # ROUTING LAYERS
    faults = []
    top_signal = LAYER_ORDER.index(settings["max_routing_layer"])
    top_supply = LAYER_ORDER.index(settings["max_supply_layer"])
    if top_signal > LAYER_ORDER.index("M5"):
        faults.append(f"signal routing reaches {settings['max_routing_layer']}")
    for layer in layout.signal_layers:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_signal:
            faults.append(f"signal wires on {layer}")
    for layer in layout.supply_layers:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_supply:
            faults.append(f"supply wires on {layer}")
    for name, (layer, _, _) in signal_pins.items():
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_signal:
            faults.append(f"pin {name} on {layer}")
    if not layout.supply_layers:
        faults.append("no supply wires")
    supply = sorted(layout.supply_layers, key=LAYER_ORDER.index)
    verdict("routing layers", faults, f"signals {settings['min_routing_layer']} to {settings['max_routing_layer']}, "
            f"supplies on {' '.join(supply)}")

    # SCAN CHAINS
    faults = []
    chains = re.findall(r"\{(\S+)\s+(\S+)\s+(\S+)\}", settings["scan_chains"])
    loads = {}
    for net, terms in layout.nets.items():
        for instance, pin in terms:
            loads.setdefault(net, []).append((instance, pin))
    instance_nets = {}
    for net, terms in layout.nets.items():
        for instance, pin in terms:
            instance_nets[(instance, pin)] = net
    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in layout.components.items()
                   if re.match(r"(DFF|DHL|DLL|SDFL)", master)]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops are no scan flops, such as {plain_flops[0]}")

    def next_stage(net, seen):
        """Scan inputs reached from a net, through buffers and inverters."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
                continue
            master = layout.components.get(instance, ("", None))[0]
            if pin == "SI" and instance in scan_flops:
                found.append((instance, pin))
            elif re.match(r"(CK)?(BUF|INV|HB)", master) and pin == "A" and instance not in seen:
                seen.add(instance)
                found.extend(next_stage(instance_nets.get((instance, "Y")), seen))
        return found

    chained = {}
    lengths = []
    for scan_in, scan_out, _ in chains:
        net = next((net for net, terms in layout.nets.items() if ("PIN", scan_in) in terms), None)
        length = 0
        ended = False
        while net is not None:
            stages = [stage for stage in next_stage(net, set()) if stage[1] == "SI" or stage[1] == scan_out]
            flops = [stage for stage in stages if stage[1] == "SI"]
            if ("PIN", scan_out) in stages and not flops:
                ended = True
                break
            if len(flops) != 1:
                faults.append(f"chain {scan_in} splits or breaks after {length} flops")
                break
            flop = flops[0][0]
            if flop in chained:
                faults.append(f"{flop} is in chains {chained[flop]} and {scan_in}")
                break
            chained[flop] = scan_in
            length += 1
            net = instance_nets.get((flop, "QN"))
        if not ended:
            faults.append(f"chain {scan_in} does not reach {scan_out}")
        lengths.append(length)
    left_out = scan_flops - set(chained)
    if left_out:
        faults.append(f"{len(left_out)} scan flops are in no chain, such as {sorted(left_out)[0]}")
    if not chains:
        faults.append("no scan chains are set")
    elif max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths} are not balanced")
    verdict("scan chains", faults, f"{len(chains)} chains of {' '.join(map(str, lengths))} flops, "
            f"{len(scan_flops)} scan flops")

    for name, state, detail in results:
        print(f"{name:<16}{state:<6}{detail}")
    for failure in failures:
        print(f"  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
