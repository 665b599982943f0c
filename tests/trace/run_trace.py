#!/usr/bin/env python3
import argparse
import os
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.sgc_model import (BASE_REVISION, ECO_REVISION, ModelError, read_case,  # noqa: E402
                             read_trace, run_case)

CASES = ROOT / "tests" / "cases"
HARNESS = ROOT / "tests" / "trace" / "sgc_trace_tb.sv"
SHOWN_DIFFERENCES = 6
READY_WINDOW = 48
REVISIONS = {"base": BASE_REVISION, "eco": ECO_REVISION}
ECO_PREFIX = "eco_"


def write_filelist(build, rtl_folder):
    rtl = sorted(rtl_folder.glob("*.sv"))
    package = [path for path in rtl if path.name == "sgc_pkg.sv"]
    sources = (package + [path for path in rtl if path not in package]
               + sorted((ROOT / "tb" / "macros").glob("*.sv"))
               + sorted((ROOT / "tb" / "cells").glob("*.sv")) + [HARNESS])
    filelist = build / "files.f"
    filelist.write_text("".join(f"{path}\n" for path in sources))
    return filelist


def expand(command, build, filelist):
    return command.format(build=build, filelist=filelist, root=ROOT)


def run_command(command, log, timeout, cwd):
    """Run a shell command with its output in log; returns (exit code or None on time-out, seconds)."""
    started = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - started


def tail(path, lines=12):
    try:
        text = Path(path).read_text(errors="replace").splitlines()[-lines:]
    except OSError:
        return "    (no log)"
    return "\n".join("    " + line for line in text) if text else "    (empty log)"


# COMPARISON

def ready_difference(expected, actual):
    limit = min(len(expected), len(actual))
    first = next((cycle for cycle in range(limit) if expected[cycle] != actual[cycle]), None)
    if first is None:
        return []
    count = sum(expected[cycle] != actual[cycle] for cycle in range(limit))
    start = max(0, first - 8)
    stop = min(limit, start + READY_WINDOW)
    marks = "".join("^" if expected[cycle] != actual[cycle] else " " for cycle in range(start, stop))
    return [f"desc_ready differs in {count} cycles, first in cycle {first}",
            f"  cycles {start} to {stop - 1}:",
            f"    model {''.join(map(str, expected[start:stop]))}",
            f"    rtl   {''.join(map(str, actual[start:stop]))}",
            f"          {marks}"]


def verdict_difference(expected, actual):
    first = next((index for index, pair in enumerate(zip(expected, actual)) if pair[0] != pair[1]),
                 None)
    if first is None:
        if len(expected) == len(actual):
            return []
        first = min(len(expected), len(actual))
    lines = [f"verdicts differ from handshake {first} on (model {len(expected)}, rtl {len(actual)})",
             "    handshake   model cycle tag result     rtl cycle tag result"]

    def show(row):
        return f"{row[0]:6d} {row[1]:04x} {row[2]:06x}" if row else " " * 18

    for index in range(max(0, first - 2), first + SHOWN_DIFFERENCES):
        model_row = expected[index] if index < len(expected) else None
        rtl_row = actual[index] if index < len(actual) else None
        if model_row is None and rtl_row is None:
            break
        mark = "  " if model_row == rtl_row else "<>"
        lines.append(f"    {index:9d}  {show(model_row)}    {show(rtl_row)} {mark}")
    if first < len(expected):
        tag = expected[first][1]
        found = [row for row in actual if row[1] == tag]
        if found:
            lines.append(f"  model's tag {tag:04x} leaves the rtl in cycle {found[0][0]} "
                         f"with result {found[0][2]:06x}")
        else:
            lines.append(f"  model's tag {tag:04x} never leaves the rtl")
    return lines


def show_word(value):
    return "nothing" if value is None else f"{value:08x}"


def compare(case, expected, actual):
    problems = list(actual.errors)
    last = case.phases[-1].cycles
    if actual.cycles is None:
        problems.append("trace has no end line: the simulation stopped early")
    elif actual.cycles != last:
        problems.append(f"trace ends after {actual.cycles} cycles, the case has {last}")
    if len(actual.phases) != len(case.phases):
        problems.append(f"trace has {len(actual.phases)} phases, the case has {len(case.phases)}")
    for number, (phase, model_phase, rtl_phase) in enumerate(zip(case.phases, expected.phases,
                                                                 actual.phases)):
        label = f"phase {number}: " if len(case.phases) > 1 else ""
        if len(rtl_phase.ready) != phase.cycles:
            problems.append(f"{label}trace has desc_ready for {len(rtl_phase.ready)} of "
                            f"{phase.cycles} cycles")
        problems += [label + line for line in ready_difference(model_phase.ready, rtl_phase.ready)]
        problems += [label + line
                     for line in verdict_difference(model_phase.verdicts, rtl_phase.verdicts)]
    if expected.ctrl != actual.ctrl:
        problems.append(f"CTRL reads back {show_word(actual.ctrl)}; the model has {show_word(expected.ctrl)}")
    if expected.status is not None:
        if actual.status is None:
            problems.append("trace has no CORE_STATUS line")
        elif actual.status != expected.status:
            problems.append(f"after the run CORE_STATUS, DROP_COUNT are {actual.status[0]:08x}, "
                            f"{actual.status[1]:08x}; the model has {expected.status[0]:08x}, "
                            f"{expected.status[1]:08x}")
    return problems


def run_one(path, command, work, timeout, revision):
    case = read_case(path)
    folder = work / case.name
    folder.mkdir(parents=True, exist_ok=True)
    trace_path = folder / "trace.txt"
    log = folder / "sim.log"
    trace_path.unlink(missing_ok=True)

    line = f"{command} +case={shlex.quote(str(path))} +trace={shlex.quote(str(trace_path))}"
    code, seconds = run_command(line, log, timeout, folder)
    expected, _ = run_case(case, revision)

    if code is None:
        return case.name, seconds, [f"simulation timed out after {timeout} s", tail(log)]
    problems = []
    if code != 0:
        problems.append(f"simulator exited with {code}")
    if not trace_path.exists():
        problems += ["no trace written", tail(log)]
        return case.name, seconds, problems
    problems += compare(case, expected, read_trace(trace_path))
    if code != 0:
        problems.append(tail(log))
    return case.name, seconds, problems


def main():
    parser = argparse.ArgumentParser(
        description="Run the trace cases on the RTL and compare them with the reference model.",
        epilog="Commands may use {filelist} (written by this script), {build} and {root}. "
               "The simulation command gets +case=FILE +trace=FILE appended.")
    parser.add_argument("cases", nargs="*", type=Path,
                        help="case files (default: the revision's cases in tests/cases)")
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="base",
                        help="design revision that the model follows; eco adds the eco_* cases")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default: rtl)")
    parser.add_argument("--sim-cmd", default=os.environ.get("SIM_CMD"),
                        help="simulation command (default: $SIM_CMD)")
    parser.add_argument("--build-cmd", default=os.environ.get("SIM_BUILD_CMD"),
                        help="command run once before the cases (default: $SIM_BUILD_CMD)")
    parser.add_argument("--build", type=Path,
                        help="work folder (default: build/trace, or build/eco/trace for eco)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for each simulation")
    args = parser.parse_args()

    if not args.sim_cmd:
        parser.error("no simulation command: give --sim-cmd or set SIM_CMD")
    revision = REVISIONS[args.revision]
    cases = [path.resolve() for path in args.cases] or sorted(
        path for path in CASES.glob("*.case")
        if args.revision == "eco" or not path.name.startswith(ECO_PREFIX))
    if not cases:
        print("no cases found", file=sys.stderr)
        return 1
    missing = [str(path) for path in cases if not path.is_file()]
    if missing:
        print(f"missing cases: {' '.join(missing)}", file=sys.stderr)
        return 1

    rtl_folder = args.rtl.resolve()
    if not any(rtl_folder.glob("*.sv")):
        print(f"no RTL in {rtl_folder}", file=sys.stderr)
        return 1
    if args.build is None:
        args.build = ROOT / "build" / ("trace" if args.revision == "base" else "eco/trace")
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    filelist = write_filelist(build, rtl_folder)
    started = time.monotonic()

    if args.build_cmd:
        command = expand(args.build_cmd, build, filelist)
        print(f"build: {command}")
        code, seconds = run_command(command, build / "build.log", args.timeout, build)
        if code != 0:
            print(f"build failed ({'time-out' if code is None else f'exit {code}'}) "
                  f"after {seconds:.0f} s\n{tail(build / 'build.log', 30)}")
            return 1

    command = expand(args.sim_cmd, build, filelist)
    print(f"simulate: {command}")
    print(f"revision {args.revision}, RTL in {rtl_folder}, {len(cases)} cases")
    work = build / "run"
    failed = 0
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = [pool.submit(run_one, path, command, work, args.timeout, revision)
                for path in cases]
        for path, job in zip(cases, jobs):
            try:
                name, seconds, problems = job.result()
            except (ModelError, OSError) as error:
                name, seconds, problems = path.stem, 0.0, [f"error: {error}"]
            print(f"{'PASS' if not problems else 'FAIL'} {name} ({seconds:.1f} s)")
            for problem in problems:
                print(f"  {problem}")
            failed += bool(problems)

    print(f"run time {time.monotonic() - started:.0f} s")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
