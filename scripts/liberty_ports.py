#!/usr/bin/env python3
"""Port timing of the block models against the port budgets"""

import argparse
import json
import re
import sys
from bisect import bisect_left
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

GROUPS = [
    ("hub", re.compile(r"(bw|br|ci|co)_")),
    ("scheduler", re.compile(r"sch_")),
    ("AHB", re.compile(r"h|irq$")),
    ("test", re.compile(r"scan_(in|out)\[")),
]


def fail(message):
    sys.exit(f"liberty_ports: FAIL: {message}")


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return "other"


def interpolate(xs, ys, x):
    """Interpolate linearly in a sorted index, extrapolating at both ends."""
    if len(xs) == 1:
        return ys[0]
    i = min(max(bisect_left(xs, x), 1), len(xs) - 1)
    x0, x1, y0, y1 = xs[i - 1], xs[i], ys[i - 1], ys[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_constraints(path):
    """Return clocks {name: (port, period, setup, hold)} and ports {port: budget fields} of an SDC view."""
    text = path.read_text()
    clocks = {}
    for name, period, port in re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+).*\[get_ports\s+\{?([^\s}\]]+)\}?\]", text, re.M):
        clocks[name] = {"port": port, "period": float(period), "setup": 0.0, "hold": 0.0}
    for kind, value, name in re.findall(r"^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[?(?:get_clocks\s+)?\{?([^\s}\]]+)", text, re.M):
        if name in clocks:
            clocks[name][kind] = float(value)

    ports = {}
    for command, value, clock, limit, port in re.findall(
            r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{?([^\s}\]]+)\}?\]\s+-(max|min)\b.*\[get_ports\s+\{([^}]+)\}\]",
            text, re.M):
        entry = ports.setdefault(port, {"direction": command, "clock": clock, "load": 0.0})
        entry[limit] = float(value)
    for load, port in re.findall(r"^set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{([^}]+)\}\]", text, re.M):
        if port in ports:
            ports[port]["load"] = float(load)
    if not clocks or not ports:
        fail(f"no clocks or no port delays in {path}")
    return clocks, ports


def clock_tree(cell, library, clock_port):
    """Return the min and max clock tree path of a clock pin as (slews, latencies) of rising edges."""
    paths = {}
    for bits, pin, _ in liberty.pins(cell):
        if clock_port not in bits:
            continue
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = timing.children("cell_rise")
                if not tables:
                    raise liberty.LibertyError(f"{kind} of {clock_port} has no cell_rise table")
                axes, values = liberty.table(tables[0], library)
                slews = axes.get("input_net_transition") or axes.get("related_pin_transition")
                if not slews or len(slews) != len(values):
                    raise liberty.LibertyError(f"{kind} of {clock_port} is not a table over the clock slew")
                paths[kind.split("_")[0]] = (slews, values)
    if set(paths) != {"min", "max"}:
        raise liberty.LibertyError(f"clock pin {clock_port} has no min and max clock tree path in the model")
    return paths


def constraint_figure(tables, library, latency, sign):
    """Return the worst value of constraint tables plus sign times the latency at the same clock slew."""
    worst = None
    for group in tables:
        axes, values = liberty.table(group, library)
        clock_slews = axes.get("related_pin_transition")
        data_slews = axes.get("constrained_pin_transition", [0.0])
        if clock_slews is None:
            raise liberty.LibertyError(f"constraint table {group.args} has no related pin transition")
        for i, slew in enumerate(clock_slews):
            row = values[i * len(data_slews):(i + 1) * len(data_slews)]
            figure = max(row) + sign * interpolate(*latency, slew)
            worst = figure if worst is None else max(worst, figure)
    return worst


def delay_figures(tables, library, shortest_tree, longest_tree, load):
    """Return the latest and earliest clock-to-output delay at the load, less the tree latency at the same clock slew."""
    latest = earliest = None
    for group in tables:
        axes, values = liberty.table(group, library)
        clock_slews = axes.get("input_net_transition", [0.0])
        loads = axes.get("total_output_net_capacitance")
        if loads is None:
            raise liberty.LibertyError(f"delay table {group.args} has no load axis")
        for i, slew in enumerate(clock_slews):
            row = values[i * len(loads):(i + 1) * len(loads)]
            delay = interpolate(loads, row, load)
            late = delay - interpolate(*shortest_tree, slew)
            early = delay - interpolate(*longest_tree, slew)
            latest = late if latest is None else max(latest, late)
            earliest = early if earliest is None else min(earliest, early)
    return latest, earliest


def model_rows(path, clocks, ports, arrivals=None):
    library = liberty.read(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise liberty.LibertyError(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    trees = {name: clock_tree(cell, library, clock["port"]) for name, clock in clocks.items()}
    clock_of_port = {clock["port"]: name for name, clock in clocks.items()}

    # Gather the worst figure of each port
    # The model's arcs start at the block's clock pin, while the port budgets
    # count from the mean clock arrival at the block's port registers. Where
    # that arrival is given, each figure is moved to the registers by it.
    # Each figure is also moved by the model's clock tree path, taking the end
    # of the tree's spread that is worse for it (the longest path for input
    # setup and output minimum delay, the shortest for input hold and output
    # maximum delay), which is what a chip that knows only the model can do.
    # That figure is shown, and is judged where no arrival is given.
    figures = {}
    tree_figures = {}
    other_clock = []
    for bits, pin, bus in liberty.pins(cell):
        for bit in bits:
            if bit not in ports:
                continue
            budget = ports[bit]
            clock = clocks.get(budget["clock"])
            if clock is None:
                raise liberty.LibertyError(f"port {bit} refers to clock {budget['clock']}, which the constraints do not create")
            tree = trees[budget["clock"]]
            arcs = [t for t in pin.children("timing") if clock_of_port.get(t.attribute("related_pin")) == budget["clock"]]
            if not arcs and pin.children("timing"):
                related = sorted({t.attribute("related_pin") for t in pin.children("timing")})
                other_clock.append(f"{bit}:{'/'.join(related)}")
            setup = [g for t in arcs if t.attribute("timing_type") == "setup_rising" for g in t.groups if g.kind.endswith("_constraint")]
            hold = [g for t in arcs if t.attribute("timing_type") == "hold_rising" for g in t.groups if g.kind.endswith("_constraint")]
            delays = [g for t in arcs if t.attribute("timing_type") == "rising_edge" for g in t.groups if g.kind in ("cell_rise", "cell_fall")]
            mean = ([0.0], [arrivals[budget["clock"]]]) if arrivals else None
            if budget["direction"] == "input" and setup and hold:
                tree_figures[bit] = {
                    "setup": constraint_figure(setup, library, tree["max"], +1),
                    "hold": constraint_figure(hold, library, tree["min"], -1),
                }
                figures[bit] = tree_figures[bit] if not mean else {
                    "setup": constraint_figure(setup, library, mean, +1),
                    "hold": constraint_figure(hold, library, mean, -1),
                }
            elif budget["direction"] == "output" and delays:
                latest, earliest = delay_figures(delays, library, tree["min"], tree["max"], budget["load"])
                tree_figures[bit] = {"latest": latest, "earliest": earliest}
                if mean:
                    latest, earliest = delay_figures(delays, library, mean, mean, budget["load"])
                figures[bit] = {"latest": latest, "earliest": earliest}

    # Compare the worst port of each group with its budget
    rows = []
    checks = [
        ("input", "setup", "input setup", lambda c, b: c["period"] - b["max"] - c["setup"], lambda f, limit: limit - f),
        ("input", "hold", "input hold", lambda c, b: b["min"] - c["hold"], lambda f, limit: limit - f),
        ("output", "latest", "output delay max", lambda c, b: c["period"] - b["max"] - c["setup"], lambda f, limit: limit - f),
        ("output", "earliest", "output delay min", lambda c, b: c["hold"] - b["min"], lambda f, limit: f - limit),
    ]
    for group, _ in GROUPS:
        for direction, key, label, limit_of, margin_of in checks:
            candidates = [(bit, figure[key]) for bit, figure in figures.items()
                          if key in figure and group_of(bit) == group and ports[bit]["direction"] == direction]
            if not candidates:
                continue
            margins = []
            for bit, value in candidates:
                limit = limit_of(clocks[ports[bit]["clock"]], ports[bit])
                margins.append((margin_of(value, limit), bit, value, limit))
            margin, bit, value, limit = min(margins)
            tree_margin = min(margin_of(tree_figures[other][key], limit_of(clocks[ports[other]["clock"]], ports[other]))
                              for other, _ in candidates)
            rows.append((group, label, len(candidates), ports[bit]["clock"], bit, value, limit, margin, tree_margin))
    untimed = sorted(bit for bit in ports if bit not in figures and not any(entry.startswith(f"{bit}:") for entry in other_clock))
    return rows, untimed, other_clock


def main():
    parser = argparse.ArgumentParser(description="Compare the port timing of block models with the port budgets of the constraints")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints view with the port delays")
    parser.add_argument("--arrivals", type=Path, help="sign-off report whose figures give the mean clock arrival at the port registers")
    parser.add_argument("models", type=Path, nargs="+", help="Liberty models, one for each corner")
    args = parser.parse_args()

    for path in [args.sdc] + args.models + ([args.arrivals] if args.arrivals else []):
        if not path.is_file():
            fail(f"missing {path}")
    clocks, ports = read_constraints(args.sdc)
    print(f"liberty_ports: {len(ports)} ports with delays and clocks {' '.join(clocks)} in {args.sdc}")
    report_figures = json.loads(args.arrivals.read_text()).get("figures", {}) if args.arrivals else None

    misses = 0
    smallest = None
    smallest_tree = None
    unread = []
    header = (f"{'Ports':<10} {'Corner':<14} {'Check':<17} {'Bits':>4} {'Clock':<5} {'Worst port':<18} {'Model':>7} {'Budget':>7} "
              f"{'Margin':>7} {'Tree end':>8}")
    for path in args.models:
        corner = re.sub(r"^[^_]+_", "", path.stem)
        print(f"liberty_ports: reading {path}")
        arrivals = None
        if report_figures is not None:
            names = {clock: f"clock_arrival_{clock}_func_{corner}_ns" for clock in clocks}
            missing = [name for name in names.values() if name not in report_figures]
            if missing:
                fail(f"{args.arrivals} gives no {' '.join(missing)}")
            arrivals = {clock: float(report_figures[name]) for clock, name in names.items()}
            print(f"liberty_ports: {corner}: mean clock arrival at the port registers "
                  + ", ".join(f"{clock} {value:.3f} ns" for clock, value in arrivals.items()))
        try:
            rows, untimed, other_clock = model_rows(path, clocks, ports, arrivals)
        except (liberty.LibertyError, ValueError) as error:
            print(f"liberty_ports: cannot read {path}: {error}")
            unread.append(path.name)
            continue
        if not rows:
            print(f"liberty_ports: no port of {path} has arcs to compare")
            unread.append(path.name)
            continue
        print(header)
        for group, label, count, clock, bit, value, limit, margin, tree_margin in rows:
            # A budget must hold by both readings: the mean arrival that
            # defines it, and the tree's end that a chip reads from the model
            miss = "  MISS" if margin < 0 else "  MISS at the tree's end" if tree_margin < 0 else ""
            misses += margin < 0 or tree_margin < 0
            if smallest is None or margin < smallest[0]:
                smallest = (margin, f"{group} {label} at {corner}")
            if smallest_tree is None or tree_margin < smallest_tree[0]:
                smallest_tree = (tree_margin, f"{group} {label} at {corner}")
            print(f"{group:<10} {corner:<14} {label:<17} {count:>4} {clock:<5} {bit:<18} {value:>7.3f} {limit:>7.3f} "
                  f"{margin:>7.3f} {tree_margin:>8.3f}{miss}")
        print(f"liberty_ports: {len(untimed)} ports with delays but no arc in the model: {' '.join(untimed[:20])}")
        print(f"liberty_ports: {len(other_clock)} ports whose arcs refer to another clock than their delays: {' '.join(other_clock[:20])}")

    if unread or misses:
        fail(f"{misses} budgets missed" + (f", unread: {' '.join(unread)}" if unread else ""))
    print(f"liberty_ports: PASS: smallest margin {smallest[0]:.3f} ns, {smallest[1]}; "
          f"at the tree's end {smallest_tree[0]:.3f} ns, {smallest_tree[1]}")


if __name__ == "__main__":
    main()
