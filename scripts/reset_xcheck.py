#!/usr/bin/env python3
"""Four-state check of the control outputs after reset"""

import argparse
import json
import os
import shlex
import sys
from pathlib import Path

import run_sim

TESTBENCH = "tests/reset/cqm_reset_tb.sv"
TOP = "cqm_reset_tb"
PREFIXES = ("reset xcheck:", "RESET XCHECK")
TIMEOUT_S = 600


def fail(message):
    print(f"reset_xcheck: FAIL: {message}", flush=True)
    return 1


def main():
    parser = argparse.ArgumentParser(description="Run the RTL through reset in four states and check the control outputs.")
    parser.add_argument("--sim", default=os.environ.get("SIM", ""), help="simulator command (tools/tools.mk: SIM)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--macros", default="tb/macros", help="folder of the macro models, one NAME.sv each")
    parser.add_argument("--work", default="build/reset_xcheck")
    args = parser.parse_args()

    # Read the design's files
    if not args.sim:
        return fail("no simulator command (--sim or SIM)")
    print(f"reset_xcheck: reading {args.design}", flush=True)
    try:
        design = json.loads(Path(args.design).read_text())
        files = list(design["files"])
        includes = list(design.get("inc") or [])
        macros = [str(Path(args.macros) / f"{name}.sv") for name in design.get("macros") or []]
        defines = design.get("defines") or {}
    except (OSError, ValueError, KeyError, TypeError) as error:
        return fail(f"{args.design}: {error}")
    if design.get("top") != "cqm":
        return fail(f"{args.design} names top {design.get('top')}, and the testbench instantiates cqm")
    models = run_sim.kit_models(os.environ)
    for path in [TESTBENCH, *files, *macros, *models]:
        if not Path(path).is_file():
            return fail(f"missing {path}")
    print(f"reset_xcheck: {len(files)} RTL files, {len(macros)} macro models, the kit's cell models", flush=True)

    # Simulate from an unknown start
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "sim.log"

    # Take the kit's models for the clock gates that the RTL instantiates
    command = shlex.split(args.sim) + ["--top", TOP, "-D", "FUNCTIONAL", "-D", "UNIT_DELAY="]
    for name, value in (defines.items() if isinstance(defines, dict) else ((name, None) for name in defines)):
        command += ["-D", name if value is None else f"{name}={value}"]
    command += [f"+incdir+{folder}" for folder in includes]
    command += models + macros + files + [TESTBENCH]
    (work / "sim.cmd").write_text(shlex.join(command) + "\n")
    print(f"reset_xcheck: simulating the RTL in four states, log in {log_path}", flush=True)
    code, seconds, tail = run_sim.run(command, log_path, PREFIXES, TIMEOUT_S)

    # Judge the run
    if code is None:
        return fail(f"simulation stopped at the limit of {TIMEOUT_S} s; see {log_path}")
    if code != 0 or "RESET XCHECK PASS" not in tail:
        print("\n".join(line for line in tail[-10:] if not line.startswith(PREFIXES)), flush=True)
        return fail(f"simulation exit code {code}, {seconds:.1f} s; see {log_path}")
    print(f"reset_xcheck: no control output unknown after reset, {seconds:.1f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
