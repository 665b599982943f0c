#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SESSION = Path(__file__).resolve().parent / "handoff_sdc.tcl"
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "handoff"))
from clock_gates import open_clock_gates  # noqa: E402

# Words that start Tcl logic rather than a constraint
TCL_WORDS = {"source", "if", "for", "foreach", "while", "proc", "set", "unset", "eval", "uplevel", "upvar", "global",
             "namespace", "package", "expr", "lappend", "lassign", "catch", "info", "return", "switch", "variable"}

REPORT_LINE = re.compile(r"^(\S+)\s+(setup|hold)\s+worst slack\s+(.*)$")
FIGURE = re.compile(r"^(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) \((\S+)\)$")


class CheckError(Exception):
    pass


def commands(text):
    """The SDC's commands, continuation lines joined, with the line each starts on."""
    found, pending, start = [], "", 0
    for number, line in enumerate(text.splitlines(), start=1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        found.append((start, pending + line))
        pending = ""
    if pending:
        raise CheckError(f"the command on line {start} is never closed")
    return found


def tcl_logic(sdc):
    """Lines that source a file, read a variable or run Tcl control flow."""
    faults = []
    for number, command in commands(Path(sdc).read_text()):
        plain = command
        while True:
            shorter = re.sub(r"\{[^{}]*\}", "", plain)
            if shorter == plain:
                break
            plain = shorter
        word = command.split()[0]
        if word in TCL_WORDS or "$" in plain or "::" in plain:
            faults.append(f"line {number}: {command[:80]}")
    return faults


def between(lines, name):
    try:
        first = lines.index(f"handoff: {name} messages begin")
        last = lines.index(f"handoff: {name} messages end")
    except ValueError:
        raise CheckError(f"the session printed no {name} messages")
    return [line for line in lines[first + 1:last] if line.strip()]


def run_session(args, corner, libs, log):
    environment = dict(os.environ, HANDOFF_LIBS=" ".join(libs), HANDOFF_NETLIST=args.netlist,
                       HANDOFF_DESIGN=args.design, HANDOFF_SPEF=args.spef, HANDOFF_SDC=args.sdc)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SESSION)]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    faults = []
    for line in lines:
        if line.startswith("handoff: sdc stopped:"):
            faults.append(f"reading the SDC at {corner} stopped: {line.split(':', 2)[2].strip()}")
    if result.returncode != 0:
        faults.append(f"the session at {corner} ended with code {result.returncode} (see {log})")
        return faults, {}

    warnings = between(lines, "sdc")
    if warnings:
        faults.append(f"{len(warnings)} messages reading the SDC at {corner}, the first: {warnings[0].strip()}")
    unconstrained = between(lines, "setup")
    if unconstrained:
        faults.append(f"the timing setup at {corner} is incomplete: "
                      + "; ".join(line.strip() for line in unconstrained[:3]))

    figures = {}
    for check in ("setup", "hold"):
        found = [line for line in lines if line.startswith(f"handoff: {check} worst slack ")]
        if len(found) != 1:
            raise CheckError(f"the session at {corner} printed {len(found)} {check} figures, not one (see {log})")
        value = found[0].rsplit(" ", 1)[1]
        try:
            figures[check] = float(value)
        except ValueError:
            raise CheckError(f"the {check} figure at {corner} is '{value}', not a number (see {log})")
    return faults, figures


def reference_figures(report):
    """{(corner, check): slack} from a corners report of the flow, such as the final stage's."""
    try:
        lines = Path(report).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {report}: {error.strerror}")
    figures = {}
    for line in lines:
        match = REPORT_LINE.match(line.strip())
        if not match:
            continue
        corner, check, text = match.groups()
        value = FIGURE.match(text.strip())
        if not value:
            raise CheckError(f"{report}: can't read the {corner} {check} figure '{text.strip()}'")
        figures[(corner.upper(), check)] = float(value.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Reads a hand-off SDC in a plain timing session on the hand-off "
                                     "views and compares its worst slack with the flow's.")
    parser.add_argument("--name", required=True, help="revision, level and mode, for the verdict")
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True, metavar="LIB")
    parser.add_argument("--fast-libs", nargs="+", required=True, metavar="LIB")
    parser.add_argument("--reference", required=True, help="the flow's corners report of the same database")
    parser.add_argument("--reference-name", default="flow", help="how the verdict names the reference")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference of slack, in ps")
    parser.add_argument("--open-clock-gates", action="store_true",
                        help="read the clock gates with their enabled fall unconditional, as shift mode needs")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    try:
        if not Path(args.sdc).is_file():
            raise CheckError(f"no SDC at {args.sdc}")
        faults += [f"the SDC holds Tcl logic at {fault}" for fault in tcl_logic(args.sdc)]
        reference = reference_figures(args.reference)
        stem = Path(args.sdc).name
        libraries = work / f"{stem}.liberty"
        libraries.mkdir(exist_ok=True)
        slow_libs, fast_libs = args.slow_libs, args.fast_libs
        if args.open_clock_gates:
            slow_libs = [open_clock_gates(lib, libraries) for lib in slow_libs]
            fast_libs = [open_clock_gates(lib, libraries) for lib in fast_libs]
        slow_faults, slow = run_session(args, "SS", slow_libs, work / f"{stem}.SS.log")
        fast_faults, fast = run_session(args, "FF", fast_libs, work / f"{stem}.FF.log")
        faults += slow_faults + fast_faults
    except (CheckError, OSError, ValueError) as error:
        print(f"hand-off SDC {args.name}: FAIL, {error}")
        return 1

    compared = []
    for corner, check, figures in (("SS", "setup", slow), ("FF", "hold", fast)):
        if check not in figures:
            continue
        if (corner, check) not in reference:
            faults.append(f"{args.reference} has no {corner} {check} figure")
            continue
        ours, theirs = figures[check], reference[(corner, check)]
        compared.append(f"{check} at {corner} {ours:.2f} ps ({args.reference_name} {theirs:.1f})")
        if abs(ours - theirs) > args.tolerance:
            faults.append(f"{check} at {corner} reads {ours:.2f} ps against {theirs:.1f} ps in the "
                          f"{args.reference_name}, {abs(ours - theirs):.2f} ps apart, over {args.tolerance:g} ps")
    if faults:
        print(f"hand-off SDC {args.name}: FAIL, {'; '.join(faults)}")
        return 1
    print(f"hand-off SDC {args.name}: pass, {', '.join(compared)}, read without messages, every endpoint "
          "constrained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
