#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import simulation  # noqa: E402

TESTBENCH = Path(__file__).resolve().parent / "xprop_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Runs the RTL top from power-up X through both resets and "
                                                 "fails on any unknown control output.")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--sim-cmd", required=True, help="simulator command with {filelist} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--log-limit", type=int, default=1_000_000)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = [Path(path).resolve() for path in args.rtl]
    missing = [str(path) for path in rtl + [Path(path) for path in args.models] if not path.exists()]
    if missing:
        print(f"error: missing sources {' '.join(missing)}", file=sys.stderr)
        return 1

    # The package must come first.
    packages = [path for path in rtl if path.name.endswith("_pkg.sv")]
    sources = packages + [path for path in rtl if path not in packages]
    sources += [Path(path).resolve() for path in args.models] + [TESTBENCH]
    filelist = work / "files.f"
    filelist.write_text("".join(f"{path}\n" for path in sources))

    log = work / "xprop.log"
    command = args.sim_cmd.format(filelist=filelist, top="xprop_tb")
    code, seconds, problem = simulation.run(command, log, args.timeout, args.log_limit, work)
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("unknown:", "apb:", "desc:", "xprop:")):
            print(line)

    faults = []
    if problem:
        faults.append(f"simulation {problem}")
    if code != 0:
        faults.append(f"simulator exited with {code}")
    if not re.search(r"^xprop: pass, \d+ samples known", text, re.M):
        faults.append("the bench printed no passing verdict")
    print(f"simulation took {seconds:.0f} s, log {log}")
    if faults:
        if "xprop:" not in text:
            print(simulation.tail(log))
        for fault in faults:
            print(f"error: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
