#!/usr/bin/env python3
"""Gives a synthesized netlist the scan flops and chains of a routed database."""
import argparse
import csv
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def plain(name):
    """A name as the database prints it: no escapes, no Verilog escape marks."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, text):
        end = text.rindex("endmodule")
        first = next((match for match in INSTANCE.finditer(text, 0, end) if match.group(1) != "module"), None)
        if first is None:
            raise ValueError("no cell instance in the netlist")
        self.head = text[:first.start()]
        self.instances = []
        position = first.start()
        for match in INSTANCE.finditer(text, first.start(), end):
            if text[position:match.start()].strip():
                raise ValueError(f"unparsed text before {match.group(2)}: {text[position:match.start()][:80]!r}")
            pins = [(pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3))]
            self.instances.append({"cell": match.group(1), "name": match.group(2), "pins": pins})
            position = match.end()
        if text[position:end].strip():
            raise ValueError(f"unparsed text at the end: {text[position:end][:80]!r}")
        self.by_name = {plain(instance["name"]): instance for instance in self.instances}
        self.drivers = {}
        for instance in self.instances:
            for pin, net in instance["pins"]:
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (instance, pin)

    def pin(self, instance, name):
        for pin, net in instance["pins"]:
            if pin == name:
                return net
        return None

    def set_pin(self, instance, name, net):
        instance["pins"] = [(pin, value) for pin, value in instance["pins"] if pin != name] + [(name, net)]

    def clock_root(self, instance):
        """The port that clocks a flop, through clock gates and buffers."""
        net = self.pin(instance, "CLK")
        for _ in range(64):
            if net not in self.drivers:
                return net
            driver, _ = self.drivers[net]
            if driver["cell"].startswith("ICG"):
                net = self.pin(driver, "CLK")
            elif re.match(r"^(BUF|HB)", driver["cell"]):
                net = self.pin(driver, "A")
            else:
                raise ValueError(f"clock of {plain(instance['name'])} comes from {driver['cell']}")
        raise ValueError(f"clock of {plain(instance['name'])} has no root")

    def text(self, extra_wires):
        lines = [self.head.rstrip("\n")]
        for wire in extra_wires:
            lines.append(f"  wire {wire};")
        for instance in self.instances:
            pins = ",\n".join(f"    .{pin}({net})" for pin, net in instance["pins"])
            lines.append(f"  {instance['cell']} {instance['name']} (\n{pins}\n  );")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the chain record written from the routed database")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--insert", action="append", default=[],
                        help="CLOCK=SCAN_IN: new flops of this clock enter the chain of this scan input first")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(open(arguments.netlist).read())
    except (OSError, ValueError) as error:
        print(f"scan netlist: {arguments.netlist}: {error}")
        return 1

    chains = {}
    with open(arguments.chains) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            chains.setdefault((row["scan_in"], row["scan_out"]), []).append(row)
    if not chains:
        print(f"scan netlist: no chain in {arguments.chains}")
        return 1

    inserts = dict(item.split("=", 1) for item in arguments.insert)
    chained = {plain(row["instance"]) for rows in chains.values() for row in rows}
    flops = [instance for instance in netlist.instances if FLOP.match(instance["cell"])]
    new_flops = sorted((flop for flop in flops if plain(flop["name"]) not in chained),
                       key=lambda flop: plain(flop["name"]))
    missing = sorted(name for name in chained if name not in netlist.by_name)

    extra_wires = []

    def output_net(flop):
        net = netlist.pin(flop, "QN")
        if not net:
            net = f"eco_scan_{len(extra_wires)}"
            extra_wires.append(net)
            netlist.set_pin(flop, "QN", net)
        return net

    def make_scan(flop, master, previous):
        flop["cell"] = master
        netlist.set_pin(flop, "SE", arguments.scan_enable)
        netlist.set_pin(flop, "SI", previous)
        return output_net(flop)

    added = {}
    for flop in new_flops:
        root = netlist.clock_root(flop)
        if root not in inserts:
            print(f"scan netlist: new flop {plain(flop['name'])} on clock {root} has no chain (--insert)")
            return 1
        added.setdefault(inserts[root], []).append(flop)

    for (scan_in, scan_out), rows in sorted(chains.items()):
        previous = scan_in
        count = 0
        for flop in added.get(scan_in, []):
            size, flavour = FLOP.match(flop["cell"]).groups()
            previous = make_scan(flop, f"SDFHx{size}_ASAP7_75t_{flavour}", previous)
            count += 1
        for row in sorted(rows, key=lambda row: int(row["position"])):
            flop = netlist.by_name.get(plain(row["instance"]))
            if flop is None:
                continue
            if not FLOP.match(flop["cell"]):
                print(f"scan netlist: {row['instance']} is a {flop['cell']} in the netlist")
                return 1
            previous = make_scan(flop, row["master"], previous)
            count += 1
        driver = netlist.drivers.get(scan_out)
        if driver is None or not driver[0]["cell"].startswith("BUF"):
            print(f"scan netlist: {scan_out} is not driven by a buffer in the netlist")
            return 1
        netlist.set_pin(driver[0], "A", previous)
        print(f"scan netlist: chain {scan_in} -> {scan_out} has {count} flops, "
              f"{len(added.get(scan_in, []))} of them new")

    unknown = set(added) - {scan_in for scan_in, _ in chains}
    if unknown:
        print(f"scan netlist: no chain starts at {', '.join(sorted(unknown))}")
        return 1
    for name in missing:
        print(f"scan netlist: {name} is no longer in the netlist and leaves its chain")

    with open(arguments.output, "w") as file:
        file.write(netlist.text(extra_wires))
    return 0


if __name__ == "__main__":
    sys.exit(main())
