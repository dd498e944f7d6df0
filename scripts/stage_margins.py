#!/usr/bin/env python3
"""Setup margins of the stages before routing, from the slack shift to sign-off"""

import argparse
import csv
import gzip
import hashlib
import io
import math
import sys
from pathlib import Path

STAGES = ["place", "cts", "grt"]
FINAL = "final"
SIGNOFF = "signoff"
COLUMNS = ["endpoint", "slack_ns"]


class InputError(Exception):
    pass


def read_stage(folder, stage):
    """Late slack (ns) and kind of check by endpoint, and the digest of the file."""
    for path in (folder / f"{stage}.csv", folder / f"{stage}.csv.gz"):
        if path.is_file():
            break
    else:
        raise InputError(f"{folder}: neither {stage}.csv nor {stage}.csv.gz")
    raw = gzip.open(path).read() if path.suffix == ".gz" else path.read_bytes()
    reader = csv.DictReader(io.StringIO(raw.decode("utf-8")))
    if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
        raise InputError(f"{path}: the header lacks {' or '.join(COLUMNS)}")
    slack, checks, memory = {}, {}, set()
    for number, row in enumerate(reader, start=2):
        endpoint = row["endpoint"]
        if not endpoint:
            raise InputError(f"{path}:{number}: no endpoint")
        if endpoint in slack:
            raise InputError(f"{path}:{number}: {endpoint} appears twice")
        try:
            value = float(row["slack_ns"])
        except (TypeError, ValueError):
            raise InputError(f"{path}:{number}: slack '{row['slack_ns']}' is not a number")
        if not math.isfinite(value):
            raise InputError(f"{path}:{number}: slack '{row['slack_ns']}' is not finite")
        slack[endpoint] = value
        checks[endpoint] = row.get("check") or "late"
        if row.get("memory") == "1":
            memory.add(endpoint)
    if not slack:
        raise InputError(f"{path}: no endpoints")
    return slack, checks, memory, hashlib.sha256(raw).hexdigest()


def load_run(name, folder):
    """A run's tables. Sign-off is the sign-off command's extraction where the
    run has it (signoff.csv), else the flow's own (final.csv)."""
    folder = Path(folder)
    run = {"name": name, "folder": folder, "slack": {}}
    reference = SIGNOFF if any((folder / f"{SIGNOFF}{suffix}").is_file() for suffix in (".csv", ".csv.gz")) else FINAL
    run["reference"] = reference
    for stage in STAGES:
        run["slack"][stage] = read_stage(folder, stage)[0]
    run["slack"][FINAL], run["checks"], run["memory"], run["digest"] = read_stage(folder, reference)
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current", help="folder with the current flow's place, cts, grt and final CSVs")
    parser.add_argument("--records", nargs="*", default=[], help="folders of runs on record, named by the folder")
    parser.add_argument("--current-name", default="current", help="name of the current run")
    parser.add_argument("--check", help="run on which to check the global-routing margin; default the current run")
    parser.add_argument("--step", type=float, default=0.05, help="ns to which each margin is rounded up")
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
            print(f"stage_margins: run {name} from {folder}: {len(run['slack'][FINAL])} endpoints at sign-off")
            runs.append(run)
        args.check = args.check or sources[0][0]
        check = next((run for run in runs if args.check in run["aliases"]), None)
        if check is None:
            raise InputError(f"no run named {args.check}")

        # Tabulate the shift of each stage by kind of check
        print("\nSlack shift to sign-off by endpoint (stage minus sign-off, ns; positive where the stage was optimistic)")
        print(f"  {'run':<16}{'stage':<7}{'check':<10}{'endpoints':>10}{'missing':>9}{'mean':>8}{'99%':>8}{'worst':>8}  worst endpoint")
        worst = {stage: {} for stage in STAGES}
        for run in runs:
            for stage in STAGES:
                values = shifts(run, stage)
                missing = len(run["slack"][stage]) - len(values)
                kinds = sorted(set(run["checks"].values()))
                if len(kinds) > 1:
                    kinds.append("all")
                for kind in kinds:
                    part = {endpoint: shift for endpoint, shift in values.items() if kind in ("all", run["checks"][endpoint])}
                    if not part:
                        continue
                    endpoint = max(part, key=part.get)
                    shown = missing if kind == kinds[-1] else ""
                    print(f"  {run['name']:<16}{stage:<7}{kind:<10}{len(part):>10}{shown:>9}{sum(part.values()) / len(part):>+8.3f}"
                          f"{quantile(part.values(), 0.99):>+8.3f}{part[endpoint]:>+8.3f}  {endpoint}")
                worst[stage][run["name"]] = max(values.values())

        for run in runs:
            if run["memory"]:
                print(f"  run {run['name']}: {len(run['memory'])} endpoints have a worst path that starts or ends at an SRAM,"
                      " whose view is typical only, so their slack is an estimate")

        # Propose each margin from every run, and check with those of the other runs
        others = [run["name"] for run in runs if run is not check]
        print(f"\nMargins: the worst shift over the runs and every late check, rounded up to {args.step:g} ns")
        print(f"  {'stage':<7}{'worst':>8}  {'in run':<16}{'margin':>8}{'without run ' + check['name']:>28}")
        margins = {}
        for stage in STAGES:
            name = max(worst[stage], key=worst[stage].get)
            margin = round_up(worst[stage][name], args.step)
            if others:
                margins[stage] = round_up(max(worst[stage][other] for other in others), args.step)
                without = f"{margins[stage]:.2f}"
            else:
                margins[stage] = margin
                without = "-"
            print(f"  {stage:<7}{worst[stage][name]:>+8.3f}  {name:<16}{margin:>8.2f}{without:>28}")

        margin = margins["grt"]
        if others:
            print(f"\nCheck on run {check['name']} with the global-routing margin of runs {', '.join(others)}: {margin:.2f} ns")
        else:
            print(f"\nCheck on run {check['name']} with its own global-routing margin, {margin:.2f} ns, "
                  "which holds by construction until other runs are on record")
        final = check["slack"][FINAL]
        met = [endpoint for endpoint, slack in check["slack"]["grt"].items() if slack >= margin and endpoint in final]
        failing = sorted((final[endpoint], endpoint) for endpoint in met if final[endpoint] < 0)
        print(f"  endpoints that met it after global routing: {len(met)}; failing at sign-off: {len(failing)}")
        for slack, endpoint in failing[:20]:
            print(f"    {endpoint}: {check['slack']['grt'][endpoint]:+.3f} ns after global routing, {slack:+.3f} ns at sign-off")
        if failing:
            sys.exit(f"stage_margins: fail, {len(failing)} of the endpoints that met the global-routing margin fail at sign-off")
        print("stage_margins: pass")
    except InputError as error:
        sys.exit(f"stage_margins: {error}")


if __name__ == "__main__":
    main()
