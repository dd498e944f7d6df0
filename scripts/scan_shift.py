#!/usr/bin/env python3
"""Scan shift simulation of the placed netlist"""

import argparse
import glob
import os
import shlex
import sys
from pathlib import Path

import run_sim

CHAINS = 8
TESTBENCH = "tests/scan/cqm_scan_tb.sv"
TOP = "cqm_scan_tb"
PREFIXES = ("scan shift:", "SCAN ")
TIMEOUT_S = 600


def fail(message):
    print(f"scan_shift: FAIL: {message}", flush=True)
    return 1


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: expected 'chain position clock instance'")
        chain, position, clock, instance = int(words[0]), int(words[1]), words[2], words[3]
        entries = chains.setdefault(chain, {"flops": [], "lockups": []})
        if clock == "lockup":
            entries["lockups"].append((position, instance))
            continue
        if position != len(entries["flops"]):
            raise ValueError(f"{path}:{number}: chain {chain} jumps to position {position}")
        entries["flops"].append((clock, instance))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the placed netlist.")
    parser.add_argument("--sim", default=os.environ.get("SIM", ""), help="simulator command (tools/tools.mk: SIM)")
    parser.add_argument("--netlist", default="build/flow/results/3_place_gp.v")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--macros", nargs="+", default=sorted(glob.glob("tb/macros/*.sv")))
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--period-ns", type=float, default=50.0)
    args = parser.parse_args()

    # Check the inputs
    if not args.sim:
        return fail("no simulator command (--sim or SIM)")
    models = run_sim.kit_models(os.environ)
    for path in [args.netlist, args.chains, TESTBENCH, *args.macros, *models]:
        if not Path(path).is_file():
            return fail(f"missing {path}")
    if not args.macros:
        return fail("no macro models")

    # Read the chains
    print(f"scan_shift: reading {args.chains}", flush=True)
    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        return fail(str(error))
    if sorted(chains) != list(range(CHAINS)):
        return fail(f"{args.chains} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        flops = chains[chain]["flops"]
        clocks = []
        for clock, _ in flops:
            if not clocks or clocks[-1][0] != clock:
                clocks.append([clock, 0])
            clocks[-1][1] += 1
        if not flops:
            return fail(f"chain {chain} has no flops")
        if len(chains[chain]["lockups"]) != len(clocks) - 1:
            return fail(f"chain {chain} changes clock {len(clocks) - 1} times with "
                        f"{len(chains[chain]['lockups'])} lockup latches")
        domains = ", ".join(f"{count} {clock}" for clock, count in clocks)
        lockups = " ".join(name for _, name in chains[chain]["lockups"])
        print(f"scan_shift: chain {chain}: {len(flops)} flops ({domains})"
              + (f", lockup latch {lockups}" if lockups else ""), flush=True)

    # Simulate
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "sim.log"
    command = shlex.split(args.sim) + ["--top", TOP, "-D", "FUNCTIONAL", "-D", "UNIT_DELAY="]
    command += [str(path) for path in models] + [TESTBENCH, args.netlist] + args.macros
    command += [f"+period_ns={args.period_ns}"]
    command += [f"+length{chain}={len(chains[chain]['flops'])}" for chain in range(CHAINS)]
    (work / "sim.cmd").write_text(shlex.join(command) + "\n")
    print(f"scan_shift: simulating {args.netlist} in shift mode, log in {log_path}", flush=True)
    code, seconds, tail = run_sim.run(command, log_path, PREFIXES, TIMEOUT_S)

    # Judge the run
    if code is None:
        return fail(f"simulation stopped at the limit of {TIMEOUT_S} s; see {log_path}")
    if code != 0 or "SCAN PASS" not in tail:
        print("\n".join(line for line in tail[-10:] if not line.startswith(PREFIXES)), flush=True)
        return fail(f"simulation exit code {code}, {seconds:.1f} s; see {log_path}")
    print(f"scan_shift: all {CHAINS} chains shift correctly, {seconds:.1f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
