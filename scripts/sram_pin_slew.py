#!/usr/bin/env python3
"""SRAM pin slew against the SRAM timing tables"""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

CLASSES = ["addr0", "addr1", "wmask0", "din0", "csb", "web"]
TIE = re.compile(r".*__conb_")


def fail(message):
    sys.exit(f"sram_pin_slew: FAIL: {message}")


def pin_class(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    return "csb" if base.startswith("csb") else "web" if base.startswith("web") else base


def table_ends(path):
    """Return {pin: (last constrained slew index of its setup and hold tables, max_transition)} of an SRAM view."""
    library = liberty.read(path)
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    default_limit = library.attribute("default_max_transition")
    ends = {}
    for bits, pin, bus in liberty.pins(cells[0]):
        limit = pin.attribute("max_transition") or (bus.attribute("max_transition") if bus else None) or default_limit
        last = []
        for timing in pin.children("timing"):
            if timing.attribute("timing_type") not in ("setup_rising", "hold_rising"):
                continue
            for group in timing.groups:
                axes, _ = liberty.table(group, library)
                if "constrained_pin_transition" in axes:
                    last.append(axes["constrained_pin_transition"][-1])
        for bit in bits:
            ends[bit] = (max(last) if last else None, float(limit) if limit else None)
    return cells[0].name(), ends


def read_rows(paths):
    rows = []
    for path in paths:
        if not path.is_file():
            fail(f"missing {path}")
        with open(path) as handle:
            rows += list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail("no SRAM pins in the slew tables")
    return rows


def worst_slew(row):
    values = [float(row[key]) for key in ("slew_max_rise", "slew_max_fall") if row[key] != "NA"]
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser(description="Report SRAM input pin slew against the range of the SRAM timing tables")
    parser.add_argument("--tables", type=Path, nargs="+", required=True, help="slew tables written by flow/sram_pin_slew.tcl")
    parser.add_argument("--libs", type=Path, nargs="+", required=True, help="SRAM Liberty views that the flow reads")
    parser.add_argument("--kit-libs", type=Path, nargs="+", required=True, help="SRAM Liberty views as the kit ships them")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints that set the slew limit")
    args = parser.parse_args()

    for path in args.libs + args.kit_libs + [args.sdc]:
        if not path.is_file():
            fail(f"missing {path}")
    try:
        ranges = dict(table_ends(path) for path in args.libs)
        kit_limits = dict(table_ends(path) for path in args.kit_libs)
    except liberty.LibertyError as error:
        fail(str(error))
    rows = read_rows(args.tables)
    limits = [line.strip() for line in args.sdc.read_text().splitlines() if line.strip().startswith("set_max_transition")]
    print(f"sram_pin_slew: {len(rows)} pin rows from {len(args.tables)} tables; SDC slew limit: {'; '.join(limits) or 'none'}")

    # Sort the pins by corner and class
    groups = defaultdict(list)
    for row in rows:
        master, pin = row["master"], row["pin"]
        if master not in ranges or pin not in ranges[master]:
            fail(f"{master}/{pin} is not in the SRAM views")
        slew = worst_slew(row)
        if slew is None:
            fail(f"{row['macro']}/{pin} has no slew at {row['corner']}")
        groups[(row["corner"], pin_class(pin))].append((slew, row))

    # Report the slews against the table range
    print()
    print(f"{'Corner':<14} {'Pins':<7} {'Count':>5} {'Tied':>4} {'Median':>7} {'Worst':>7} {'Table end':>9} {'Excess':>7} "
          f"{'Ratio':>6} {'Beyond':>6} {'Kit limit':>9} {'STA limit':>9}  Worst pin")
    corners = sorted({row["corner"] for row in rows}, key=lambda name: (not name.startswith("ss"), name))
    for corner in corners:
        for name in CLASSES:
            members = groups.get((corner, name))
            if not members:
                continue
            slews = [slew for slew, _ in members]
            worst, worst_row = max(members, key=lambda item: item[0])
            ends = {ranges[row["master"]][row["pin"]][0] for _, row in members}
            kits = {kit_limits.get(row["master"], {}).get(row["pin"], (None, None))[1] for _, row in members}
            if None in ends:
                fail(f"{name} pins of {corner} have no setup or hold table over their own slew")
            end = max(ends)
            beyond = sum(slew > ranges[row["master"]][row["pin"]][0] for slew, row in members)
            kit = "/".join(f"{value:.2f}" for value in sorted(value for value in kits if value is not None)) or "none"
            limit = "/".join(sorted({row["limit"] for _, row in members}))
            tied = sum(TIE.match(row["driver_cell"]) is not None for _, row in members)
            print(f"{corner:<14} {name:<7} {len(members):>5} {tied:>4} {statistics.median(slews):>7.3f} {worst:>7.3f} {end:>9.3f} "
                  f"{worst - end:>7.3f} {worst / end:>5.1f}x {beyond:>6} {kit:>9} {limit:>9}  {worst_row['macro']}/{worst_row['pin']}")

    # Report the drivers of the address and mask pins
    print()
    for name in CLASSES:
        members = [row for slew, row in groups.get((corners[0], name), [])]
        if not members:
            continue
        cells = Counter(row["driver_cell"] for row in members).most_common()
        own = sum(row["driver"].endswith("_driver") for row in members)
        distances = sorted(float(row["distance_um"]) for row in members)
        far = sum(distance > 30 for distance in distances)
        wire = max(float(row["wire_um"]) for row in members)
        cell_text = ", ".join(f"{count} {cell}" for cell, count in cells[:4])
        if len(cells) > 4:
            cell_text += f" and {sum(count for _, count in cells[4:])} more of {len(cells) - 4} other cells"
        print(f"sram_pin_slew: {name} drivers: {cell_text}; {own} from the SRAM driver step; "
              f"distance to the pin median {statistics.median(distances):.1f} um, {far} over 30 um, "
              f"farthest {distances[-1]:.1f} um; longest wire {wire:.1f} um")
    print("sram_pin_slew: the SRAM views are typical only, so these tables stand in at every corner")


if __name__ == "__main__":
    main()
