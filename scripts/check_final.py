#!/usr/bin/env python3
"""Floorplan, pin and scan check of the final layout"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

import check_layout as layout
from check_layout import report


class FinalNetlist(layout.Netlist):
    """Netlist of the routed DEF, in which timing repair has put buffers,
    delay cells and pairs of inverters into the scan paths."""

    def __init__(self, design, masters):
        super().__init__(design, masters)
        self.inverted = {}

    def kind(self, inst):
        master = self.master(inst)
        if re.search(r"__(clkdlybuf4s\d+|bufbuf)_", master):
            return "buffer"
        if re.search(r"__bufinv_", master):
            return "inverter"
        return super().kind(inst)

    def scan_successors(self, net, inverted=False):
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                    self.inverted[("PIN", pin)] = inverted
            elif pin == "SCD" or (self.kind(inst) == "latch" and pin == "D"):
                found.append((inst, pin))
                self.inverted[(inst, pin)] = inverted
            elif self.kind(inst) == "buffer":
                output = self.pin_net.get((inst, "X"))
                if output:
                    found += self.scan_successors(output, inverted)
            elif self.kind(inst) == "inverter":
                output = self.pin_net.get((inst, "Y"))
                if output:
                    found += self.scan_successors(output, not inverted)
        return found


def read_final(def_file, masters):
    """The routed DEF without filler cells and without the wire points that
    the placed reader takes for connections."""
    design = layout.read_def(def_file)
    fillers = [name for name, component in design["components"].items()
               if "SPACER" in masters.get(component["master"], {}).get("class", "")]
    for name in fillers:
        del design["components"][name]
    components = design["components"]
    for net, connections in design["nets"].items():
        design["nets"][net] = [(inst, pin) for inst, pin in connections if inst == "PIN" or inst in components]
    return design, len(fillers)


def final_utilization(design, masters, core, start):
    area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(masters.get(component["master"], {}).get("width", 0.0)
               * masters.get(component["master"], {}).get("height", 0.0)
               for component in design["components"].values())
    print(f"note  final utilization: {100 * used / area:.2f}% of the {area:,.0f} um2 core "
          f"with filler cells aside, {100 * start:.2f}% at the floorplan", flush=True)


def trace_chains(netlist):
    chains = []
    for index in range(layout.CHAINS):
        elements, end = netlist.trace_chain(f"scan_in[{index}]")
        chains.append((elements, end))
    return chains


def check_polarity(netlist, chains):
    problems = []
    for index, (elements, end) in enumerate(chains):
        steps = [(element, "D" if netlist.kind(element) == "latch" else "SCD") for element in elements]
        steps.append(("PIN", end))
        inverting = [inst for inst, pin in steps if netlist.inverted.get((inst, pin))]
        if inverting:
            problems.append(f"chain {index} inverts ahead of {layout.plain(inverting[0])}")
    report("chain polarity", not problems,
           "; ".join(problems) or "repair buffers and inverter pairs in the scan paths keep the data's polarity")


def write_chains(netlist, chains, path):
    lines = ["# Scan chains of the final layout, traced by scripts/check_final.py",
             "# chain position clock instance"]
    for index, (elements, _) in enumerate(chains):
        position = 0
        for element in elements:
            if netlist.kind(element) == "latch":
                lines.append(f"{index} {position} lockup {element}")
                continue
            clock, _ = netlist.clock_of(element)
            lines.append(f"{index} {position} {clock} {element}")
            position += 1
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print(f"note  chain list of the final layout written to {path}", flush=True)


def main():
    results = os.environ.get("RESULTS_DIR", "build/flow/results")
    reports = os.environ.get("REPORTS_DIR", "build/flow/reports")
    platform = os.environ.get("PLATFORM_DIR", "build/platform")
    lefs = [f"{platform}/lef/sky130_fd_sc_hd_merged.lef",
            f"{platform}/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
            f"{platform}/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"]
    parser = argparse.ArgumentParser(description="Hold the final layout to the floorplan, pin and scan targets.")
    parser.add_argument("--def", dest="def_file", default=f"{results}/final.def")
    parser.add_argument("--floorplan", default=f"{results}/floorplan.json")
    parser.add_argument("--chains", default=f"{reports}/scan_chains.txt", help="chain list of the placed layout")
    parser.add_argument("--lef", nargs="+", default=lefs)
    parser.add_argument("--write-chains", type=Path, help="where to write the chain list of the final layout")
    args = parser.parse_args()

    # Remove an old chain list, so that a failed trace leaves none behind
    if args.write_chains and args.write_chains.exists():
        args.write_chains.unlink()

    print(f"check_final: reading {args.def_file}", flush=True)
    try:
        masters = layout.read_lef(args.lef)
        design, fillers = read_final(args.def_file, masters)
        plan = json.loads(Path(args.floorplan).read_text())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  inputs: {error}")
        print("check_final: FAILED, inputs unreadable")
        return 1
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    report("cell views", not unknown, f"{len(masters)} LEF masters, {fillers} filler cells left out; "
           f"unknown: {', '.join(unknown[:5]) or 'none'}")

    # Outline and utilization
    core = layout.check_outline(design, plan, masters)
    start = (plan["cell_area_um2"] + plan["macro_area_um2"]) / ((core[2] - core[0]) * (core[3] - core[1]))
    final_utilization(design, masters, core, start)

    # Macros and pins
    field = layout.check_macros(design, masters, core)
    layout.check_pins(design, core, field)

    # Scan chains
    netlist = FinalNetlist(design, masters)
    layout.check_chains(netlist, args.chains)
    chains = trace_chains(netlist)
    check_polarity(netlist, chains)
    complete = all(end == f"scan_out[{index}]" for index, (_, end) in enumerate(chains))
    if args.write_chains:
        if complete:
            write_chains(netlist, chains, args.write_chains)
        else:
            report("chain list written", False, "a chain does not reach its scan output, so no list is written")

    if layout.failures:
        print(f"check_final: FAILED {len(layout.failures)} checks: {', '.join(layout.failures)}")
        return 1
    print("check_final: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
