#!/usr/bin/env python3
# Electromigration report

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SHAPES_HEADER = ["net", "kind", "object", "x0", "y0", "x1", "y1", "cuts"]
SIGNALS_HEADER = ["net", "driver", "capacitance_ff", "slew_ns", "transitions_per_s"]
CONDITIONS = ["supply_v", "period_ns", "cell_libraries", "sram_added_mw", "sram_fed_cells", "total_power_w"]
DRAWS = {"macro": "the solver's own model of an SRAM, its current at the middle of each of its pin shapes "
                  "on the supply, which also pass current between each other through the macro",
         "exits": "each SRAM off the supply, its pin shapes and the via3 cuts where they meet wires of the "
                  "grid, and an equal share of its current drawn at every via3 cut under its met4 ring "
                  "sides, where its own layout joins them to its supply network",
         "corners": "as exits, with all of its current drawn at the cuts of the ring's corners"}
TOLERANCE = 1e-3
BUCKET = 20.0


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def read_lef(path):
    """Layer order, type, width and current limits from the technology LEF."""
    if not Path(path).is_file():
        raise InputError(f"{path}: missing")
    layers = {}
    current = None
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        where = f"{path}:{index}"
        match = re.fullmatch(r"LAYER\s+(\S+)", text)
        if match:
            current = match.group(1)
            layers[current] = {"order": len(layers), "type": None, "width": None, "dc": None, "ac": None,
                               "celsius": None}
            continue
        if current is None:
            continue
        if text == f"END {current}":
            current = None
            continue
        match = re.fullmatch(r"TYPE\s+(\S+)\s*;", text)
        if match:
            layers[current]["type"] = match.group(1)
        match = re.fullmatch(r"WIDTH\s+(\S+)\s*;", text)
        if match:
            layers[current]["width"] = number(match.group(1), where)
        if "CURRENTDENSITY" in text:
            match = re.search(r"Tj\s*=\s*(-?\d+)", line)
            if match:
                layers[current]["celsius"] = int(match.group(1))
        if text.startswith("DCCURRENTDENSITY"):
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;", text)
            if not match:
                raise InputError(f"{where}: unparsed current limit '{text}'")
            layers[current]["dc"] = number(match.group(1), where)
        if text.startswith("ACCURRENTDENSITY"):
            match = re.fullmatch(r"ACCURRENTDENSITY\s+RMS\s+(\S+)\s*;", text)
            if not match:
                raise InputError(f"{where}: unparsed current limit '{text}'")
            layers[current]["ac"] = number(match.group(1), where)
    if not layers:
        raise InputError(f"{path}: no LAYER section")
    return layers


def read_table(path, header):
    """Rows of a tab- or comma-separated table whose header must match."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    delimiter = "," if path.suffix == ".csv" else "\t"
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream, delimiter=delimiter))
    if not rows or rows[0] != header:
        raise InputError(f"{path}: header is not {delimiter.join(header)}")
    for index, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise InputError(f"{path}:{index}: unparsed line '{delimiter.join(row)}'")
    return [(f"{path}:{index}", row) for index, row in enumerate(rows[1:], 2)]


def read_conditions(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    conditions = {}
    for index, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in CONDITIONS:
            raise InputError(f"{path}:{index}: unparsed line '{line}'")
        conditions[fields[0]] = fields[1]
    missing = [key for key in CONDITIONS if key not in conditions]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return conditions


class Shapes:
    """Wires, vias, SRAM pins and SRAM outlines of one supply, found by point."""

    strap_layer = "met4"

    def __init__(self):
        self.buckets = defaultdict(list)
        self.srams = []
        self.straps = []
        self.feeds = []
        self.count = defaultdict(int)

    def add(self, kind, key, box, cuts):
        x0, y0, x1, y1 = box
        shape = (kind, key, box, cuts)
        self.count[kind] += 1
        if kind == "wire" and key == Shapes.strap_layer:
            self.straps.append(box)
        if kind == "sram":
            self.srams.append(shape)
            return
        if kind in ("feed", "end"):
            self.feeds.append(shape)
            return
        for i in range(int((x0 - TOLERANCE) // BUCKET), int((x1 + TOLERANCE) // BUCKET) + 1):
            for j in range(int((y0 - TOLERANCE) // BUCKET), int((y1 + TOLERANCE) // BUCKET) + 1):
                self.buckets[(kind, key, i, j)].append(shape)

    def at(self, kind, key, x, y):
        bucket = self.buckets.get((kind, key, int(x // BUCKET), int(y // BUCKET)), [])
        return [shape for shape in bucket if inside(shape[2], x, y)]

    def near(self, kind, key, x, y, radius):
        found = []
        for i in range(int((x - radius) // BUCKET), int((x + radius) // BUCKET) + 1):
            for j in range(int((y - radius) // BUCKET), int((y + radius) // BUCKET) + 1):
                found += [shape for shape in self.buckets.get((kind, key, i, j), [])
                          if distance(shape[2], x, y) <= radius and shape not in found]
        return found

    def held(self, kind, layer, x, y):
        """Whether a node lies on a pin shape that held the supply in a solve."""
        return any(shape[0] == kind and shape[1] == layer and inside(shape[2], x, y) for shape in self.feeds)

    def in_sram(self, box):
        xc = (box[0] + box[2]) / 2
        yc = (box[1] + box[3]) / 2
        return any(inside(sram[2], xc, yc) for sram in self.srams)


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def inside(box, x, y):
    return (box[0] - TOLERANCE <= x <= box[2] + TOLERANCE
            and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE)


def read_shapes(path, nets, layers):
    shapes = {net: Shapes() for net in nets}
    for where, row in read_table(path, SHAPES_HEADER):
        net, kind, key = row[0], row[1], row[2]
        if net not in shapes:
            continue
        box = tuple(number(value, where) for value in row[3:7])
        cuts = int(number(row[7], where))
        if kind in ("wire", "pin", "feed", "end"):
            if key not in layers:
                raise InputError(f"{where}: unknown layer {key}")
        elif kind == "via":
            parts = key.split(",")
            if len(parts) != 3 or any(part not in layers for part in parts) or cuts < 1:
                raise InputError(f"{where}: unparsed via '{key}' with {cuts} cuts")
            key = (parts[0], parts[2])
        elif kind != "sram":
            raise InputError(f"{where}: unknown kind {kind}")
        shapes[net].add(kind, key, box, cuts)
    for net, table in shapes.items():
        if not table.count["wire"] or not table.count["via"]:
            raise InputError(f"{path}: no wires or vias of {net}")
        if not table.count["feed"] or not table.count["end"]:
            raise InputError(f"{path}: no feed or end shapes of {net}")
    return shapes


def rail_span(table, rail, x):
    """The straps on each side of point x of a rail, None at a rail end."""
    x0, y0, x1, y1 = rail
    y = (y0 + y1) / 2
    centers = [(box[0] + box[2]) / 2 for box in table.straps if box[1] <= y <= box[3]]
    centers = [center for center in centers if x0 - 2 <= center <= x1 + 2]
    left = max([center for center in centers if center <= x], default=None)
    right = min([center for center in centers if center >= x], default=None)
    return left, right


def judge(args):
    directory = Path(args.dir)
    layers = read_lef(args.lef)
    conditions = read_conditions(directory / "conditions.tsv")
    supply = number(conditions["supply_v"], "supply_v")
    period = number(conditions["period_ns"], "period_ns")
    total_current = number(conditions["total_power_w"], "total_power_w") / supply * 1e3
    print(f"em_report: supply {supply} V, expected current {total_current:.2f} mA per supply")

    # Read the grid's shapes
    Shapes.strap_layer = args.strap_layer
    shapes = read_shapes(directory / "shapes.tsv", args.nets, layers)
    for net, table in shapes.items():
        print(f"em_report: {net}: {dict(table.count)} shapes, {len(table.straps)} {args.strap_layer} straps")

    metals = sorted((name for name, layer in layers.items() if layer["type"] == "ROUTING"),
                    key=lambda name: layers[name]["order"])
    worst = {}
    rails = {"all": None, "long": None}
    failures = []
    listed = []
    solves = [(net, feed, draw) for draw in args.draws for feed in args.feeds for net in args.nets]
    for net, feed, draw in solves:
        suffix = "" if draw == "macro" else f".{draw}"
        path = directory / f"{net}.{feed}{suffix}.current.csv"
        rows = read_table(path, CURRENT_HEADER)
        print(f"em_report: {net} {feed} {draw}: {len(rows)} resistors")
        # Current that leaves the held pin shapes, through the resistors
        # with one node on them: with met5 patches beside the straps, the
        # vias into met5 also carry current up and down again between the
        # patches and the rings, so their sum is no measure of it
        feed_current = 0.0
        table = shapes[net]
        held_kind = "feed" if feed == "straps" else "end"

        # Find each resistor's shape
        # The solver may split a long via into several resistors, each of
        # which then stands for its share of the via's cuts.
        resolved = []
        via_resistors = defaultdict(int)
        for where, row in rows:
            layer0, layer1 = row[0], row[3]
            if layer0 not in metals or layer1 not in metals:
                raise InputError(f"{where}: unparsed line, layers {layer0} and {layer1}")
            x0, y0, x1, y1 = (number(row[i], where) for i in (1, 2, 4, 5))
            current = abs(number(row[6], where)) * 1e3
            if table.held(held_kind, layer0, x0, y0) != table.held(held_kind, layer1, x1, y1):
                feed_current += current
            if layer0 == layer1:
                matches = [shape for shape in table.at("wire", layer0, x0, y0) if inside(shape[2], x1, y1)]
                group = "grid"
                if not matches:
                    matches = [shape for shape in table.at("pin", layer0, x0, y0) if inside(shape[2], x1, y1)]
                    group = "sram"
                if not matches:
                    raise InputError(f"{where}: {layer0} resistor on no shape of {net}")
                box = min((shape[2] for shape in matches), key=lambda b: min(b[2] - b[0], b[3] - b[1]))
                size = min(box[2] - box[0], box[3] - box[1])
                name = layer0
                via = None
            else:
                lower, upper = sorted((layer0, layer1), key=lambda name: layers[name]["order"])
                if metals.index(upper) != metals.index(lower) + 1:
                    raise InputError(f"{where}: via from {lower} to {upper} skips a layer")
                name = next(name for name, layer in layers.items()
                            if layers[lower]["order"] < layer["order"] < layers[upper]["order"]
                            and layer["type"] == "CUT")
                # The solver may put a via's nodes beside its box, at the
                # nodes of the wires that it joins.
                xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
                candidates = table.near("via", (lower, upper), xm, ym, args.via_reach)
                if not candidates:
                    raise InputError(f"{where}: {name} resistor on no via of {net}")
                shape = min(candidates, key=lambda shape: (distance(shape[2], xm, ym), shape[3]))
                box = shape[2]
                size = shape[3]
                group = "sram" if table.in_sram(box) else "grid"
                via = (box, shape[3])
                via_resistors[via] += 1
            limit = layers[name]["dc"]
            if limit is None:
                raise InputError(f"{where}: the LEF gives {name} no DCCURRENTDENSITY")
            resolved.append((x0, y0, x1, y1, current, group, name, limit, box, size, via))

        for x0, y0, x1, y1, current, group, name, limit, box, size, via in resolved:
            # Keep the worst of each layer
            if via is not None:
                size = size / via_resistors[via]
            density = current / size
            if via is None:
                place = ((x0 + x1) / 2, (y0 + y1) / 2)
            else:
                place = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            record = {"net": net, "feed": feed, "draw": draw, "current": current, "size": size,
                      "density": density, "limit": limit, "used": density / limit,
                      "place": f"({place[0]:.2f}, {place[1]:.2f})"}
            key = (group, name, feed, draw)
            if key not in worst or record["used"] > worst[key]["used"]:
                worst[key] = record

            # Keep the worst rail segment, and the worst in long spans
            if group == "grid" and name == args.rail_layer:
                left, right = rail_span(table, box, (x0 + x1) / 2)
                start = box[0] if left is None else left
                end = box[2] if right is None else right
                record = dict(record, rail_y=(box[1] + box[3]) / 2, left=left, right=right,
                              span=end - start, rail=(box[0], box[2]))
                for kind in ("all", "long"):
                    if kind == "long" and record["span"] < args.long_span:
                        continue
                    if rails[kind] is None or current > rails[kind]["current"]:
                        rails[kind] = record
        split = sum(1 for count in via_resistors.values() if count > 1)
        print(f"em_report: {net} {feed} {draw}: {split} vias split into several resistors")

        # Check the total current that leaves the held pin shapes
        error = abs(feed_current - total_current) / total_current
        print(f"em_report: {net} {feed} {draw}: {feed_current:.2f} mA leave the held pin shapes")
        if error > 0.01:
            failures.append(f"{net} ({feed}, {draw}): {feed_current:.2f} mA enter the grid from its held pin shapes, "
                            f"not the {total_current:.2f} mA of the set power")

    # Bound the signal nets' RMS current
    signals = read_table(directory / "signals.tsv", SIGNALS_HEADER)
    signal_layers = [layers.get(name) for name in args.signal_layers]
    if any(layer is None or layer["ac"] is None or layer["width"] is None for layer in signal_layers):
        raise InputError(f"{args.lef}: no ACCURRENTDENSITY or WIDTH for a layer of {args.signal_layers}")
    signal_limit = min(layer["ac"] * layer["width"] for layer in signal_layers)
    bound_rate = 2 / (period * 1e-9)
    nets = []
    constant = 0
    for where, row in signals:
        net, driver = row[0], row[1]
        capacitance, slew, rate = (number(value, where) for value in row[2:5])
        if driver == "none":
            raise InputError(f"{where}: net {net} has no single driver")

        # Take a net without transition and without toggles as tied
        if slew <= 0:
            if rate > 0:
                raise InputError(f"{where}: net {net} toggles but has no transition time")
            constant += 1
            continue
        charge = capacitance * 1e-15 * supply
        time = slew * 1e-9
        workload = charge * math.sqrt(4 * rate / (3 * time)) * 1e3
        bound = charge * math.sqrt(4 * max(rate, bound_rate) / (3 * time)) * 1e3
        nets.append((bound, workload, net, driver, capacitance, slew, rate))
    if not nets:
        raise InputError("signals.tsv: no nets")
    nets.sort(reverse=True)
    print(f"em_report: {len(nets)} signal nets, {constant} tied nets, limit {signal_limit:.3f} mA RMS")

    # Write the report
    lines = ["Electromigration report", "=======================", ""]
    lines += [f"Supply {supply} V, cells {conditions['cell_libraries']}.",
              f"SRAMs at their workload power and {conditions['sram_added_mw']} mW more, scaled to the supply.",
              f"{conditions['sram_fed_cells']} cells fed by SRAM read ports count leakage only.",
              f"Total power {float(conditions['total_power_w']) * 1e3:.2f} mW, {total_current:.2f} mA per supply.",
              "Feeds: straps = met5 straps held at the supply, ends = straps fed at their two ends.",
              "Draws of the SRAMs' current:"]
    lines += [f"  {draw}: {DRAWS[draw]}." for draw in args.draws]
    if args.bar is not None:
        lines.append(f"Bar: {args.bar:.0%} of the limit for the draws {', '.join(args.bar_draws)}. "
                     f"Every draw is also judged against the limit itself.")
    temperatures = sorted({layer["celsius"] for layer in layers.values() if layer["celsius"] is not None})
    if temperatures:
        lines.append(f"The LEF states its limits at Tj = {', '.join(map(str, temperatures))} C.")
    else:
        lines.append("The LEF states no temperature for its limits.")
    lines.append("")
    lines += ["Supply grid, worst segment of each layer (wires in mA/um, vias in mA per cut)",
              "A via that the solver splits into several resistors gives each its share of the cuts.", ""]
    header = f"{'group':6} {'layer':6} {'net':4} {'feed':7} {'draw':7} {'current mA':>10} {'width/cuts':>10} " \
             f"{'density':>8} {'limit':>7} {'used':>7}  place (um)"
    lines += [header, "-" * len(header)]
    for group in ("grid", "sram"):
        names = sorted({key[1] for key in worst if key[0] == group}, key=lambda name: layers[name]["order"])
        for name in names:
            for draw in args.draws:
                for feed in args.feeds:
                    record = worst.get((group, name, feed, draw))
                    if record is None:
                        continue
                    size = f"{record['size']:.2f}" if layers[name]["type"] == "ROUTING" or record["size"] % 1 else f"{record['size']:.0f}"
                    lines.append(f"{group:6} {name:6} {record['net']:4} {feed:7} {draw:7} {record['current']:10.4f} "
                                 f"{size:>10} {record['density']:8.4f} {record['limit']:7.2f} {record['used']:7.1%}  "
                                 f"{record['place']}")
                    if record["used"] > 1:
                        failures.append(f"{group} {name} ({feed}, {draw}): {record['density']:.3f} against "
                                        f"{record['limit']}")
                    elif args.bar is not None and record["used"] > args.bar:
                        if draw in args.bar_draws:
                            failures.append(f"{group} {name} ({feed}, {draw}): {record['used']:.1%} of the limit, "
                                            f"over the bar of {args.bar:.0%}")
                        else:
                            listed.append(f"{group} {name} ({feed}, {draw}): {record['used']:.1%} of the limit, "
                                          f"over the bar, judged against the limit only")
    idle = [name for name in metals if layers[name]["dc"] is not None
            and not any(key[:2] == ("grid", name) for key in worst)]
    if idle:
        lines.append(f"No wire of the grid carries supply current on {', '.join(idle)}.")
    lines.append("")

    lines += [f"{args.rail_layer.capitalize()} rails", ""]
    for kind, title in (("all", "Worst rail segment"), ("long", f"Worst in spans of {args.long_span:.0f} um or more")):
        record = rails[kind]
        if record is None:
            lines.append(f"{title}: none")
            continue
        left = "rail end" if record["left"] is None else f"strap at x {record['left']:.2f}"
        right = "rail end" if record["right"] is None else f"strap at x {record['right']:.2f}"
        lines.append(f"{title}: {record['current']:.4f} mA ({record['density']:.4f} mA/um, {record['used']:.1%} of "
                     f"{record['limit']}) on {record['net']} ({record['feed']}, {record['draw']}) at {record['place']}, rail y "
                     f"{record['rail_y']:.2f}, span {record['span']:.1f} um from {left} to {right}")
    if rails["all"] is None:
        failures.append(f"no {args.rail_layer} rail segment found")
    lines.append("")

    lines += [f"Signal nets, RMS bound against {signal_limit:.3f} mA (the lowest for a wire of default width on "
              f"{', '.join(args.signal_layers)})", ""]
    header = f"{'net':40} {'cap fF':>8} {'slew ns':>8} {'toggles/s':>10} {'workload mA':>11} {'bound mA':>9} {'used':>7}"
    lines += [header, "-" * len(header)]
    for bound, workload, net, driver, capacitance, slew, rate in nets[:args.top]:
        lines.append(f"{net[:40]:40} {capacitance:8.1f} {slew:8.4f} {rate:10.3g} {workload:11.4f} {bound:9.4f} "
                     f"{bound / signal_limit:7.1%}")
    over = [entry for entry in nets if entry[0] > signal_limit]
    lines.append(f"{len(over)} of {len(nets)} nets exceed the limit at a transition every half period of "
                 f"{period} ns. Tied nets, which carry no current: {constant}.")
    if over:
        failures.append(f"{len(over)} signal nets over {signal_limit:.3f} mA RMS")
    lines.append("")

    if listed:
        lines += ["Listed, over the bar in a draw that is judged against the limit only:"]
        lines += [f"  {item}" for item in listed] + [""]
    lines += [f"Result: {'FAIL' if failures else 'PASS'}"] + [f"  {failure}" for failure in failures]
    report = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(report)
    print(report, end="")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Judge the currents that flow/em.tcl wrote against the LEF's limits")
    parser.add_argument("--dir", required=True, help="folder that flow/em.tcl wrote")
    parser.add_argument("--lef", required=True, help="technology LEF with the current limits")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--feeds", nargs="+", default=["straps", "ends"])
    parser.add_argument("--draws", nargs="+", default=list(DRAWS), choices=list(DRAWS),
                        help="SRAM current models solved: macro (NET.FEED.current.csv), others (NET.FEED.DRAW.current.csv)")
    parser.add_argument("--bar", type=float, help="fraction of the limit that the draws of --bar-draws must keep within")
    parser.add_argument("--bar-draws", nargs="+", default=["exits", "corners"], choices=list(DRAWS))
    parser.add_argument("--signal-layers", nargs="+", default=["met1", "met2", "met3", "met4"])
    parser.add_argument("--via-reach", type=float, default=2.5, help="um from a via resistor to its via")
    parser.add_argument("--rail-layer", default="met1", help="layer of the cell rows' rails")
    parser.add_argument("--strap-layer", default="met4", help="layer of the straps that feed the rails")
    parser.add_argument("--long-span", type=float, default=700.0, help="rail span in um counted as long")
    parser.add_argument("--top", type=int, default=5, help="signal nets listed")
    args = parser.parse_args()
    if args.bar is not None and not 0 < args.bar <= 1:
        parser.error(f"--bar {args.bar} is no fraction of the limit between 0 and 1")
    if args.bar is not None and not set(args.bar_draws) <= set(args.draws):
        parser.error(f"--bar-draws {' '.join(args.bar_draws)} names a draw that --draws leaves out")
    try:
        passed = judge(args)
    except InputError as error:
        print(f"em_report: FAIL: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
