#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist  # noqa: E402
import simulation  # noqa: E402

CHECKED_BITS = 128
SHIFT_HALF_PERIOD_NS = 5
PASSING = re.compile(r"^chain (\d+) length (\d+) inverted ([01]): pass$", re.M)
SUMMARY = re.compile(r"^scan shift: (\d+) of (\d+) chains pass$", re.M)


class ChainError(Exception):
    pass


# CELL MODELS

def read_kit(paths):
    """Port lists of the kit's cell models: {module: [(direction, port), ...]} in header order."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports = [port.strip() for port in header.split(",") if port.strip()]
            cells[name] = [(directions.get(port), port) for port in ports]
    return cells


def model_names(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def write_wrappers(path, masters, kit, defined):
    """Modules for the LVT and SLVT cells, each around the kit's RVT model of the same function.

    The kit ships its Verilog for RVT only, and the flavours differ in timing alone. Physical cells with no
    model become empty modules.
    """
    lines = ["`timescale 1ns / 1ps", ""]
    missing = []
    for master in sorted(masters):
        if master in defined or master in kit:
            continue
        flavour = netlist.vt_flavour(master)
        base = master[:-len(flavour)] + "R" if flavour else None
        if base in kit:
            ports = kit[base]
            lines.append(f"module {master} ({', '.join(port for _, port in ports)});")
            lines += [f"  {direction} {port};" for direction, port in ports]
            connections = ", ".join(f".{port}({port})" for _, port in ports)
            lines += [f"  {base} model ({connections});", "endmodule", ""]
        elif netlist.PHYSICAL.match(master):
            lines += [f"module {master};", "endmodule", ""]
        else:
            missing.append(master)
    if missing:
        raise ChainError(f"no simulation model for {' '.join(missing)}")
    Path(path).write_text("\n".join(lines))


# CHAIN TRACE

class Design:
    """One module's nets, merged through its assigns, and the instance pins on each."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.join(first, second)
        self.pins = {}
        self.nets = {}
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for bit, net in enumerate(reversed(bits)):
                    root = self.find(net)
                    self.pins.setdefault(root, []).append((index, pin, bit))
                    self.nets[(index, pin, bit)] = root

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def master(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]


def is_scan_flop(master):
    return master.startswith("SDF")


def next_stages(design, net, end, blocks, seen, inverted):
    """Scan inputs reached from a net through buffers and inverters: [(kind, index, bit, inverted)]."""
    found = [("port", None, 0, inverted)] if net == end else []
    for index, pin, bit in design.pins.get(net, []):
        master = design.master(index)
        if is_scan_flop(master) and pin == "SI":
            found.append(("flop", index, bit, inverted))
        elif master in blocks and pin == "scan_in":
            found.append(("block", index, bit, inverted))
        elif re.match(r"(CK)?(BUF|HB|INV)", master) and pin == "A" and index not in seen:
            seen.add(index)
            onward = design.nets.get((index, "Y", 0))
            if onward is not None:
                found += next_stages(design, onward, end, blocks, seen, inverted ^ ("INV" in master))
    return found


def trace_chain(design, chain, blocks, chained):
    """Length and inversion of chain scan_in[chain] to scan_out[chain], or a fault."""
    ranged = "scan_in" in design.module.ranges
    net = design.find(f"scan_in[{chain}]" if ranged else "scan_in")
    end = design.find(f"scan_out[{chain}]" if ranged else "scan_out")
    length = 0
    inverted = False
    while True:
        stages = next_stages(design, net, end, blocks, set(), False)
        if len(stages) != 1:
            where = f"after {length} flops" if length else "at its input"
            return f"chain {chain} {'splits' if stages else 'is cut'} {where}"
        kind, index, bit, through = stages[0]
        if kind == "port":
            return length, inverted ^ through
        if kind == "flop":
            if index in chained:
                return f"{design.name(index)} is in chains {chained[index]} and {chain}"
            chained[index] = chain
            length += 1
            inverted ^= not through
            net = design.nets.get((index, "QN", 0))
        else:
            inner_length, inner_inverted = blocks[design.master(index)][bit]
            length += inner_length
            inverted ^= through ^ inner_inverted
            net = design.nets.get((index, "scan_out", bit))
        if net is None:
            return f"chain {chain} ends at an open pin after {length} flops"


def trace(module, blocks):
    """Length and inversion of each chain scan_in[i] to scan_out[i]; blocks give their own chains."""
    if module.width("scan_in") != module.width("scan_out") or "scan_in" not in module.directions:
        raise ChainError(f"{module.name} has no matching scan_in and scan_out ports")
    design = Design(module)
    chained = {}
    chains = []
    faults = []
    for chain in range(module.width("scan_in")):
        found = trace_chain(design, chain, blocks, chained)
        if isinstance(found, str):
            faults.append(found)
        elif found[0] == 0:
            faults.append(f"chain {chain} holds no flop")
        else:
            chains.append(found)
    flops = {index for index, (master, _, _) in enumerate(module.instances) if is_scan_flop(master)}
    left_out = flops - set(chained)
    if left_out and not faults:
        faults.append(f"{len(left_out)} scan flops of {module.name} are in no chain, "
                      f"such as {design.name(min(left_out))}")
    return chains, faults


# TESTBENCH

def write_testbench(path, module, chains, clocks, scan_enable):
    count = len(chains)
    longest = max(length for length, _ in chains)
    lengths = ", ".join(str(length) for length, _ in chains)
    inversion = "".join("1" if inverted else "0" for _, inverted in reversed(chains))
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = module.width(port)
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port == scan_enable:
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}()")
    instance = f"  {module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );"
    text = f"""`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CHECKED = {CHECKED_BITS};
  localparam int CYCLES = {longest + CHECKED_BITS};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inversion};

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [15:0] pattern [CHAINS];

{instance}

  always #{SHIFT_HALF_PERIOD_NS} shift_clock = ~shift_clock;

  // MEASURED LENGTH
  function automatic string measure(int chain);
    for (int delay = 1; delay + CHECKED <= CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = 0; cycle < CHECKED && match; cycle++) begin
          match = seen[cycle + delay][chain] === (sent[cycle][chain] ^ polarity[0]);
        end
        if (match) begin
          return $sformatf("the pattern comes out after %0d cycles, inverted %0d", delay, polarity);
        end
      end
    end
    return "the pattern never comes out";
  endfunction

  initial begin
    int passed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 16'hace1 ^ 16'(chain * 16'h1f35);
    end

    // SHIFT
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {{pattern[chain][0] ^ pattern[chain][2] ^ pattern[chain][3] ^ pattern[chain][5],
                          pattern[chain][15:1]}};
      end
      sent[cycle] = scan_in;
    end

    // COMPARE
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int cycle = 0; cycle < CHECKED; cycle++) begin
        if (seen[cycle + LENGTH[chain]][chain] !== (sent[cycle][chain] ^ INVERTED[chain])) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        passed++;
        $display("chain %0d length %0d inverted %0d: pass", chain, LENGTH[chain], INVERTED[chain]);
      end else begin
        $display("chain %0d length %0d inverted %0d: fail, %0d of %0d bits wrong, %s", chain, LENGTH[chain],
                 INVERTED[chain], wrong, CHECKED, measure(chain));
      end
    end
    $display("scan shift: %0d of %0d chains pass", passed, CHAINS);
    if (passed != CHAINS) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs="*", default=[], metavar="NETLIST",
                        help="netlists of hardened blocks that the level instantiates")
    parser.add_argument("--kit-cells", nargs="+", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--models", nargs="*", default=[], help="own models of macros and cells")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--sim-cmd", required=True, help="simulator command with {filelist} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--log-limit", type=int, default=2_000_000)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # CHAINS
    try:
        blocks = {}
        block_modules = []
        masters = set()
        for path in args.block:
            for module in netlist.read(path).values():
                chains, faults = trace(module, blocks)
                for chain, (length, inverted) in enumerate(chains):
                    print(f"{module.name} chain {chain} length {length} inverted {int(inverted)}")
                if faults:
                    raise ChainError("; ".join(faults))
                blocks[module.name] = chains
                block_modules.append(module)
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            raise ChainError(f"{args.netlist} has no module {args.top}")
        top = modules[args.top]
        chains, faults = trace(top, blocks)
        if faults:
            raise ChainError("; ".join(faults))
        for module in block_modules + [top]:
            masters |= {master for master, _, _ in module.instances}

        # SIMULATION FILES
        kit = read_kit(args.kit_cells)
        defined = model_names(args.models) | set(blocks) | {args.top}
        wrappers = work / "cell_flavours.v"
        write_wrappers(wrappers, masters, kit, defined)
    except (OSError, netlist.NetlistError, ChainError, ValueError, IndexError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    for chain, (length, inverted) in enumerate(chains):
        print(f"{args.top} chain {chain} length {length} inverted {int(inverted)}")
    testbench = work / "scan_shift_tb.sv"
    write_testbench(testbench, top, chains, set(args.clocks), args.scan_enable)
    sources = ([wrappers] + [Path(path).resolve() for path in args.kit_cells + args.models + args.block]
               + [Path(args.netlist).resolve(), testbench])
    filelist = work / "files.f"
    filelist.write_text("".join(f"{path}\n" for path in sources))

    # RUN
    log = work / "scan_shift.log"
    command = args.sim_cmd.format(filelist=filelist, top="scan_shift_tb")
    code, seconds, problem = simulation.run(command, log, args.timeout, args.log_limit, work)
    text = log.read_text(errors="replace")
    results = [line for line in text.splitlines() if line.startswith("chain ")]
    print("\n".join(results))
    passing = {int(match.group(1)): (int(match.group(2)), match.group(3) == "1")
               for match in PASSING.finditer(text)}
    summary = SUMMARY.search(text)
    faults = []
    if problem:
        faults.append(f"simulation {problem}")
    if code != 0:
        faults.append(f"simulator exited with {code}")
    if not summary:
        faults.append("the simulation printed no summary")
    for chain, expected in enumerate(chains):
        if passing.get(chain) != expected:
            faults.append(f"chain {chain} does not return its pattern")
    print(f"simulation took {seconds:.0f} s, log {log}")
    if faults:
        if not results:
            print(simulation.tail(log))
        for fault in faults:
            print(f"error: {fault}", file=sys.stderr)
        return 1
    print(f"scan shift of {args.top}: {len(chains)} chains pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
