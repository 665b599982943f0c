#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def drop_ports(source, target, ports):
    """Copies a netlist, with the given output ports of its first module turned into wires."""
    with open(source) as handle:
        text = handle.read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(r"\b" + re.escape(port) + r"\s*,\s*", "", header, count=1)
        if not count:
            header, count = re.subn(r",\s*" + re.escape(port) + r"\b", "", header, count=1)
        body, declared = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2",
                                 body, count=1, flags=re.MULTILINE)
        if not count or not declared:
            sys.exit(f"error: port {port} not found in {source}")
    with open(target, "w") as handle:
        handle.write(header + body)


def main():
    parser = argparse.ArgumentParser(description="Proves a gate netlist of a block equal to its RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="folder of the synthesis stages")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of the comparison")
    parser.add_argument("--ignored-cell", action="append", default=["TAPCELL_ASAP7_75t_*"])
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "6")))
    parser.add_argument("--sources", nargs="+", required=True)
    args = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its own folder, so they go one folder below it.
    workdir = os.path.realpath(args.workdir)
    if workdir != os.path.abspath(args.workdir):
        sys.exit(f"error: {args.workdir} goes through a link")
    inputs = os.path.join(workdir, "in")
    outputs = os.path.join(workdir, "out")
    shutil.rmtree(workdir, ignore_errors=True)
    os.makedirs(inputs)
    os.makedirs(outputs)

    reference = [
        "gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(args.threads),
    ]
    for lib in args.libs:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    reference += args.sources
    print(" ".join(reference), flush=True)
    if subprocess.run(reference).returncode:
        sys.exit("error: the reference could not be written")

    drop_ports(args.netlist, os.path.join(inputs, "net.v"), args.remove_port)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    with open(os.path.join(inputs, "ref.findings")) as handle:
        findings = handle.read()
    unknowns = any(re.match(r"(x|undriven|full_case|parallel_case)\b", line) for line in findings.splitlines())

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if unknowns else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        f"constants: {{{constants}}}",
        "ignored_cells: [" + ", ".join(f"'{cell}'" for cell in args.ignored_cell) + "]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    with open(os.path.join(workdir, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Only exit code 0 is a proof; 2 is no answer and can hide a real fault.
    print(f"eqcheck --config job.yaml (in {workdir})", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=workdir)
    print(f"eqcheck exit code {result.returncode}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
