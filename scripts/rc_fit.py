#!/usr/bin/env python3
"""Layer RC fitted to the extracted layout"""

import argparse
import csv
import gzip
import hashlib
import io
import itertools
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4"]
LENGTH_COLUMNS = ["li1", "met1", "met2", "met3", "met4", "met5"]
NET_COLUMNS = (
    ["net", "clock", "routed_um"]
    + [f"routed_{layer}_um" for layer in LAYERS]
    + ["extracted_pf", "extracted_ohm", "placement_pf", "placement_ohm", "placement_um", "placement_r_um",
       "placement_other_pf", "placement_via_ohm", "global_pf", "global_ohm"]
    + [f"global_{layer}_um" for layer in LAYERS]
    + [f"global_r_{layer}_um" for layer in LAYERS]
    + ["global_other_pf", "global_via_ohm"]
)
PATH_COLUMNS = [
    "endpoint", "memory", "global_slack_ns", "global_arrival_ns", "global_start_ns",
    "extracted_slack_ns", "extracted_arrival_ns", "extracted_start_ns",
]
TCL = Path(__file__).with_name("rc_fit.tcl")

# Resistance in the Tcl values is in kohm and in the tables in ohm
KOHM = 1e3


class InputError(Exception):
    pass


def log(message):
    print(f"rc_fit: {message}", flush=True)


# Input files

def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    if path.suffix == ".gz":
        return io.TextIOWrapper(gzip.open(path), encoding="utf-8")
    return open(path, encoding="utf-8")


def find_table(folder, name):
    for candidate in (folder / name, folder / f"{name}.gz"):
        if candidate.is_file():
            return candidate
    raise InputError(f"{folder}: neither {name} nor {name}.gz")


def read_table(path, columns):
    with open_text(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None:
            raise InputError(f"{path}: empty")
        missing = [column for column in columns if column not in reader.fieldnames]
        if missing:
            raise InputError(f"{path}: missing columns {', '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                values = {key: (row[key] if key in ("net", "endpoint") else float(row[key])) for key in columns}
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: not a number in {row}")
            if not all(np.isfinite(value) for key, value in values.items() if key not in ("net", "endpoint")):
                raise InputError(f"{path}:{number}: not a finite number in {row}")
            rows.append(values)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def spef_scale(line, units):
    words = line.split()
    value, unit = float(words[1]), words[2].upper()
    if unit not in units:
        raise InputError(f"unknown unit in '{line.strip()}'")
    return value * units[unit]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    net = section = None
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                cap_scale = spef_scale(line, {"PF": 1.0, "FF": 1e-3})
            elif line.startswith("*R_UNIT"):
                res_scale = spef_scale(line, {"OHM": 1.0, "KOHM": 1e3})
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3 or cap_scale is None or res_scale is None:
                    raise InputError(f"{path}: *D_NET before the units or without a capacitance: {line.strip()}")
                net = unescape(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif net and section == "res":
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3]) * res_scale
            elif net is None and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return nets


def read_lengths(path):
    """Routed length by layer (um) of each net, from report_wire_length."""
    nets = {}
    with open_text(path) as handle:
        header = handle.readline().split()
        expected = [f"{layer}_wl" for layer in LENGTH_COLUMNS]
        if header[:2] != ["tool", "net"] or header[5:] != expected:
            raise InputError(f"{path}: unexpected header {' '.join(header)}")
        for line in handle:
            words = line.split()
            if not words or words[0] != "drt:":
                continue
            values = [float(word) for word in words[2:]]
            nets[unescape(words[1])] = {"total": values[0], **dict(zip(LENGTH_COLUMNS, values[3:]))}
    if not nets:
        raise InputError(f"{path}: no routed net")
    return nets


def read_paths(path):
    paths = []
    with open_text(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise InputError(f"{path}: short line '{line.strip()}'")
            paths.append((fields[:4], fields[4:]))
    return paths


def read_rc(path):
    """Layer, via and wire values of a script of set_layer_rc and set_wire_rc."""
    layers, vias, wires, wire_layers = {}, {}, {}, {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            command, options, kinds = words[0], {}, set()
            rest = words[1:]
            while rest:
                word = rest.pop(0)
                if word in ("-signal", "-clock"):
                    kinds.add(word[1:])
                elif word.startswith("-") and rest:
                    options[word[1:]] = rest.pop(0)
                else:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                if command == "set_layer_rc" and "layer" in options:
                    layers[options["layer"]] = (float(options["resistance"]), float(options["capacitance"]))
                elif command == "set_layer_rc" and "via" in options:
                    vias[options["via"]] = float(options["resistance"])
                elif command == "set_wire_rc":
                    for kind in kinds or {"signal", "clock"}:
                        if "layer" in options:
                            wire_layers[kind] = options["layer"]
                            wires[kind] = layers[options["layer"]]
                        else:
                            wires[kind] = (float(options["resistance"]), float(options["capacitance"]))
                else:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            except (KeyError, ValueError):
                raise InputError(f"{path}:{number}: a value or layer is missing in '{line.strip()}'")
    missing = [layer for layer in LAYERS if layer not in layers] + [kind for kind in ("signal", "clock") if kind not in wires]
    if missing:
        raise InputError(f"{path}: no values for {', '.join(missing)}")
    return {"layers": layers, "vias": vias, "wires": wires, "wire_layers": wire_layers}


# Measurement on a run's databases

def run_session(args, step, work, rc):
    values = read_rc(rc)
    environment = dict(os.environ)
    environment.update({
        "RC_STEP": step,
        "RC_WORK": str(work),
        "RC_PATHS": str(args.paths),
        "RESULTS_DIR": str(args.results),
        "SLOW_LIBS": " ".join(args.libs),
        "LAYER_RC": str(rc),
        "RC_SDC": args.sdc,
        "RC_WIRES": " ".join(f"{value:.6e}" for value in values["wires"]["signal"]),
        "RC_LAYERS": " ".join(f"{layer} {values['layers'][layer][0]:.6e} {values['layers'][layer][1]:.6e}"
                              for layer in LAYERS),
    })
    log_path = work / f"{step}.log"
    command = [args.exe, "-threads", str(args.threads), "-exit", str(TCL)]
    with open(log_path, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log_path.read_text()
    for line in text.splitlines():
        if line.startswith(("rc_fit:", "worst slack")):
            print(f"  {line}")
    if status != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise InputError(f"the {step} session failed (exit {status}); see {log_path}")


def measure(args):
    rc = Path(args.rc)
    used = read_rc(rc)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("5_1_grt.odb", "5_1_grt.sdc", "6_final.odb", "6_final.sdc", "6_final.spef"):
        if not (Path(args.results) / name).is_file():
            raise InputError(f"{args.results}: no {name}")

    # Estimate on the global routes, then measure the routed layout
    log(f"estimates of {args.results} with {rc}")
    run_session(args, "estimate", work, rc)
    log("routed lengths and extracted paths")
    run_session(args, "routed", work, rc)

    # Read what each value adds to each net
    log("reading the estimates and the extraction")
    extracted = read_spef(Path(args.results) / "6_final.spef")
    placement = read_spef(work / "placement.spef")
    placement_doubled = read_spef(work / "placement_doubled.spef")
    global_route = read_spef(work / "global_route.spef")
    global_doubled = {layer: read_spef(work / f"global_route_{layer}.spef") for layer in LAYERS}
    routed = read_lengths(work / "route_length.txt")
    clock_nets = {unescape(name) for name in (work / "clock_nets.txt").read_text().split()}
    sources = [extracted, placement, placement_doubled, global_route] + list(global_doubled.values())

    # Join them net by net, as lengths that do not depend on the values
    signal_r, signal_c = used["wires"]["signal"]
    rows = []
    unmatched = 0
    for net, lengths in sorted(routed.items()):
        if lengths["total"] <= args.min_length:
            continue
        if not all(net in source for source in sources):
            unmatched += 1
            continue
        row = {"net": net, "clock": int(net in clock_nets), "routed_um": lengths["total"]}
        row.update({f"routed_{layer}_um": lengths[layer] for layer in LAYERS})
        row["extracted_pf"], row["extracted_ohm"] = extracted[net]
        row["placement_pf"], row["placement_ohm"] = placement[net]
        row["placement_um"] = (placement_doubled[net][0] - placement[net][0]) / signal_c
        row["placement_other_pf"] = placement[net][0] - signal_c * row["placement_um"]
        added_r = placement_doubled[net][1] - placement[net][1]
        row["placement_r_um"] = added_r / (signal_r * KOHM)
        row["placement_via_ohm"] = placement[net][1] - added_r
        row["global_pf"], row["global_ohm"] = global_route[net]
        added_r = 0.0
        for layer in LAYERS:
            layer_r, layer_c = used["layers"][layer]
            row[f"global_{layer}_um"] = (global_doubled[layer][net][0] - global_route[net][0]) / layer_c
            row[f"global_r_{layer}_um"] = (global_doubled[layer][net][1] - global_route[net][1]) / (layer_r * KOHM)
            added_r += global_doubled[layer][net][1] - global_route[net][1]
        row["global_other_pf"] = global_route[net][0] - sum(
            used["layers"][layer][1] * row[f"global_{layer}_um"] for layer in LAYERS)
        row["global_via_ohm"] = global_route[net][1] - added_r
        rows.append(row)
    if not rows:
        raise InputError(f"no net over {args.min_length} um is in every source")
    log(f"{len(rows)} nets over {args.min_length:g} um, {unmatched} more missing from an estimate or the extraction")
    check_linear(rows)
    write_csv(out / "nets.csv", NET_COLUMNS, rows, "{:.6g}")

    # Pair each path with its extracted timing
    global_paths = read_paths(work / "global_route_paths.txt")
    extracted_paths = read_paths(work / "extracted_paths.txt")
    if len(global_paths) != len(extracted_paths):
        raise InputError("the extracted paths do not match the global-route paths")
    paths = []
    for (estimate, pins), (final, final_pins) in zip(global_paths, extracted_paths):
        if pins != final_pins or "-" in final:
            raise InputError(f"path to {pins[-1]} not found on the extracted layout")
        values = [float(value) for value in estimate[1:] + final[1:]]
        paths.append(dict(zip(PATH_COLUMNS, [pins[-1], int(estimate[0])] + values)))
    write_csv(out / "paths.csv", PATH_COLUMNS, paths, "{:.4f}")
    write_rc_used(out / "rc_used.csv", used)
    log(f"wrote {out}/nets.csv, paths.csv and rc_used.csv")
    print_figures(f"{args.label} with {rc}", rows, paths)


def check_linear(rows):
    """Stop if the estimate's resistance is not the sum that the fit assumes."""
    global_r = sum(row["global_ohm"] for row in rows)
    vias = sum(row["global_via_ohm"] for row in rows)
    placement_r = sum(row["placement_ohm"] for row in rows)
    placement_vias = sum(row["placement_via_ohm"] for row in rows)
    if vias < -0.01 * global_r or placement_vias < -0.01 * placement_r:
        raise InputError("doubling the values more than doubled the estimate's resistance; "
                         "the estimate is not linear in them")
    log(f"vias and pins hold {100 * vias / global_r:.1f}% of the global-route estimate's resistance "
        f"and {100 * placement_vias / placement_r:.1f}% of the placement estimate's")


def write_csv(path, columns, rows, number_format):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for row in rows:
            writer.writerow([row[column] if isinstance(row[column], str) else number_format.format(row[column])
                             for column in columns])


def write_rc_used(path, values):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "name", "resistance_kohm_um", "capacitance_pf_um"])
        for layer, (resistance, capacitance) in values["layers"].items():
            writer.writerow(["layer", layer, resistance, capacitance])
        for kind, (resistance, capacitance) in values["wires"].items():
            writer.writerow(["wire", kind, resistance, capacitance])


# Figures

def percent(estimate, reference):
    return 100.0 * (estimate - reference) / reference


def print_figures(title, nets, paths):
    print(f"\nCorrelation of {title}")
    print(f"  nets over the length limit: {len(nets)} ({sum(int(row['clock']) for row in nets)} in clock trees)")
    extracted_c = sum(row["extracted_pf"] for row in nets)
    extracted_r = sum(row["extracted_ohm"] for row in nets)
    print(f"  {'estimate':<14}{'C (pF)':>10}{'C vs ext':>10}{'R (kohm)':>11}{'R vs ext':>10}")
    print(f"  {'extracted':<14}{extracted_c:>10.2f}{'':>10}{extracted_r / KOHM:>11.1f}")
    for name in ("placement", "global"):
        capacitance = sum(row[f"{name}_pf"] for row in nets)
        resistance = sum(row[f"{name}_ohm"] for row in nets)
        print(f"  {name:<14}{capacitance:>10.2f}{percent(capacitance, extracted_c):>+9.1f}%"
              f"{resistance / KOHM:>11.1f}{percent(resistance, extracted_r):>+9.1f}%")
    arrival = [percent(path["global_arrival_ns"], path["extracted_arrival_ns"]) for path in paths]
    data = [percent(path["global_arrival_ns"] - path["global_start_ns"],
                    path["extracted_arrival_ns"] - path["extracted_start_ns"]) for path in paths]
    memory = sum(int(path["memory"]) for path in paths)
    print(f"  {len(paths)} worst setup paths after global routing, estimate vs extracted"
          f" ({memory} start or end at an SRAM, whose view is typical only, so their delays are estimates):")
    print(f"    arrival at the endpoint: worst {max(arrival, key=abs):+.2f}%, mean {np.mean(arrival):+.2f}%")
    print(f"    from the startpoint:     worst {max(data, key=abs):+.2f}%, mean {np.mean(data):+.2f}%")


# Fit

def least_squares_nonnegative(matrix, target):
    """Least squares with every coefficient at zero or above, by trying each set of free columns."""
    best = None
    columns = matrix.shape[1]
    for size in range(columns, 0, -1):
        for free in itertools.combinations(range(columns), size):
            solution, *_ = np.linalg.lstsq(matrix[:, free], target, rcond=None)
            if np.any(solution < 0):
                continue
            coefficients = np.zeros(columns)
            coefficients[list(free)] = solution
            residual = float(np.sum((matrix @ coefficients - target) ** 2))
            if best is None or residual < best[0]:
                best = (residual, coefficients)
    if best is None:
        raise InputError("no fit with nonnegative values")
    return best[1]


def run_name(folder, current_name):
    folder = Path(folder)
    if folder.parent.name == "slack" and folder.parent.parent.name == "runs":
        return f"run {folder.name}"
    return current_name or str(folder)


def load_runs(folders, current_name=None):
    runs = []
    seen = {}
    for folder in folders:
        folder = Path(folder)
        name = run_name(folder, current_name)
        if any(run["name"] == name for run in runs):
            log(f"{name} on record in {folder} is already counted")
            continue
        table = find_table(folder, "nets.csv")
        with open_text(table) as handle:
            digest = hashlib.sha256(handle.read().encode()).hexdigest()
        if digest in seen:
            log(f"{name} ({folder}): the same nets as {seen[digest]}, counted once")
            continue
        seen[digest] = name
        nets = read_table(table, NET_COLUMNS)
        paths = read_table(find_table(folder, "paths.csv"), PATH_COLUMNS)
        runs.append({"name": name, "nets": nets, "paths": paths})
        log(f"{name} ({folder}): {len(nets)} nets, {len(paths)} paths")
    if not runs:
        raise InputError("no run to fit")
    return runs


def fit(args):
    runs = load_runs(args.runs, args.current_name)
    base = read_rc(args.base)
    nets = [row for run in runs for row in run["nets"]]

    def column(name):
        return np.array([row[name] for row in nets])

    lengths = np.column_stack([column(f"global_{layer}_um") for layer in LAYERS])
    for layer, total in zip(LAYERS, lengths.sum(axis=0)):
        if total < args.min_layer_length:
            raise InputError(f"only {total:.0f} um of estimated wire on {layer}, too little to fit")

    # Fit each layer's capacitance to the extraction
    capacitance = least_squares_nonnegative(lengths, column("extracted_pf") - column("global_other_pf"))

    # Scale the layers' resistance together, to the extracted total
    # met1, met2 and the vias carry most of a net's resistance, which leaves
    # the upper layers' share too weakly determined to fit alone.
    base_r = np.array([base["layers"][layer][0] for layer in LAYERS])
    lengths_r = np.column_stack([column(f"global_r_{layer}_um") for layer in LAYERS])
    wire_r = float(np.sum(lengths_r @ base_r) * KOHM)
    scale_r = float(np.sum(column("extracted_ohm") - column("global_via_ohm")) / wire_r)
    resistance = scale_r * base_r
    for layer, value_c, value_r in zip(LAYERS, capacitance, resistance):
        if value_c <= 0 or value_r <= 0:
            raise InputError(f"the fit leaves {layer} without resistance or capacitance; fit over more runs")

    # Fit the placement estimate's signal wire to the extraction
    signal = (
        float(np.sum(column("extracted_ohm") - column("placement_via_ohm")) / np.sum(column("placement_r_um")) / KOHM),
        float(np.sum(column("extracted_pf") - column("placement_other_pf")) / np.sum(column("placement_um"))),
    )
    if min(signal) <= 0:
        raise InputError("the fit leaves the signal wire without resistance or capacitance")

    # Report the values against the base
    print(f"\nFitted values against {args.base} (resistance kohm/um, capacitance pF/um)")
    print(f"  {'layer':<8}{'R base':>12}{'R fitted':>12}{'ratio':>8}{'C base':>12}{'C fitted':>12}{'ratio':>8}")
    layers = dict(base["layers"])
    for layer, value_r, value_c in zip(LAYERS, resistance, capacitance):
        old_r, old_c = base["layers"][layer]
        layers[layer] = (float(value_r), float(value_c))
        print(f"  {layer:<8}{old_r:>12.4e}{value_r:>12.4e}{value_r / old_r:>8.3f}"
              f"{old_c:>12.4e}{value_c:>12.4e}{value_c / old_c:>8.3f}")
    old_r, old_c = base["wires"]["signal"]
    print(f"  {'signal':<8}{old_r:>12.4e}{signal[0]:>12.4e}{signal[0] / old_r:>8.3f}"
          f"{old_c:>12.4e}{signal[1]:>12.4e}{signal[1] / old_c:>8.3f}")

    # Foretell each run's totals with the fitted values
    print("\nTotals of the nets over the length limit, foretold with the fitted values, against extraction")
    print(f"  {'run':<36}{'C placement':>12}{'C global':>10}{'R placement':>13}{'R global':>10}")
    for run in runs:
        rows = run["nets"]
        extracted_c = sum(row["extracted_pf"] for row in rows)
        extracted_r = sum(row["extracted_ohm"] for row in rows)
        global_c = sum(row["global_other_pf"] + sum(value * row[f"global_{layer}_um"]
                                                    for layer, value in zip(LAYERS, capacitance)) for row in rows)
        global_r = sum(row["global_via_ohm"] + KOHM * sum(value * row[f"global_r_{layer}_um"]
                                                         for layer, value in zip(LAYERS, resistance)) for row in rows)
        placement_c = sum(row["placement_other_pf"] + signal[1] * row["placement_um"] for row in rows)
        placement_r = sum(row["placement_via_ohm"] + KOHM * signal[0] * row["placement_r_um"] for row in rows)
        print(f"  {run['name']:<36}{percent(placement_c, extracted_c):>+11.1f}%{percent(global_c, extracted_c):>+9.1f}%"
              f"{percent(placement_r, extracted_r):>+12.1f}%{percent(global_r, extracted_r):>+9.1f}%")

    write_layer_rc(args, [run["name"] for run in runs], base, layers, signal)


def write_layer_rc(args, names, base, layers, signal):
    signal_layer = base["wire_layers"].get("signal")
    clock_layer = base["wire_layers"].get("clock")
    if not signal_layer or not clock_layer:
        raise InputError(f"{args.base} names no layer for the signal or clock wire")
    sources = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
    lines = [
        "# Layer RC for estimates before routing",
        f"# Generated by scripts/rc_fit.py from {sources}, against the OpenRCX",
        f"# extraction of {'each' if len(names) > 1 else 'its'} routed layout. li1, met5 and the vias are those of",
        f"# {args.base_name}.",
        "",
        "# Set the layers (kohm/um, pF/um)",
    ]
    for layer, (resistance, capacitance) in layers.items():
        lines.append(f"set_layer_rc -layer {layer} -capacitance {capacitance:.5e} -resistance {resistance:.5e}")
    lines += ["", "# Set the vias (kohm)"]
    for via, resistance in base["vias"].items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance:.5e}")
    lines += [
        "",
        "# Set the wires",
        "# The placement estimate counts a via stack at each pin up to the layer that",
        "# set_wire_rc names, and keeps it when the values are then given as numbers,",
        f"# so {signal_layer} is named first. Clock trunks are estimated on their own",
        f"# layers, and the tree is built with {clock_layer}'s values.",
        f"set_wire_rc -signal -layer {signal_layer}",
        f"set_wire_rc -signal -resistance {signal[0]:.5e} -capacitance {signal[1]:.5e}",
        f"set_wire_rc -clock -layer {clock_layer}",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    read_rc(args.out)
    log(f"wrote {args.out}")


def figures(args):
    for run in load_runs(args.runs, args.current_name):
        print_figures(run["name"], run["nets"], run["paths"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("measure", help="estimate and extract a run's nets and worst paths")
    command.add_argument("--results", required=True, help="the run's results folder")
    command.add_argument("--libs", nargs="+", required=True, help="slow-corner Liberty files")
    command.add_argument("--rc", required=True, help="script of set_layer_rc and set_wire_rc for the estimates")
    command.add_argument("--exe", required=True, help="the router, which runs rc_fit.tcl")
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--work", required=True, help="folder for the sessions' files")
    command.add_argument("--out", required=True, help="folder for nets.csv, paths.csv and rc_used.csv")
    command.add_argument("--sdc", default="", help="mode constraints read over each stage's own, as in endpoint_slack.tcl")
    command.add_argument("--label", default="the run")
    command.add_argument("--paths", type=int, default=100)
    command.add_argument("--min-length", type=float, default=100.0, help="routed length in um above which a net counts")

    command = commands.add_parser("fit", help="fit the values over measured runs and write them as Tcl")
    command.add_argument("--runs", nargs="+", required=True, help="folders with nets.csv and paths.csv, or gzipped")
    command.add_argument("--base", required=True, help="script whose li1, met5, via and wire layer settings are kept")
    command.add_argument("--base-name", default="the platform's setRC.tcl")
    command.add_argument("--current-name", help="name of a run folder outside runs/slack, for the file's header")
    command.add_argument("--out", required=True)
    command.add_argument("--min-layer-length", type=float, default=10000.0)

    command = commands.add_parser("figures", help="print the correlation figures of measured runs")
    command.add_argument("--runs", nargs="+", required=True)
    command.add_argument("--current-name")

    args = parser.parse_args()
    try:
        {"measure": measure, "fit": fit, "figures": figures}[args.command](args)
    except InputError as error:
        sys.exit(f"rc_fit: {error}")


if __name__ == "__main__":
    main()
