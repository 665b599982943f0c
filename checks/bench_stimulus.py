#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BUILD_LIMIT_S = 900
RUN_LIMIT_S = 300


def expectations(case):
    messages = [line[len("expect: "):].strip() for line in case.read_text().splitlines() if line.startswith("expect: ")]
    if not messages:
        raise SystemExit(f"error: {case}: no 'expect:' line")
    return messages


def build(name, tb, args):
    """Copy the patched bench, apply the case to it and compile it. Returns (binary, problem)."""
    folder = args.work / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(tb, folder / "tb")
    if name != "unchanged":
        applied = subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "--no-backup-if-mismatch",
                                  "-i", str((args.cases / f"{name}.patch").resolve())], capture_output=True, text=True)
        if applied.returncode != 0:
            return None, f"the case does not apply: {(applied.stdout + applied.stderr).strip()}"
    files = args.rtl + args.models + [str(folder / "tb" / "sgc_tb_pkg.sv"), str(folder / "tb" / "sgc_tb.sv")]
    command = args.build.format(dir=folder / "obj", files=" ".join(files))
    with open(folder / "build.log", "w") as log:
        try:
            compiled = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT_S)
        except subprocess.TimeoutExpired:
            return None, f"the build timed out after {BUILD_LIMIT_S} s"
    binary = folder / "obj" / "bench"
    if compiled.returncode != 0 or not binary.exists():
        return None, f"the build failed (exit {compiled.returncode}, {folder / 'build.log'})"
    return binary, None


def run(binary, period, args):
    """Run the test at one clk period. Returns (failure lines, passed, problem)."""
    log = binary.parent.parent / f"run_{period}.log"
    command = [str(binary), f"+test={args.test}", f"+period_ns={period}", "+seed=1"]
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired:
        return [], False, f"the run at {period} ns timed out after {RUN_LIMIT_S} s"
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL ")]
    passed = "BENCH PASS" in lines
    if passed == bool(failures) or (done.returncode != 0 and not failures):
        return failures, passed, f"the run at {period} ns ended without one verdict (exit {done.returncode}, {log})"
    return failures, passed, None


def judge(name, tb, args):
    binary, problem = build(name, tb, args)
    if problem:
        return [f"{name}: {problem}"], []
    errors = []
    notes = []
    for period in args.periods:
        failures, passed, problem = run(binary, period, args)
        if problem:
            errors.append(f"{name}: {problem}")
        elif name == "unchanged":
            if not passed:
                errors.append(f"{name}: the patched bench fails at {period} ns: {failures[0]}")
            else:
                notes.append(f"{name}: passes at {period} ns")
        elif passed:
            errors.append(f"{name}: the broken stimulus passed at {period} ns")
        else:
            for message in expectations(args.cases / f"{name}.patch"):
                found = [line for line in failures if message in line]
                if found:
                    notes.append(f"{name}: fails as expected at {period} ns: {found[0]}")
                else:
                    errors.append(f"{name}: at {period} ns no failure says '{message}'; first: {failures[0]}")
    return errors, notes


def main():
    parser = argparse.ArgumentParser(description="each broken stimulus case must make the patched bench fail its "
                                     "own check, and the unchanged bench must pass")
    parser.add_argument("--tb", type=Path, required=True, help="folder of the patched bench")
    parser.add_argument("--cases", type=Path, required=True)
    parser.add_argument("--pattern", default="stimulus_*.patch")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--build", required=True, help="compile command with {dir} and {files}")
    parser.add_argument("--test", default="fast_path_resets")
    parser.add_argument("--periods", type=float, nargs="+", default=[1.25, 1.0])
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    names = sorted(case.name[:-len(".patch")] for case in args.cases.glob(args.pattern))
    if not names:
        raise SystemExit(f"error: no cases {args.pattern} in {args.cases}")
    args.work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: judge(name, args.tb, args), ["unchanged"] + names))
    errors = [error for found, _ in results for error in found]
    for _, notes in results:
        for note in notes:
            print(note)
    for error in errors:
        print(f"error: {error}")
    if errors:
        sys.exit(1)
    print(f"stimulus checks: {len(names)} broken cases fail as expected at {' and '.join(map(str, args.periods))} ns")


if __name__ == "__main__":
    main()
