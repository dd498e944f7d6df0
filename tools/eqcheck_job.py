#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings of the reference after which an x of the RTL may take any value
DONT_CARE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="working folder; its real path is used")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist to prove against the RTL")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, macros last")
    parser.add_argument("--hints", help="folder of synthesis stages")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="INPUT=VALUE held during the proof")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off both designs")
    parser.add_argument("--budget", type=int, default=1200, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--reference-tool", default="gatesyn ref")
    return parser.parse_args()


def remove_ports(text, top, ports):
    """Turn the named output ports of the top module into wires."""
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"eqcheck_job: the netlist has no port {', '.join(sorted(missing))}")
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port} in the netlist")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    args = parse_args()

    # Make the working folder, by its real path
    work = Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for old in ("job.yaml", "report.json", "eqcheck.log"):
        (work / old).unlink(missing_ok=True)

    # Write the reference from the RTL
    reference = inputs / "ref.v"
    findings = inputs / "ref.findings"
    command = args.reference_tool.split() + ["--top", args.top, "-o", str(reference), "--findings", str(findings)]
    for library in args.lib:
        command += ["--lib", str(Path(library).resolve())]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [str(Path(source).resolve()) for source in args.rtl]
    print("eqcheck_job: " + " ".join(command), flush=True)
    if subprocess.run(command).returncode != 0:
        sys.exit("eqcheck_job: the reference could not be written")

    # Copy the netlist without the removed ports
    netlist = Path(args.netlist).read_text()
    if args.remove_port:
        netlist = remove_ports(netlist, args.top, args.remove_port)
    (inputs / "net.v").write_text(netlist)

    # Copy the libraries and the hints below the working folder
    libraries = []
    for library in args.lib:
        target = inputs / Path(library).name
        shutil.copyfile(Path(library).resolve(), target)
        libraries.append(f"in/{target.name}")
    hints = []
    if args.hints:
        shutil.copytree(Path(args.hints).resolve(), inputs / "hints")
        hints.append("in/hints")

    # Read the findings
    kinds = set()
    for line in findings.read_text().splitlines() if findings.exists() else []:
        words = line.split()
        if words:
            kinds.add(words[0])
    dont_care = sorted(kinds & DONT_CARE_FINDINGS)
    if dont_care:
        print(f"eqcheck_job: the reference has {', '.join(dont_care)}: an x of the RTL may take any value")

    # Write the job
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {work / 'job.yaml'}")


if __name__ == "__main__":
    main()
