#!/usr/bin/env python3
import argparse
import re
import struct
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDF\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
STANDARD_CELL = re.compile(r"^(\s*\w+?_ASAP7_75t_)L(\s)", re.M)
CONNECTION = r"\.{pin}\(\s*(\\\S+\s+|[^()\s]+)\s*\)"


def tie_pin(text, pin, which):
    """Ties one pin of one scan flop to 0; which is a share of the way through the netlist's scan flops."""
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        raise ValueError("the netlist has no scan flops")
    flop = flops[int(which * (len(flops) - 1))]
    body, count = re.subn(CONNECTION.format(pin=pin), f".{pin}(1'b0)", flop.group(2))
    if count != 1:
        raise ValueError(f"{flop.group(1)} has no {pin} connection")
    print(f"{pin} of {flop.group(1).strip()} tied to 0")
    return text[:flop.start(2)] + body + text[flop.end(2):]


def more_slvt(text):
    """Turns every other LVT cell into its SLVT twin."""
    counter = iter(range(1 << 30))
    changed = STANDARD_CELL.sub(lambda match: match.group(1) + ("SL" if next(counter) % 2 == 0 else "L")
                                + match.group(2), text)
    return changed


def move_pin(text, pin, edge):
    """Moves a pin of a DEF, keeping its shape, to the die's west or north edge."""
    die = [int(number) for number in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)",
                                                text).groups()]
    statement = re.search(r"^\s*- " + re.escape(pin) + r" \+ NET .*?;", text, re.M | re.S)
    if not statement:
        raise ValueError(f"the DEF has no pin {pin}")
    old = statement.group(0)
    shape = [int(number) for number in
             re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", old).groups()]
    place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", old)
    x, y = int(place.group(2)), int(place.group(3))
    if edge == "west":
        x = die[0] - min(shape[0], shape[2])
    else:
        y = die[3] - max(shape[1], shape[3])
    new = old[:place.start()] + f"{place.group(1)} ( {x} {y} )" + old[place.end():]
    print(f"{pin} moved to ( {x} {y} ) on the {edge} edge")
    return text.replace(old, new, 1)


def force_unknown(text, signal):
    """Forces a module output to X some cycles after the core reset ends, in a copy of the RTL."""
    end = text.rindex("endmodule")
    block = (f"  initial begin\n    wait (rst_n === 1'b1);\n    repeat (20) @(posedge clk);\n"
             f"    force {signal} = 1'bx;\n  end\n\n")
    print(f"{signal} forced to X after the core reset")
    return text[:end] + block + text[end:]


def double_structure(data, name):
    """Gives one structure of a GDS each of its elements twice, as a second read into the same cell does."""
    position = 0
    inside = False
    element_start = None
    elements = []
    end = None
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"broken record at byte {position}")
        if record == 0x0606:
            inside = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace") == name
        elif inside and record in (0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x2D00):
            element_start = position
        elif inside and record == 0x1100 and element_start is not None:
            elements.append(data[element_start:position + length])
            element_start = None
        elif inside and record == 0x0700:
            end = position
            break
        position += length
    if end is None or not elements:
        raise ValueError(f"the GDS has no structure {name} with elements")
    print(f"{len(elements)} elements of {name} written twice")
    return data[:end] + b"".join(elements) + data[end:]


def drop_spef_net(text):
    """Drops the parasitics of one net that has a driver and loads, about halfway through a SPEF."""
    nets = list(re.finditer(r"^\*D_NET (\S+) .*?^\*END\s*$\n?", text, re.M | re.S))
    if not nets:
        raise ValueError("the SPEF has no *D_NET section")
    candidates = [net for net in nets if len(re.findall(r"^\*[IP] ", net.group(0), re.M)) >= 3]
    if not candidates:
        raise ValueError("the SPEF has no net with a driver and two loads")
    net = candidates[len(candidates) // 2]
    name = net.group(1)
    mapped = re.search(r"^" + re.escape(name) + r"\s+(\S+)", text, re.M) if name.startswith("*") else None
    print(f"parasitics of net {mapped.group(1) if mapped else name} dropped")
    return text[:net.start()] + text[net.end():]


def tighten_clock(text, clock, period):
    """Gives one clock of an SDC a shorter period."""
    changed, count = re.subn(r"^(create_clock -name " + re.escape(clock) + r" -period )\S+", rf"\g<1>{period}",
                             text, flags=re.M)
    if count != 1:
        raise ValueError(f"the SDC has {count} definitions of clock {clock}, not one")
    print(f"clock {clock} given a period of {period}")
    return changed


def clock_latency(text, clock, latency):
    """Adds a source latency to one clock of an SDC."""
    if not re.search(r"^create_clock -name " + re.escape(clock) + r" ", text, re.M):
        raise ValueError(f"the SDC does not define clock {clock}")
    print(f"clock {clock} given a source latency of {latency}")
    return text + f"\nset_clock_latency -source {latency} [get_clocks {clock}]\n"


def hold_uncertainty(text, clock, uncertainty):
    """Raises the hold uncertainty of one clock of an SDC, as a later command overrides the earlier one."""
    if not re.search(r"^create_clock -name " + re.escape(clock) + r" ", text, re.M):
        raise ValueError(f"the SDC does not define clock {clock}")
    print(f"clock {clock} given a hold uncertainty of {uncertainty}")
    return text + f"\nset_clock_uncertainty -hold {uncertainty} [get_clocks {clock}]\n"


def slow_view_outputs(text, delay):
    """Adds a delay to every clock-to-output table of a timing view, as a view written with a driving cell on
    the clock port reads."""
    unit = re.search(r'^\s*time_unit\s*:\s*"1(ps|ns)"\s*;', text, re.M)
    if not unit:
        raise ValueError("the view has no time unit of 1ps or 1ns")
    step = float(delay) / (1000.0 if unit.group(1) == "ns" else 1.0)
    lines, tables, rising, table, values = text.split("\n"), 0, False, False, False
    for number, line in enumerate(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            rising = False
        elif re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line):
            rising = True
        elif rising and re.match(r"\s*cell_(rise|fall)\s*\(", line):
            table = True
            tables += 1
        if table and re.match(r"\s*values\s*\(", line):
            values = True
        if values:
            lines[number] = re.sub(r'"[^"]*"', lambda quoted: '"' + ",".join(
                f"{float(value) + step:.6g}" for value in quoted.group(0).strip('"').split(",")) + '"', line)
            if ");" in line:
                table = values = False
    if not tables:
        raise ValueError("the view has no clock-to-output table")
    print(f"{tables} clock-to-output tables given {delay} more")
    return "\n".join(lines)


def fast_view_output(text, pin, delay):
    """Takes a delay off the clock-to-output tables of one output pin of a timing view."""
    unit = re.search(r'^\s*time_unit\s*:\s*"1(ps|ns)"\s*;', text, re.M)
    if not unit:
        raise ValueError("the view has no time unit of 1ps or 1ns")
    step = float(delay) / (1000.0 if unit.group(1) == "ns" else 1.0)
    start = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text, re.M)
    if not start:
        raise ValueError(f"the view has no pin {pin}")
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    lines, tables = text[start.start():end].split("\n"), 0
    rising = table = values = False
    for number, line in enumerate(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            rising = False
        elif re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line):
            rising = True
        elif rising and re.match(r"\s*cell_(rise|fall)\s*\(", line):
            table = True
            tables += 1
        if table and re.match(r"\s*values\s*\(", line):
            values = True
        if values:
            lines[number] = re.sub(r'"[^"]*"', lambda quoted: '"' + ",".join(
                f"{float(value) - step:.6g}" for value in quoted.group(0).strip('"').split(",")) + '"', line)
            if ");" in line:
                table = values = False
    if not tables:
        raise ValueError(f"pin {pin} of the view has no clock-to-output table")
    print(f"{tables} clock-to-output tables of {pin} given {delay} less")
    return text[:start.start()] + "\n".join(lines) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes a broken copy of a netlist, DEF, RTL, GDS, SPEF, SDC or Liberty file.")
    parser.add_argument("fault", choices=["cut-chain", "scan-enable-low", "more-slvt", "move-pin", "force-x",
                                          "double-structure", "drop-spef-net", "tighten-clock", "clock-latency",
                                          "hold-uncertainty", "slow-view-outputs", "fast-view-output"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--name", help="the pin, signal or clock to move, force or change")
    parser.add_argument("--value", help="the new period, latency or uncertainty, in the SDC's unit, or the delay "
                        "in ps that slow-view-outputs adds or fast-view-output takes off")
    parser.add_argument("--edge", choices=["west", "north"], default="west")
    args = parser.parse_args()

    try:
        if args.fault == "double-structure":
            data = double_structure(Path(args.source).read_bytes(), args.name)
            Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
            Path(args.copy).write_bytes(data)
            return 0
        text = Path(args.source).read_text()
        if args.fault == "cut-chain":
            text = tie_pin(text, "SI", 0.5)
        elif args.fault == "scan-enable-low":
            text = tie_pin(text, "SE", 0.25)
        elif args.fault == "more-slvt":
            text = more_slvt(text)
        elif args.fault == "move-pin":
            text = move_pin(text, args.name, args.edge)
        elif args.fault == "drop-spef-net":
            text = drop_spef_net(text)
        elif args.fault == "tighten-clock":
            text = tighten_clock(text, args.name, args.value)
        elif args.fault == "clock-latency":
            text = clock_latency(text, args.name, args.value)
        elif args.fault == "hold-uncertainty":
            text = hold_uncertainty(text, args.name, args.value)
        elif args.fault == "slow-view-outputs":
            text = slow_view_outputs(text, args.value)
        elif args.fault == "fast-view-output":
            text = fast_view_output(text, args.name, args.value)
        else:
            text = force_unknown(text, args.name)
    except (OSError, ValueError, AttributeError, struct.error) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
