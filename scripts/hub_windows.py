#!/usr/bin/env python3
"""Hub input windows from the block's views and sign-off report"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
import liberty_ports  # noqa: E402

HUB_INPUTS = "bw_ready br_req_ready br_rsp_valid br_rsp_data[*] ci_valid ci_first ci_data[*] co_ready"
HUB_PATTERN = re.compile(r"(bw_ready|br_req_ready|br_rsp_valid|br_rsp_data\[\d+\]|ci_valid|ci_first|ci_data\[\d+\]|co_ready)$")
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
DELAY_CELL = re.compile(r"__(dlygate|dlymetal|clkdlybuf|dlybuf)")
BUFFER_CELL = re.compile(r"__(buf|inv|clkbuf|clkinv)_")
HOLD_NAME = re.compile(r"(^|[._])hold")


def fail(message):
    sys.exit(f"hub_windows: FAIL: {message}")


def progress(message):
    print(f"hub_windows: {message}", flush=True)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing {path}")
    return path


def port_key(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or -1)


def run_paths(args, corner, out):
    """Time the views of one corner and write each hub input's worst paths."""
    libs = [need(args.platform / "lib" / f"sky130_fd_sc_hd__{corner}.lib")]
    libs += sorted((args.platform / "macros").glob("*_TT_1p8V_25C.lib"))
    if len(libs) < 2:
        fail(f"no SRAM Liberty views in {args.platform / 'macros'}")
    environment = dict(os.environ,
                       WINDOW_LIBS=" ".join(str(path) for path in libs),
                       WINDOW_NETLIST=str(need(args.views / f"{args.top}.v")),
                       WINDOW_TOP=args.top,
                       WINDOW_SPEF=str(need(args.views / f"{args.top}_{corner}.spef")),
                       WINDOW_SDC=str(need(args.views / f"{args.top}.sdc")),
                       WINDOW_PORTS=HUB_INPUTS,
                       WINDOW_OUT=str(out))
    script = Path(__file__).resolve().parent / "hub_windows.tcl"
    log = out.with_suffix(".log")
    progress(f"{corner}: timing the views in {args.sta} (log {log})")
    with open(log, "w") as handle:
        result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", str(script)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or "hub_windows:" not in log.read_text():
        fail(f"{corner}: the timer stopped, see {log}")


def read_paths(path):
    """Return {(port, check): path figures} from the timer's JSON lines."""
    paths = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: not a port, a check and a report")
        port, check, text = fields
        try:
            checks = json.loads(text)["checks"]
        except (ValueError, KeyError) as error:
            fail(f"{path}:{number}: report of {port} {check} is not read: {error}")
        if not checks:
            fail(f"{path}:{number}: {port} has no {check} path to a register")
        paths[(port, check)] = path_figures(checks[0], f"{path}:{number}")
    return paths


def path_figures(report, where):
    """Split one timed path into the figures of the table, in ns."""
    try:
        points = report["source_path"]
        clock_points = report["target_clock_path"]
        start = points[0]["arrival"]
        figures = {
            "register": report["endpoint"].rsplit("/", 1)[0],
            "delay": (report["data_arrival_time"] - start) * 1e9,
            "check": report["margin"] * 1e9,
            "clock": clock_points[-1]["arrival"] * 1e9,
            "slack": report["slack"] * 1e9,
        }

        # Share the path out by kind of cell
        # The port's driver and wire and the first cell count as the pin's.
        shares = {"pin": 0.0, "hold": 0.0, "buffer": 0.0, "logic": 0.0, "wire": 0.0}
        previous = start
        first = True
        for point in points[1:]:
            instance, cell, arrival = point["instance"], point["cell"], point["arrival"]
            step = (arrival - previous) * 1e9
            previous = arrival
            if "capacitance" not in point:
                shares["pin" if first else "wire"] += step
                continue
            if first or instance.startswith("input"):
                kind = "pin"
            elif DELAY_CELL.search(cell) or HOLD_NAME.search(instance):
                kind = "hold"
            elif BUFFER_CELL.search(cell):
                kind = "buffer"
            else:
                kind = "logic"
            shares[kind] += step
            first = False
    except (KeyError, IndexError, TypeError) as error:
        fail(f"{where}: path report lacks {error}")
    figures["shares"] = shares
    return figures


def read_sinks(path):
    """Return each register's own clock arrival from the sign-off timing facts."""
    sinks = {}
    for line in need(path).read_text().splitlines():
        if line.startswith("sink\t"):
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"{path}: sink line not read: {line}")
            sinks[fields[2].rsplit("/", 1)[0]] = float(fields[3])
    if not sinks:
        fail(f"{path}: no register clock arrivals")
    return sinks


def model_figures(path, clocks, ports, mean):
    """Return each hub input's setup and hold figure by both readings from one timing model."""
    library = liberty.read(need(path))
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    clock = clocks["clk"]
    tree = liberty_ports.clock_tree(cells[0], library, clock["port"])
    figures = {}
    for bits, pin, _ in liberty.pins(cells[0]):
        for bit in bits:
            if not HUB_PATTERN.match(bit):
                continue
            arcs = [t for t in pin.children("timing") if t.attribute("related_pin") == clock["port"]]
            setup = [g for t in arcs if t.attribute("timing_type") == "setup_rising" for g in t.groups if g.kind.endswith("_constraint")]
            hold = [g for t in arcs if t.attribute("timing_type") == "hold_rising" for g in t.groups if g.kind.endswith("_constraint")]
            if not setup or not hold:
                fail(f"{path}: {bit} has no setup and hold arc to {clock['port']}")
            figures[bit] = {
                "setup": liberty_ports.constraint_figure(setup, library, ([0.0], [mean]), +1),
                "setup_tree": liberty_ports.constraint_figure(setup, library, tree["max"], +1),
                "hold": liberty_ports.constraint_figure(hold, library, ([0.0], [mean]), -1),
                "hold_tree": liberty_ports.constraint_figure(hold, library, tree["min"], -1),
            }
    missing = sorted(bit for bit, entry in ports.items() if HUB_PATTERN.match(bit) and entry["direction"] == "input" and bit not in figures)
    if missing:
        fail(f"{path}: no arcs for {' '.join(missing[:8])}")
    unbudgeted = sorted(bit for bit in figures if bit not in ports)
    if unbudgeted:
        fail(f"{path}: the constraints give no delay for {' '.join(unbudgeted[:8])}")
    return figures


def cause(path, offset, check):
    """Name what sets a margin: the largest share of the path, and the register's clock where it stands off the mean."""
    shares = path["shares"]
    if check == "hold":
        setter = "hold cells" if shares["hold"] > 0 else "short path"
    else:
        largest = max(shares, key=shares.get)
        setter = {"pin": "pin distance", "hold": "hold cells", "buffer": "buffers", "logic": "logic", "wire": "wire"}[largest]
    if check == "setup" and offset < -0.05:
        setter += ", early clock"
    if check == "hold" and offset > 0.05:
        setter += ", late clock"
    return setter


def main():
    parser = argparse.ArgumentParser(description="Print the window of each hub input between hold at ff and setup at ss")
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder with report.json and timing/func")
    parser.add_argument("--arrivals", type=Path, help="sign-off report with the mean clock arrivals, if not the folder's report.json")
    parser.add_argument("--platform", type=Path, required=True, help="platform folder with lib/ and macros/")
    parser.add_argument("--work", type=Path, required=True, help="folder for the timer's reports")
    parser.add_argument("--period", type=float, help="clk period to judge setup at, in place of the constraints'")
    parser.add_argument("--top", default="cqm")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--reuse", action="store_true", help="read the timer's reports in --work again without timing")
    args = parser.parse_args()

    # Read the budgets and the mean clock arrivals
    clocks, ports = liberty_ports.read_constraints(need(args.views / f"{args.top}.sdc"))
    if "clk" not in clocks:
        fail(f"{args.views / (args.top + '.sdc')} creates no clk")
    period = args.period or clocks["clk"]["period"]
    arrivals = args.arrivals or args.signoff / "report.json"
    try:
        report = json.loads(need(arrivals).read_text())
    except ValueError as error:
        fail(f"{arrivals} is not read: {error}")
    means = {}
    for corner in (SLOW, FAST):
        name = f"clock_arrival_clk_func_{corner}_ns"
        if name not in report.get("figures", {}):
            fail(f"{arrivals} gives no {name}")
        means[corner] = float(report["figures"][name])
    hub = sorted((bit for bit, entry in ports.items() if HUB_PATTERN.match(bit) and entry["direction"] == "input"), key=port_key)
    if not hub:
        fail("the constraints give no hub input delays")
    progress(f"{len(hub)} hub inputs, clk judged at {period:.3f} ns, mean clock arrival "
             f"{means[SLOW]:.3f} ns at ss and {means[FAST]:.3f} ns at ff")

    # Time the views and read the register arrivals of each corner
    args.work.mkdir(parents=True, exist_ok=True)
    models, paths, sinks = {}, {}, {}
    for corner in (SLOW, FAST):
        out = args.work / f"hub_paths_{corner}.tsv"
        if not args.reuse:
            run_paths(args, corner, out)
        paths[corner] = read_paths(out)
        sinks[corner] = read_sinks(args.signoff / "timing" / "func" / corner / "sta.tsv")
        progress(f"{corner}: reading {args.views / f'{args.top}_{corner}.lib'}")
        try:
            models[corner] = model_figures(args.views / f"{args.top}_{corner}.lib", clocks, ports, means[corner])
        except (liberty.LibertyError, ValueError) as error:
            fail(f"{corner}: model not read: {error}")
    missing = [bit for bit in hub for corner, check in ((SLOW, "max"), (FAST, "min")) if (bit, check) not in paths[corner]]
    if missing:
        fail(f"no timed path for {' '.join(missing[:8])}")

    # Print one row for each input and check
    rows = []
    for check, corner, timing in (("setup", SLOW, "max"), ("hold", FAST, "min")):
        print(f"\n{check.capitalize()} at {corner}, clk {period:.3f} ns" if check == "setup" else f"\nHold at {corner}")
        print(f"{'Port':<17} {'Register':<40} {'Path':>6} {'Check':>6} {'Clock':>6} {'Offset':>6} {'Derate':>6} {'Slew':>6} "
              f"{'Margin':>7} {'Tree':>7} {'Pin':>6} {'Hold':>6} {'Buf':>6} {'Logic':>6} {'Wire':>6} {'Slack':>6}  Set by")
        for bit in hub:
            path = paths[corner][(bit, timing)]
            entry = ports[bit]
            own = sinks[corner].get(path["register"])
            if own is None:
                fail(f"{corner}: sign-off gives no clock arrival for {path['register']}")
            offset = own - means[corner]
            model = models[corner][bit]
            if check == "setup":
                limit = period - entry["max"] - clocks["clk"]["setup"]
                margin, tree = limit - model["setup"], limit - model["setup_tree"]
                derate = own - path["clock"]
                slew = model["setup"] - (path["delay"] + path["check"] - path["clock"] + means[corner])
            else:
                limit = entry["min"] - clocks["clk"]["hold"]
                margin, tree = limit - model["hold"], limit - model["hold_tree"]
                derate = path["clock"] - own
                slew = model["hold"] - (path["clock"] + path["check"] - path["delay"] - means[corner])
            shares = path["shares"]
            setter = cause(path, offset, check)
            rows.append((check, bit, margin, tree, setter))
            print(f"{bit:<17} {path['register'][:40]:<40} {path['delay']:>6.3f} {path['check']:>6.3f} {own:>6.3f} {offset:>+6.3f} "
                  f"{derate:>+6.3f} {slew:>+6.3f} {margin:>7.3f} {tree:>7.3f} {shares['pin']:>6.3f} {shares['hold']:>6.3f} {shares['buffer']:>6.3f} "
                  f"{shares['logic']:>6.3f} {shares['wire']:>6.3f} {path['slack']:>6.3f}  {setter}")

    # Sum up by check and cause
    print()
    for check in ("setup", "hold"):
        chosen = [row for row in rows if row[0] == check]
        worst = min(chosen, key=lambda row: min(row[2], row[3]))
        below = [row for row in chosen if min(row[2], row[3]) < 0]
        by_cause = {}
        for row in below:
            by_cause[row[4]] = by_cause.get(row[4], 0) + 1
        progress(f"{check}: worst {worst[1]} at {worst[2]:.3f} ns (mean) and {worst[3]:.3f} ns (tree end); "
                 f"{len(below)} below 0" + (": " + ", ".join(f"{count} {name}" for name, count in sorted(by_cause.items())) if below else ""))


if __name__ == "__main__":
    main()
