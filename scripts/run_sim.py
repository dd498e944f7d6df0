"""Simulation runs with a log and a time limit"""

import subprocess
import threading
import time
from pathlib import Path


def kit_models(environ):
    folder = Path(environ.get("PDK_ROOT", "/opt/pdk")) / environ.get("PDK", "sky130A")
    folder = folder / "libs.ref/sky130_fd_sc_hd/verilog"
    return [str(folder / "primitives.v"), str(folder / "sky130_fd_sc_hd.v")]


def run(command, log_path, prefixes, timeout_s):
    """Run command, keep its whole output in log_path and echo the lines that
    start with one of prefixes. Returns the exit code (None after the time
    limit), the run time in seconds and the last 20 lines."""
    start = time.monotonic()
    tail = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout_s, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                tail = (tail + [line.rstrip()])[-20:]
                if line.startswith(prefixes):
                    print(line.rstrip(), flush=True)
            code = process.wait()
        finally:
            timed_out = not timer.is_alive()
            timer.cancel()
    seconds = time.monotonic() - start
    return (None if timed_out else code), seconds, tail
