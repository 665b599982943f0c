import os
import signal
import subprocess
import time
from pathlib import Path


def run(command, log, timeout, log_limit, cwd):
    """Run a shell command with its output in log, which is cut at log_limit bytes.

    Returns (exit code, seconds, problem). The simulation is killed on a time-out or when its output passes
    the limit, because a runaway log has filled the disk before.
    """
    started = time.monotonic()
    written = 0
    problem = None
    with open(log, "wb") as output:
        process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        os.set_blocking(process.stdout.fileno(), False)
        while True:
            if time.monotonic() - started > timeout:
                problem = f"timed out after {timeout} s"
                break
            chunk = process.stdout.read(65536)
            if chunk:
                output.write(chunk[:max(0, log_limit - written)])
                written += len(chunk)
                if written > log_limit:
                    problem = f"output passed {log_limit} bytes"
                    break
            elif chunk is None or process.poll() is None:
                time.sleep(0.1)
            else:
                break
        if problem:
            os.killpg(process.pid, signal.SIGKILL)
        code = process.wait()
    return code, time.monotonic() - started, problem


def tail(path, lines=15):
    try:
        text = Path(path).read_text(errors="replace").splitlines()[-lines:]
    except OSError:
        return "    (no log)"
    return "\n".join("    " + line for line in text) if text else "    (empty log)"
