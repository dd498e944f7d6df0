#!/usr/bin/env python3
"""Setup margins of the stages before routing, by endpoint class, from the slack shift to sign-off"""

import argparse
import csv
import gzip
import hashlib
import io
import math
import sys
from pathlib import Path

STAGES = {"place": "Placement", "cts": "Clock tree", "grt": "Global routing"}
FINAL = "final"
SIGNOFF = "signoff"
COLUMNS = ["endpoint", "slack_ns", "clock", "check"]

# Endpoint classes, in the order of the table
CLASSES = {
    "data": "Data setup",
    "output": "Output ports",
    "recovery": "Recovery",
    "sram": "SRAM inputs",
    "other": "Other",
}

# Data pins of registers, latches and clock gates
DATA_PINS = {"D", "DE", "SCD", "SCE", "GATE"}


class InputError(Exception):
    pass


def endpoint_class(endpoint, check, clock):
    """Class of an endpoint from its name, its kind of check and its clock."""
    if check == "recovery":
        return "recovery"
    if "/" not in endpoint:
        return "output"
    if "u_macro/" in endpoint:
        return "sram"
    if check == "setup" and clock and endpoint.rsplit("/", 1)[1] in DATA_PINS:
        return "data"
    return "other"


def read_stage(folder, stage):
    """Late slack (ns) and class by endpoint, the endpoints at an SRAM path, and the digest of the file."""
    for path in (folder / f"{stage}.csv", folder / f"{stage}.csv.gz"):
        if path.is_file():
            break
    else:
        raise InputError(f"{folder}: neither {stage}.csv nor {stage}.csv.gz")
    try:
        raw = gzip.open(path).read() if path.suffix == ".gz" else path.read_bytes()
        rows = list(csv.DictReader(io.StringIO(raw.decode("utf-8"))))
    except (OSError, EOFError, UnicodeDecodeError, csv.Error) as error:
        raise InputError(f"{path}: unreadable ({error})")
    if not rows or any(column not in rows[0] for column in COLUMNS):
        raise InputError(f"{path}: no rows, or the header lacks one of {', '.join(COLUMNS)}")
    slack, classes, memory = {}, {}, set()
    for number, row in enumerate(rows, start=2):
        endpoint = row["endpoint"]
        if not endpoint:
            raise InputError(f"{path}:{number}: no endpoint")
        if endpoint in slack:
            raise InputError(f"{path}:{number}: {endpoint} appears twice")
        if None in row or None in row.values():
            raise InputError(f"{path}:{number}: {endpoint} has the wrong number of fields")
        try:
            value = float(row["slack_ns"])
        except ValueError:
            raise InputError(f"{path}:{number}: slack '{row['slack_ns']}' is not a number")
        if not math.isfinite(value):
            raise InputError(f"{path}:{number}: slack '{row['slack_ns']}' is not finite")
        slack[endpoint] = value
        classes[endpoint] = endpoint_class(endpoint, row["check"], row["clock"])
        if row.get("memory") == "1":
            memory.add(endpoint)
    return slack, classes, memory, hashlib.sha256(raw).hexdigest()


def load_run(name, folder):
    """A run's tables. Sign-off is the sign-off command's extraction where the
    run has it (signoff.csv), else the flow's own (final.csv)."""
    folder = Path(folder)
    run = {"name": name, "folder": folder, "slack": {}}
    reference = SIGNOFF if any((folder / f"{SIGNOFF}{suffix}").is_file() for suffix in (".csv", ".csv.gz")) else FINAL
    run["reference"] = reference
    for stage in STAGES:
        run["slack"][stage] = read_stage(folder, stage)[0]
    run["slack"][FINAL], run["classes"], run["memory"], run["digest"] = read_stage(folder, reference)
    print(f"  run {name}: sign-off slack from {reference}.csv")
    return run


def shifts(run, stage):
    """Stage slack minus sign-off slack for each endpoint present at both."""
    final = run["slack"][FINAL]
    common = {endpoint: slack - final[endpoint] for endpoint, slack in run["slack"][stage].items() if endpoint in final}
    if not common:
        raise InputError(f"run {run['name']}: no endpoint of {stage} is in {FINAL}")
    return common


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def round_up(value, step):
    if value <= 0:
        return 0.0
    return math.ceil(value / step - 1e-9) * step


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def simple_table(header, rows):
    """Lines of a reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current", help="folder with the current flow's place, cts, grt and final CSVs")
    parser.add_argument("--records", nargs="*", default=[], help="folders of runs on record, named by the folder")
    parser.add_argument("--current-name", default="current", help="name of the current run")
    parser.add_argument("--check", help="run on which to check the global-routing margins; default the current run")
    parser.add_argument("--step", type=float, default=0.05, help="ns to which each margin is rounded up")
    parser.add_argument("--table", help="CSV file to write the margin table to")
    args = parser.parse_args()

    try:
        # Load the runs, each once
        runs = []
        sources = ([(args.current_name, args.current)] if args.current else []) + [(Path(folder).name, folder) for folder in args.records]
        if not sources:
            raise InputError("no run given")
        for name, folder in sources:
            if runs and args.current and name == args.current_name:
                print(f"stage_margins: run {name} on record in {folder} is the current run, counted once")
                continue
            run = load_run(name, folder)
            twin = next((other for other in runs if other["digest"] == run["digest"]), None)
            if twin:
                print(f"stage_margins: run {name} has the same sign-off slack as run {twin['name']}, counted once")
                twin["aliases"].append(name)
                twin["name"] = f"{twin['aliases'][0]} (= {', '.join(twin['aliases'][1:])})"
                continue
            run["aliases"] = [name]
            counts = ", ".join(f"{sum(1 for kind in run['classes'].values() if kind == key)} {key}" for key in CLASSES)
            print(f"stage_margins: run {name} from {folder}: {len(run['slack'][FINAL])} endpoints at sign-off ({counts})")
            runs.append(run)
        args.check = args.check or sources[0][0]
        check = next((run for run in runs if args.check in run["aliases"]), None)
        if check is None:
            raise InputError(f"no run named {args.check}")

        # List the endpoints of no named class
        for run in runs:
            unnamed = sorted(endpoint for endpoint, kind in run["classes"].items() if kind == "other")
            if unnamed:
                print(f"  run {run['name']}: {count(len(unnamed), 'endpoint')} of no named class: {', '.join(unnamed[:5])}")

        # Tabulate the shift of each stage by class
        print("\nSlack shift to sign-off by endpoint (stage minus sign-off, ns; positive where the stage was optimistic)")
        print(f"  {'run':<16}{'stage':<7}{'class':<10}{'endpoints':>10}{'missing':>9}{'mean':>8}{'99%':>8}{'worst':>8}  worst endpoint")
        worst = {(stage, key): {} for stage in STAGES for key in CLASSES}
        for run in runs:
            for stage in STAGES:
                values = shifts(run, stage)
                missing = len(run["slack"][stage]) - len(values)
                shown = missing
                for key in CLASSES:
                    part = {endpoint: shift for endpoint, shift in values.items() if run["classes"][endpoint] == key}
                    if not part:
                        continue
                    endpoint = max(part, key=part.get)
                    worst[stage, key][run["name"]] = (part[endpoint], endpoint)
                    print(f"  {run['name']:<16}{stage:<7}{key:<10}{len(part):>10}{shown:>9}{sum(part.values()) / len(part):>+8.3f}"
                          f"{quantile(part.values(), 0.99):>+8.3f}{part[endpoint]:>+8.3f}  {endpoint}")
                    shown = ""

        # Note the estimates through SRAMs
        for run in runs:
            if run["memory"]:
                print(f"  run {run['name']}: the worst path of {count(len(run['memory']), 'endpoint')} starts or ends at an SRAM,"
                      " whose view is typical only, so that slack is an estimate")

        # Propose each margin from every run, and the margins of the other runs for the check
        others = [run["name"] for run in runs if run is not check]
        names = ", ".join(run["name"] for run in runs)
        print(f"\nMargins over runs {names}: the worst shift of each class, rounded up to {args.step:g} ns")
        rows, records, check_margins = [], [], {}
        for stage in STAGES:
            for key in CLASSES:
                found = worst[stage, key]
                if not found:
                    continue
                name = max(found, key=lambda run_name: found[run_name][0])
                shift, endpoint = found[name]
                margin = round_up(shift, args.step)
                if others:
                    known = [found[other][0] for other in others if other in found]
                    check_margins[stage, key] = round_up(max(known), args.step) if known else None
                else:
                    check_margins[stage, key] = margin
                rows.append([STAGES[stage], CLASSES[key], f"{margin:.2f} ns", f"{shift:+.3f} ns, run {name}", f"``{endpoint}``"])
                without = check_margins[stage, key]
                records.append({"stage": stage, "class": key, "margin_ns": f"{margin:.2f}", "worst_shift_ns": f"{shift:.4f}",
                                "run": name, "endpoint": endpoint,
                                "margin_other_runs_ns": "" if without is None else f"{without:.2f}"})
        print()
        for line in simple_table(["Stage", "Endpoints", "Margin", "Worst shift", "Worst endpoint"], rows):
            print(line)

        # Write the table
        if args.table:
            try:
                with open(args.table, "w", newline="") as channel:
                    writer = csv.DictWriter(channel, fieldnames=list(records[0]))
                    writer.writeheader()
                    writer.writerows(records)
            except OSError as error:
                raise InputError(f"can't write {args.table}: {error}")
            print(f"stage_margins: table written to {args.table}")

        # Check each class with its global-routing margin
        if others:
            print(f"\nCheck on run {check['name']} with the global-routing margin of each class from runs {', '.join(others)}")
        else:
            print(f"\nCheck on run {check['name']} with its own global-routing margins, "
                  "which hold by construction until other runs are on record")
        final = check["slack"][FINAL]
        grt = check["slack"]["grt"]
        failures, unchecked = 0, []
        for key in CLASSES:
            endpoints = [endpoint for endpoint in grt if endpoint in final and check["classes"][endpoint] == key]
            if not endpoints:
                continue
            margin = check_margins["grt", key]
            if margin is None:
                unchecked.append(CLASSES[key])
                print(f"  {CLASSES[key]}: {count(len(endpoints), 'endpoint')}, but runs {', '.join(others)} have none, so no margin")
                continue
            met = [endpoint for endpoint in endpoints if grt[endpoint] >= margin]
            failing = sorted((final[endpoint], endpoint) for endpoint in met if final[endpoint] < 0)
            print(f"  {CLASSES[key]}: margin {margin:.2f} ns, {len(met)} of {count(len(endpoints), 'endpoint')} met it after global routing, "
                  f"{len(failing)} of those fail at sign-off")
            for slack, endpoint in failing[:20]:
                print(f"    {endpoint}: {grt[endpoint]:+.3f} ns after global routing, {slack:+.3f} ns at sign-off")
            failures += len(failing)
        if failures:
            sys.exit(f"stage_margins: fail, {count(failures, 'endpoint')} that met the global-routing margin of its class failed at sign-off")
        if unchecked:
            sys.exit(f"stage_margins: fail, no global-routing margin from the other runs for {', '.join(unchecked)}")
        print("stage_margins: pass")
    except InputError as error:
        sys.exit(f"stage_margins: {error}")


if __name__ == "__main__":
    main()
