#!/usr/bin/env python3
"""Floorplan and scan check of the placed layout"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

# Targets of the requirements and the architecture
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
# Release 1.1's die and core, x0 y0 x1 y1 in um, which release 2.0 keeps
DIE_UM = (0.0, 0.0, 2733.32, 1822.40)
CORE_UM = (16.10, 10.88, 2717.22, 1811.52)
CHANNEL_UM = 80.0
WEST_BAND_UM = 40.0
# The row channel is the layout's own choice (the layout settings give the reasons)
ROW_CHANNEL_UM = 345.0
ROW_CHANNEL_TOLERANCE_UM = 10.0
CHAINS = 8
# Spare cells, which the spare cell step names with this prefix
SPARE_PREFIX = "spare_"
HUB_ORDER = ["bw_", "br_", "ci_", "co_"]
NORTH_PORTS = r"^(h(sel|addr|trans|write|size|ready|wdata|rdata|readyout|resp)|irq|clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$"
PIN_LAYERS = {"N": "met2", "S": "met2", "E": "met3", "W": "met3"}
SIGNAL_LAYERS = ("met1", "met4")
STRAP_LAYERS = {"met4", "met5"}
RAIL_LAYER = "met1"
SUPPLY_PIN_LAYER = "met5"

# Macros by instance path: row, column from the west
MACROS = {
    "u_enqueue.u_queue_lo.u_macro": ("north", 0),
    "u_enqueue.u_frame_lo.u_macro": ("north", 1),
    "u_freelist.u_link_b0_lo.u_macro": ("north", 2),
    "u_freelist.u_link_b0_hi.u_macro": ("north", 3),
    "u_enqueue.u_queue_hi.u_macro": ("middle", 0),
    "u_enqueue.u_frame_hi.u_macro": ("middle", 1),
    "u_freelist.u_link_b1_lo.u_macro": ("middle", 2),
    "u_freelist.u_link_b1_hi.u_macro": ("middle", 3),
}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


def path_key(name):
    return re.sub(r"[./_]", ".", plain(name))


# LEF reading

def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(\s+[A-Z]+)?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = [tuple(float(v) for v in rect) for rect in
                         re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", pin.group(2))]
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else "INOUT", "rects": rects}
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


# DEF reading

def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": {}}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in words if re.fullmatch(r"-?\d+", v)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11]), words[2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            add_statement(design, section, statement)
            statement = []
    return design


def add_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "x": 0, "y": 0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
        design["components"][name] = entry
    elif section == "PINS":
        name = words[1]
        entry = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and entry["x"] is None:
                entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
        design["pins"][name] = entry
    elif section == "NETS":
        name = words[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][name] = connections
    elif section == "SPECIALNETS":
        name = words[1]
        layers = design["special"].setdefault(name, {})
        starts = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW")]
        for start, end in zip(starts, starts[1:] + [len(words)]):
            segment = words[start:end]
            if segment.count("(") < 2:
                continue
            shape = segment[segment.index("SHAPE") + 1] if "SHAPE" in segment else "STRIPE"
            layers.setdefault(segment[1], set()).add(shape)


def transform(orient, x, y, width, height):
    """A point of the master in the placed instance, from its lower left corner."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


# Netlist of the DEF

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    port = design["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst), {})
        return master.get("pins", {}).get(pin, {}).get("direction", "INPUT")

    def kind(self, inst):
        master = self.master(inst)
        if re.search(r"__s(e)?df", master):
            return "scan"
        if re.search(r"__(e)?df", master):
            return "flop"
        if re.search(r"__dl[xr]", master):
            return "latch"
        if re.search(r"__(dl|sdl)clkp_", master):
            return "gate"
        if re.search(r"__(clk)?buf_|__dlygate|__dlymetal", master):
            return "buffer"
        if re.search(r"__(clk)?inv_", master):
            return "inverter"
        if re.search(r"__conb_", master):
            return "tie"
        return "logic"

    def clock_of(self, inst):
        """Clock port and edge behind a flop or latch."""
        pin = next((p for p in ("CLK", "CLK_N", "GATE", "GATE_N") if (inst, p) in self.pin_net), None)
        if pin is None:
            return None, None
        edge = "fall" if pin.endswith("_N") else "rise"
        net = self.pin_net[(inst, pin)]
        for _ in range(32):
            driver = self.driver.get(net)
            if driver is None:
                return None, edge
            if driver[0] == "PIN":
                return driver[1], edge
            source, kind = driver[0], self.kind(driver[0])
            if kind == "gate":
                net = self.pin_net.get((source, "CLK"))
            elif kind in ("buffer", "inverter"):
                if kind == "inverter":
                    edge = "fall" if edge == "rise" else "rise"
                net = self.pin_net.get((source, "A"))
            else:
                return None, edge
        return None, edge

    def data_sources(self, inst, pin, depth):
        net = self.pin_net.get((inst, pin))
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return []
        source = driver[0]
        if self.kind(source) in ("scan", "flop", "latch", "tie"):
            return [source]
        if depth == 0:
            return []
        found = []
        for input_pin, pin_info in self.masters.get(self.master(source), {}).get("pins", {}).items():
            if pin_info["direction"] == "INPUT" and (source, input_pin) in self.pin_net:
                found += self.data_sources(source, input_pin, depth - 1)
        return found

    def first_stage(self, inst):
        """A synchronizer's first stage takes its data from another clock or a constant."""
        clock, _ = self.clock_of(inst)
        for source in self.data_sources(inst, "D", 3):
            if self.kind(source) == "tie":
                return True
            if self.clock_of(source)[0] != clock:
                return True
        return False

    def scan_successors(self, net):
        """Scan inputs, lockup latches and ports that a net reaches through buffers."""
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SCD" or (self.kind(inst) == "latch" and pin == "D"):
                found.append((inst, pin))
            elif self.kind(inst) == "buffer":
                output = self.pin_net.get((inst, "X"))
                if output:
                    found += self.scan_successors(output)
        return found

    def trace_chain(self, port):
        """Elements from a scan input port to the scan output port it reaches."""
        net = next((n for n, d in self.driver.items() if d == ("PIN", port)), None)
        elements = []
        seen = set()
        while net is not None:
            successors = self.scan_successors(net)
            if len(successors) != 1:
                return elements, f"{len(successors)} scan loads after {elements[-1] if elements else port}"
            inst, pin = successors[0]
            if inst == "PIN":
                return elements, pin
            if inst in seen:
                return elements, f"loop at {inst}"
            seen.add(inst)
            elements.append(inst)
            net = self.pin_net.get((inst, "Q"))
        return elements, "chain ends without a port"


# Checks

def check_outline(design, plan, masters):
    dbu = design["dbu"]
    rows = design["rows"]
    x0 = min(row[0] for row in rows) / dbu
    y0 = min(row[1] for row in rows) / dbu
    x1 = max(row[0] + row[2] * row[4] for row in rows) / dbu
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    y1 = (max(row[1] for row in rows) + row_height) / dbu
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report("outline aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and width > height,
           f"core {width:.2f} x {height:.2f} um, width over height {aspect:.4f} "
           f"(target {ASPECT} +- {ASPECT_TOLERANCE}, long edge south)")

    # The die is the outline that chip integration sees, so it holds the
    # aspect to within one site of width, and the core to the tolerance above.
    site = min(row[4] for row in rows) / dbu
    die = [value / dbu for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report("die aspect", abs(die_width - ASPECT * die_height) <= site + 1e-6,
           f"die {die_width:.2f} x {die_height:.2f} um, width over height {die_width / die_height:.5f}, "
           f"{die_width - ASPECT * die_height:+.2f} um from {ASPECT} x its height (limit one site, {site:.2f} um)")

    same_die = all(abs(a - b) < 1e-3 for a, b in zip(die, DIE_UM))
    same_core = all(abs(a - b) < 1e-3 for a, b in zip((x0, y0, x1, y1), CORE_UM))
    report("release 1.1 outline", same_die and same_core,
           f"die {' '.join(f'{v:.2f}' for v in die)} and core {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um "
           f"(release 1.1: die {' '.join(f'{v:.2f}' for v in DIE_UM)}, core {' '.join(f'{v:.2f}' for v in CORE_UM)})")
    utilization = (plan["cell_area_um2"] + plan["macro_area_um2"]) / (width * height)
    print(f"note  starting utilization: {plan['cell_area_um2']:.0f} um2 of synthesized cells and "
          f"{plan['macro_area_um2']:.0f} um2 of macros fill {100 * utilization:.2f}% of the core", flush=True)

    # Report what placement has added
    placed = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for component in design["components"].values():
        master = masters.get(component["master"], {})
        area = master.get("width", 0.0) * master.get("height", 0.0)
        kind = master.get("class", "")
        key = "macros" if kind.startswith("BLOCK") else "taps" if "WELLTAP" in kind else "cells"
        placed[key] += area
    print(f"note  placed utilization: {100 * sum(placed.values()) / (width * height):.2f}% "
          f"(cells {placed['cells']:.0f} um2, taps {placed['taps']:.0f} um2, macros {placed['macros']:.0f} um2)",
          flush=True)
    return (x0, y0, x1, y1)


def check_macros(design, masters, core):
    dbu = design["dbu"]
    found = {}
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            found[path_key(name)] = (name, component)
    expected = {path_key(path): path for path in MACROS}
    missing = [path for key, path in expected.items() if key not in found]
    extra = [plain(name) for key, (name, _) in found.items() if key not in expected]
    report("macros found", not missing and not extra,
           f"{len(found)} macros; missing {missing or 'none'}, outside the plan {extra or 'none'}")
    if missing:
        return None

    boxes = {}
    for key, path in expected.items():
        name, component = found[key]
        master = masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        boxes[path] = (x, y, x + width, y + height)

        # Read port faces the channel between the rows
        row = MACROS[path][0]
        faces = {}
        for pin, info in master["pins"].items():
            if not re.match(r"dout1\[", pin):
                continue
            for rect in info["rects"][:1]:
                px, py = transform(component["orient"], (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2,
                                   master["width"], master["height"])
                gaps = {"W": px, "E": width - px, "S": py, "N": height - py}
                face = min(gaps, key=gaps.get)
                faces[face] = faces.get(face, 0) + 1
        face = max(faces, key=faces.get) if faces else None
        wanted = "S" if row == "north" else "N"
        report(f"orientation {path}", face == wanted and component["status"] == "FIXED",
               f"{component['orient']} {component['status']}, read port (dout1) faces {face}, "
               f"the channel is to the {wanted}")

    # Keep-outs between macros and to the north, west and east core edges
    # The west band is narrower, because the west table column gives 40 um of
    # it to the channel between the tables.
    short = []
    narrowest = None
    for path, box in boxes.items():
        gaps = [(box[0] - core[0], WEST_BAND_UM, f"{path} to the west core edge"),
                (core[2] - box[2], CHANNEL_UM, f"{path} to the east core edge"),
                (core[3] - box[3], CHANNEL_UM, f"{path} to the north core edge")]
        for other, other_box in boxes.items():
            if other > path:
                gap = max(other_box[0] - box[2], box[0] - other_box[2], other_box[1] - box[3], box[1] - other_box[3])
                gaps.append((gap, CHANNEL_UM, f"{path} to {other}"))
        for gap, least, where in gaps:
            if gap < least - 0.005:
                short.append(f"{where} {gap:.2f} um (at least {least:.0f})")
            if least == CHANNEL_UM and (narrowest is None or gap < narrowest[0]):
                narrowest = (gap, where)
    report("macro keep-outs", not short,
           f"narrowest channel {narrowest[0]:.2f} um, {narrowest[1]} (at least {CHANNEL_UM:.0f} um, "
           f"{WEST_BAND_UM:.0f} um to the west core edge); short: {', '.join(short) or 'none'}")

    # Rows, channel between them and spine
    by_place = {MACROS[path]: box for path, box in boxes.items()}
    north_bottom = min(by_place[("north", column)][1] for column in range(4))
    middle_top = max(by_place[("middle", column)][3] for column in range(4))
    channel = north_bottom - middle_top
    report("row channel", abs(channel - ROW_CHANNEL_UM) <= ROW_CHANNEL_TOLERANCE_UM,
           f"{channel:.2f} um between the rows (about {ROW_CHANNEL_UM:.0f} um)")
    spine = (max(by_place[(row, 1)][2] for row in ("north", "middle")),
             min(by_place[(row, 2)][0] for row in ("north", "middle")))
    report("spine", spine[1] - spine[0] >= CHANNEL_UM,
           f"{spine[1] - spine[0]:.2f} um between columns 2 and 3 (at least {CHANNEL_UM:.0f} um)")
    return {"channel": (middle_top, north_bottom), "spine": spine}


def check_pins(design, core, field):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    sides = {}
    layers_ok = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            sides[name] = ("unplaced", 0, 0)
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        side = min(gaps, key=gaps.get)
        sides[name] = (side, x, y)
        if pin["layer"] != PIN_LAYERS[side]:
            layers_ok.append(f"{name} on {pin['layer']}")
    report("pin layers", not layers_ok,
           f"north and south pins on met2, east and west on met3; wrong: {', '.join(layers_ok[:5]) or 'none'}")

    # Hub buses on the south edge in the hub's order, each bus's data together
    problems = []
    spans = []
    for prefix in HUB_ORDER:
        ports = [name for name in sides if name.startswith(prefix)]
        wrong = [name for name in ports if sides[name][0] != "S"]
        if wrong:
            problems.append(f"{prefix} off the south edge: {', '.join(wrong[:3])}")
        xs = sorted(sides[name][1] for name in ports)
        spans.append((prefix, xs[0], xs[-1]) if xs else (prefix, 0, 0))
        data = {name for name in ports if "data[" in name}
        xs = [sides[name][1] for name in data]
        if data:
            between = [name for name, (side, x, _) in sides.items()
                       if side == "S" and min(xs) < x < max(xs) and name not in data]
            if between:
                problems.append(f"{prefix} data split by {', '.join(sorted(between)[:3])}")
    for (first, _, first_end), (second, second_start, _) in zip(spans, spans[1:]):
        if first_end >= second_start:
            problems.append(f"{first} runs into {second}")
    report("hub pins", not problems,
           "order " + ", ".join(f"{prefix} {start:.0f}-{end:.0f}" for prefix, start, end in spans)
           + (f"; {'; '.join(problems)}" if problems else ""))

    # Scheduler on the east edge level with the channel
    scheduler = [name for name in sides if name.startswith("sch_")]
    low, high = field["channel"] if field else (core[1], core[3])
    wrong = [name for name in scheduler if sides[name][0] != "E" or not low <= sides[name][2] <= high]
    report("scheduler pins", scheduler and not wrong,
           f"{len(scheduler)} sch_ pins, east edge within y {low:.0f} to {high:.0f}; wrong: {', '.join(wrong[:3]) or 'none'}")

    # AHB, clocks, resets and scan on the north edge by the spine
    north = [name for name in sides if re.match(NORTH_PORTS, name)]
    x0, x1 = field["spine"] if field else (core[0], core[2])
    wrong = [name for name in north if sides[name][0] != "N" or not x0 - CHANNEL_UM <= sides[name][1] <= x1 + CHANNEL_UM]
    report("north pins", north and not wrong,
           f"{len(north)} pins on the north edge within x {x0 - CHANNEL_UM:.0f} to {x1 + CHANNEL_UM:.0f}; "
           f"wrong: {', '.join(wrong[:3]) or 'none'}")

    other = [name for name in sides if not (name.startswith(tuple(HUB_ORDER)) or name.startswith("sch_")
                                            or re.match(NORTH_PORTS, name))]
    report("other pins", not other, f"ports outside the plan: {', '.join(other[:5]) or 'none'}")


def check_layers(design, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report("signal layers", (low, high) == SIGNAL_LAYERS,
           f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high} (signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})")
    problems = []
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, {})
        straps = {layer for layer, shapes in layers.items() if "STRIPE" in shapes}
        rails = {layer for layer, shapes in layers.items() if "FOLLOWPIN" in shapes}
        if straps != STRAP_LAYERS:
            problems.append(f"{net} straps on {sorted(straps)}")
        if rails != {RAIL_LAYER}:
            problems.append(f"{net} rails on {sorted(rails)}")
        pins = design["pins"].get(net)
        if not pins or pins["layer"] != SUPPLY_PIN_LAYER:
            problems.append(f"{net} pins on {pins['layer'] if pins else 'nothing'}")
    report("supply layers", not problems,
           f"straps on met4 and met5, rails on met1, pins on met5; {'; '.join(problems) or 'as planned'}")


def check_chains(netlist, chain_file):
    design = netlist.design
    spares = {name for name in design["components"] if plain(name).startswith(SPARE_PREFIX)}
    scan_flops = {name for name in design["components"] if netlist.kind(name) == "scan" and name not in spares}
    plain_flops = [name for name in design["components"] if netlist.kind(name) == "flop" and name not in spares]
    report("scan flops", bool(scan_flops) and not plain_flops,
           f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan"
           + (f" ({', '.join(plain(n) for n in plain_flops[:3])})" if plain_flops else ""))

    chains = []
    problems = []
    for index in range(CHAINS):
        elements, end = netlist.trace_chain(f"scan_in[{index}]")
        if end != f"scan_out[{index}]":
            problems.append(f"scan_in[{index}] ends at {end}")
        chains.append(elements)

    # Spare flops stay out of every chain
    spare_flops = [name for name in spares if netlist.kind(name) in ("scan", "flop")]
    joined = [plain(e) for chain in chains for e in chain if e in spares]
    report("spare flops", not joined,
           f"{len(spare_flops)} spare flops, " + (f"in a chain: {', '.join(joined[:3])}" if joined else "none in a chain"))
    chains = [[e for e in chain if e not in spares] for chain in chains]

    stitched = sum(len([e for e in chain if netlist.kind(e) == "scan"]) for chain in chains)
    report("chains stitched", not problems and stitched == len(scan_flops),
           f"{CHAINS} chains from scan_in to scan_out hold {stitched} of {len(scan_flops)} scan flops"
           + (f"; {'; '.join(problems)}" if problems else ""))

    lengths = [len([e for e in chain if netlist.kind(e) == "scan"]) for chain in chains]
    report("chain lengths", lengths and max(lengths) - min(lengths) <= 1,
           f"{', '.join(str(n) for n in lengths)} flops (within one of each other)")

    # The hclk flops head one chain, with a lockup latch where it passes to clk
    heads = []
    problems = []
    for index, chain in enumerate(chains):
        clocks = []
        for element in chain:
            clock, edge = netlist.clock_of(element)
            if netlist.kind(element) == "latch":
                clocks.append(("lockup", clock, edge))
            else:
                clocks.append((clock, clock, edge))
        runs = []
        for kind, clock, edge in clocks:
            if not runs or runs[-1] != kind:
                runs.append(kind)
        if "hclk" in runs:
            heads.append(index)
            if runs[:3] != ["hclk", "lockup", "clk"] or runs.count("hclk") != 1:
                problems.append(f"chain {index} runs {' > '.join(runs)}")
            lockups = [c for c in clocks if c[0] == "lockup"]
            if any(c[1] != "hclk" or c[2] != "fall" for c in lockups):
                problems.append(f"chain {index}: the lockup latch is not transparent while hclk is low")
        elif runs != ["clk"]:
            problems.append(f"chain {index} runs {' > '.join(runs)}")
    report("chain clocks", len(heads) == 1 and not problems,
           f"hclk flops head chain {heads}; " + ("; ".join(problems) if problems else "lockup latch from hclk to clk"))

    # Neither a chain nor the segment before a lockup latch ends on a first stage
    ends = []
    for index, chain in enumerate(chains):
        last = next((e for e in reversed(chain) if netlist.kind(e) == "scan"), None)
        if last and netlist.first_stage(last):
            ends.append(f"chain {index} ends on {plain(last)}")
        for position, element in enumerate(chain):
            if netlist.kind(element) != "latch":
                continue
            before = next((e for e in reversed(chain[:position]) if netlist.kind(e) == "scan"), None)
            if before and netlist.first_stage(before):
                ends.append(f"chain {index} enters its lockup latch from {plain(before)}")
    report("chain ends", not ends, "; ".join(ends) or "no chain or lockup latch follows a synchronizer's first stage")

    # The chain list agrees with the layout
    listed = {}
    try:
        for line in Path(chain_file).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            chain, position, clock, inst = line.split(maxsplit=3)
            listed.setdefault(int(chain), []).append(plain(inst))
        same = all(listed.get(index, []) == [plain(e) for e in chain] for index, chain in enumerate(chains))
        report("chain list", same, f"{chain_file} {'lists' if same else 'does not list'} the chains of the layout")
    except (OSError, ValueError) as error:
        report("chain list", False, f"{chain_file}: {error}")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        if "=" in line:
            name, value = line.split("=", 1)
            settings[name.strip()] = value.strip()
    return settings


def main():
    results = os.environ.get("RESULTS_DIR", "build/flow/results")
    reports = os.environ.get("REPORTS_DIR", "build/flow/reports")
    platform = os.environ.get("PLATFORM_DIR", "build/platform")
    lefs = [f"{platform}/lef/sky130_fd_sc_hd_merged.lef",
            f"{platform}/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
            f"{platform}/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"]
    parser = argparse.ArgumentParser(description="Hold the placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default=os.environ.get("PLACED_DEF", f"{results}/3_place_gp.def"))
    parser.add_argument("--floorplan", default=f"{results}/floorplan.json")
    parser.add_argument("--settings", default=f"{reports}/layout_settings.txt")
    parser.add_argument("--chains", default=f"{reports}/scan_chains.txt")
    parser.add_argument("--lef", nargs="+", default=lefs)
    args = parser.parse_args()

    print(f"check_layout: reading {args.def_file}", flush=True)
    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        plan = json.loads(Path(args.floorplan).read_text())
        settings = read_settings(args.settings)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  inputs: {error}")
        return 1
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    report("cell views", not unknown, f"{len(masters)} LEF masters; unknown: {', '.join(unknown[:5]) or 'none'}")

    core = check_outline(design, plan, masters)
    field = check_macros(design, masters, core)
    check_pins(design, core, field)
    check_layers(design, settings)
    check_chains(Netlist(design, masters), args.chains)

    if failures:
        print(f"check_layout: FAILED {len(failures)} checks: {', '.join(failures)}")
        return 1
    print("check_layout: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
