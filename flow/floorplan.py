#!/usr/bin/env python3
"""Floorplan of the cell queue manager"""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

# Macro field, west to east and north to south
MACROS = [
    # role, instance path, column, row
    ("queue_north", "u_enqueue.u_queue_lo.u_macro", 0, "north"),
    ("frame_north", "u_enqueue.u_frame_lo.u_macro", 1, "north"),
    ("link_b0_lo", "u_freelist.u_link_b0_lo.u_macro", 2, "north"),
    ("link_b0_hi", "u_freelist.u_link_b0_hi.u_macro", 3, "north"),
    ("queue_middle", "u_enqueue.u_queue_hi.u_macro", 0, "middle"),
    ("frame_middle", "u_enqueue.u_frame_hi.u_macro", 1, "middle"),
    ("link_b1_lo", "u_freelist.u_link_b1_lo.u_macro", 2, "middle"),
    ("link_b1_hi", "u_freelist.u_link_b1_hi.u_macro", 3, "middle"),
]
TABLE_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
LINK_MASTER = "sky130_sram_1kbyte_1rw1r_8x1024_8"

VERILOG_WORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}


class FloorplanError(Exception):
    pass


def log(message):
    print(f"floorplan: {message}", flush=True)


def instance_pattern(path):
    tokens = path.split(".")
    return "^" + "[./_]".join(re.escape(token) for token in tokens) + "$"


def snap_up(value, step, origin=0.0):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def snap_down(value, step, origin=0.0):
    return origin + math.floor(round((value - origin) / step, 6)) * step


def on_grid(value, grid):
    return round(round(value / grid) * grid, 4)


# Liberty and LEF reading

def read_liberty_areas(paths):
    areas = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)')
    area_pattern = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        current = None
        with open(path, errors="replace") as liberty:
            for line in liberty:
                match = cell_pattern.match(line)
                if match:
                    current = match.group(1)
                    continue
                if current and current not in areas:
                    match = area_pattern.match(line)
                    if match:
                        areas[current] = float(match.group(1))
                        current = None
    return areas


def read_tech_lef(path, site_name):
    text = Path(path).read_text()
    grid = re.search(r"MANUFACTURINGGRID\s+([0-9.]+)", text)
    site = re.search(rf"SITE\s+{re.escape(site_name)}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not site:
        raise FloorplanError(f"site {site_name} is not in {path}")
    return float(grid.group(1)) if grid else 0.005, float(site.group(1)), float(site.group(2))


def read_macro_lef(path):
    """Size of each macro, and the face that each port's pins lie on."""
    text = Path(path).read_text()
    macros = {}
    for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
        width, height = float(size.group(1)), float(size.group(2))
        faces = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
            port = re.match(r"[a-z]+([01])(\[\d+\])?$", pin.group(1))
            rect = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", pin.group(2))
            if not port or not rect:
                continue
            x0, y0, x1, y1 = (float(v) for v in rect.groups())
            gaps = {"W": x0, "E": width - x1, "S": y0, "N": height - y1}
            face = min(gaps, key=gaps.get)
            faces.setdefault(port.group(1), {}).setdefault(face, 0)
            faces[port.group(1)][face] += 1
        macros[name] = {"width": width, "height": height, "faces": faces}
    return macros


# Netlist reading

def read_netlist(path):
    """Instances of each module, as (master, name) pairs."""
    modules = {}
    current = None
    statement = ""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S)
    with open(path) as netlist:
        for line in netlist:
            line = line.split("//")[0]
            if not line.strip():
                continue
            module = re.match(r"^\s*module\s+(\\\S+|[\w$]+)", line)
            if module:
                current = module.group(1).lstrip("\\")
                modules[current] = []
                statement = ""
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                statement = ""
                continue
            if current is None:
                continue
            if not statement:
                head = re.match(r"^\s*([A-Za-z_][\w$]*)", line)
                if not head or head.group(1) in VERILOG_WORDS:
                    continue
            statement += line
            if ";" not in line:
                continue
            match = instance.match(statement)
            statement = ""
            if match and match.group(1) not in VERILOG_WORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(3).lstrip("\\")))
    return modules


def flatten(modules, top, prefix=""):
    for master, name in modules[top]:
        if master in modules:
            yield from flatten(modules, master, f"{prefix}{name}/")
        else:
            yield master, prefix + name


# Outline and macro field

def derive(args):
    grid, site_width, row_height = read_tech_lef(args.tech_lef, args.site)
    areas = read_liberty_areas(args.liberty)
    lefs = {}
    for path in args.macro_lef:
        lefs.update(read_macro_lef(path))
    for master in (TABLE_MASTER, LINK_MASTER):
        if master not in lefs:
            raise FloorplanError(f"no LEF given for {master}")

    modules = read_netlist(args.netlist)
    top = args.top
    if top not in modules:
        raise FloorplanError(f"module {top} is not in {args.netlist}")
    instances = list(flatten(modules, top))
    log(f"{args.netlist}: {len(instances)} instances under {top}")

    # Find each macro by master and path
    placed = {}
    for role, path, column, row in MACROS:
        master = TABLE_MASTER if column < 2 else LINK_MASTER
        pattern = re.compile(instance_pattern(path))
        found = [name for cell, name in instances if cell == master and pattern.match(name)]
        if len(found) != 1:
            raise FloorplanError(f"{len(found)} instances of {master} match {path} (expected one)")
        placed[role] = {"instance": found[0], "pattern": instance_pattern(path), "master": master,
                        "column": column, "row": row}
    extra = [name for cell, name in instances if cell in lefs and name not in
             {entry["instance"] for entry in placed.values()}]
    if extra:
        raise FloorplanError(f"macros outside the plan: {' '.join(extra)}")

    # Sum standard cell and macro areas
    cell_area = 0.0
    cell_count = 0
    missing = set()
    for cell, name in instances:
        if cell in lefs:
            continue
        if cell not in areas:
            missing.add(cell)
            continue
        cell_area += areas[cell]
        cell_count += 1
    if missing:
        raise FloorplanError(f"no Liberty area for {' '.join(sorted(missing))}")
    macro_area = sum(lefs[entry["master"]]["width"] * lefs[entry["master"]]["height"]
                     for entry in placed.values())
    log(f"standard cells: {cell_count}, {cell_area:.0f} um2; macros: 8, {macro_area:.0f} um2")

    if args.outline:
        # Keep the outline given, and report what the cells fill of it
        die = list(args.outline[:4])
        core = list(args.outline[4:])
        width, height = core[2] - core[0], core[3] - core[1]
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        for value in core[:2]:
            if abs(value / site_width - round(value / site_width)) > 1e-6 and abs(value / row_height - round(value / row_height)) > 1e-6:
                raise FloorplanError(f"core corner {value:.3f} um is on neither the site nor the row grid")
        utilization = (cell_area + macro_area) / (width * height)
        log(f"outline given: core {width:.2f} x {height:.2f} um (aspect {width / height:.4f}), "
            f"cells and macros fill {100 * utilization:.2f}%")
    else:
        # Size the core for the starting utilization
        core_target = (cell_area + macro_area) / args.utilization
        width = round(math.sqrt(core_target * args.aspect) / site_width) * site_width
        height = round(width / args.aspect / row_height) * row_height
        utilization = (cell_area + macro_area) / (width * height)
        log(f"core {width:.2f} x {height:.2f} um (aspect {width / height:.4f}), utilization {100 * utilization:.2f}%")

        # Frame the core in a die of the same aspect
        # Equal margins would leave the die short of 3:2, because the margin adds
        # the same to both edges. The east and west margins are widened instead,
        # in whole sites, until the die's width is within one site of its target.
        core_y0 = snap_up(args.margin, row_height)
        die_height = height + 2 * core_y0
        core_x0 = max(snap_up(args.margin, site_width),
                      round((args.aspect * die_height - width) / 2 / site_width) * site_width)
        die_width = width + 2 * core_x0
        core = [core_x0, core_y0, core_x0 + width, core_y0 + height]
        die = [0.0, 0.0, die_width, die_height]
    log(f"die {die_width:.2f} x {die_height:.2f} um (aspect {die_width / die_height:.5f}, "
        f"{die_width * die_height:.0f} um2), margins {core[0] - die[0]:.2f} um east and west, {core[1] - die[1]:.2f} um north and south")
    if abs(die_width - args.aspect * die_height) > site_width + 1e-6:
        raise FloorplanError(f"the die is {die_width:.2f} um wide, more than a site from {args.aspect} x {die_height:.2f} um")

    # Orient each row so that port 1 faces the channel
    orient = {}
    for master in (TABLE_MASTER, LINK_MASTER):
        faces = lefs[master]["faces"].get("1", {})
        read_face = max(faces, key=faces.get) if faces else None
        if read_face == "N":
            orient[master] = {"north": "MX", "middle": "R0"}
        elif read_face == "S":
            orient[master] = {"north": "R0", "middle": "MX"}
        else:
            raise FloorplanError(f"{master}: port 1 lies on face {read_face}, not north or south")
        write_faces = lefs[master]["faces"].get("0", {})
        log(f"{master}: port 1 on face {read_face} ({faces}), port 0 on {write_faces}")

    # Place the columns from both sides, leaving the spine between them
    channel = args.channel
    table = lefs[TABLE_MASTER]
    link = lefs[LINK_MASTER]
    columns = [0.0] * 4
    first = snap_up(core[0] + channel, site_width, core[0])
    columns[1] = snap_up(first + table["width"] + channel, site_width, core[0])
    columns[0] = snap_up(first - args.table_channel_extra, site_width, core[0])
    west_band = columns[0] - core[0]
    if west_band < args.min_west_band:
        raise FloorplanError(f"the west band would be {west_band:.2f} um, at least {args.min_west_band:.0f} um is needed")
    columns[3] = snap_down(core[2] - channel - link["width"], site_width, core[0])
    columns[2] = snap_down(columns[3] - channel - link["width"], site_width, core[0])
    spine = [columns[1] + table["width"], columns[2]]
    spine_width = spine[1] - spine[0]
    row_length = 4 * channel + 2 * table["width"] + 2 * link["width"]
    log(f"macro row: {row_length:.1f} um with channels, spine {spine_width:.2f} um, "
        f"{columns[1] - columns[0] - table['width']:.2f} um between the tables, west band {west_band:.2f} um")
    if spine_width < args.min_spine:
        raise FloorplanError(
            f"the macro row does not fit: it needs {row_length:.1f} um plus a spine of at least "
            f"{args.min_spine:.0f} um, {row_length + args.min_spine:.1f} um in all, and the core is "
            f"{width:.2f} um wide (spine would be {spine_width:.2f} um)")

    # Put each top edge 0.8 um above a multiple of 6.9 um
    # SRAM columns placed so routed in this kit, where top edges 2.5 and 3.6 um
    # above that grid overflowed.
    def top_below(limit):
        return on_grid(snap_down(limit - args.top_offset, args.top_pitch) + args.top_offset, grid)

    north_top = top_below(core[3] - channel)
    north_heights = [lefs[placed[role]["master"]]["height"] for role in placed if placed[role]["row"] == "north"]
    north_bottom = north_top - max(north_heights)
    middle_top = top_below(north_bottom - args.row_channel)
    middle_heights = [lefs[placed[role]["master"]]["height"] for role in placed if placed[role]["row"] == "middle"]
    middle_bottom = middle_top - max(middle_heights)
    south_band = middle_bottom - core[1]
    log(f"north row top {north_top:.2f}, channel {middle_top:.2f} to {north_bottom:.2f} "
        f"({north_bottom - middle_top:.2f} um), south band {south_band:.2f} um")
    if south_band < args.min_south_band:
        raise FloorplanError(
            f"the macro rows do not fit: the south band would be {south_band:.2f} um high, "
            f"at least {args.min_south_band:.0f} um is needed")

    # Record each placement
    for role, entry in placed.items():
        master = lefs[entry["master"]]
        top_edge = north_top if entry["row"] == "north" else middle_top
        entry["x"] = on_grid(columns[entry["column"]], grid)
        entry["y"] = on_grid(top_edge - master["height"], grid)
        entry["width"] = master["width"]
        entry["height"] = master["height"]
        entry["orient"] = orient[entry["master"]][entry["row"]]
        log(f"{entry['instance']}: ({entry['x']:.3f}, {entry['y']:.3f}) {entry['orient']}")

    return {
        "design": top,
        "netlist": str(args.netlist),
        "cell_count": cell_count,
        "cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "utilization": round(utilization, 5),
        "utilization_target": args.utilization,
        "aspect_target": args.aspect,
        "die": [on_grid(v, grid) for v in die],
        "core": [on_grid(v, grid) for v in core],
        "channel_um": channel,
        "table_channel_um": round(columns[1] - columns[0] - table["width"], 3),
        "west_band_um": round(west_band, 3),
        "row_channel": [on_grid(middle_top, grid), on_grid(north_bottom, grid)],
        "spine": [on_grid(v, grid) for v in spine],
        "spine_width_um": round(spine_width, 3),
        "south_band": [on_grid(core[1], grid), on_grid(middle_bottom, grid)],
        "macros": placed,
    }


# Results for the flow

def write_results(result, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "floorplan.json").write_text(json.dumps(result, indent=2) + "\n")

    lines = [
        "# Written by flow/floorplan.py",
        f"set floorplan_die {{{' '.join(f'{v:.3f}' for v in result['die'])}}}",
        f"set floorplan_core {{{' '.join(f'{v:.3f}' for v in result['core'])}}}",
        f"set floorplan_row_channel {{{' '.join(f'{v:.3f}' for v in result['row_channel'])}}}",
        f"set floorplan_spine {{{' '.join(f'{v:.3f}' for v in result['spine'])}}}",
        "set floorplan_macros {}",
    ]
    for role, entry in result["macros"].items():
        lines.append(
            f"lappend floorplan_macros [dict create role {role} master {entry['master']} "
            f"pattern {{{entry['pattern']}}} x {entry['x']:.3f} y {entry['y']:.3f} "
            f"orient {entry['orient']} row {entry['row']} column {entry['column']}]")
    (out_dir / "floorplan.tcl").write_text("\n".join(lines) + "\n")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    parser = argparse.ArgumentParser(description="Derive the outline and macro placement from the netlist.")
    parser.add_argument("--netlist", default="build/flow/results/synth.v")
    parser.add_argument("--top", default="cqm")
    parser.add_argument("--liberty", nargs="+",
                        default=[f"{pdk}/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"])
    parser.add_argument("--macro-lef", nargs="+",
                        default=[f"{pdk}/sky130_sram_macros/lef/{TABLE_MASTER}.lef",
                                 f"{pdk}/sky130_sram_macros/lef/{LINK_MASTER}.lef"])
    parser.add_argument("--tech-lef", default=f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")
    parser.add_argument("--site", default="unithd")
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--outline", type=float, nargs=8, metavar="UM",
                        help="die x0 y0 x1 y1 and core x0 y0 x1 y1 to keep, in place of deriving them")
    parser.add_argument("--aspect", type=float, default=1.5, help="core width over height")
    parser.add_argument("--margin", type=float, default=10.0, help="die edge to core, um")
    parser.add_argument("--channel", type=float, default=60.0, help="macro keep-out, um")
    parser.add_argument("--row-channel", type=float, default=200.0, help="channel between macro rows, um")
    parser.add_argument("--table-channel-extra", type=float, default=0.0,
                        help="width taken from the west band and added to the channel between the tables, um")
    parser.add_argument("--min-west-band", type=float, default=20.0)
    parser.add_argument("--min-spine", type=float, default=60.0)
    parser.add_argument("--min-south-band", type=float, default=60.0)
    parser.add_argument("--top-pitch", type=float, default=6.9)
    parser.add_argument("--top-offset", type=float, default=0.8)
    parser.add_argument("--out", default="build/flow/floorplan")
    args = parser.parse_args()

    try:
        result = derive(args)
    except (FloorplanError, OSError) as error:
        print(f"floorplan: FAILED: {error}", file=sys.stderr)
        return 1
    write_results(result, Path(args.out))
    log(f"wrote {args.out}/floorplan.json and floorplan.tcl")
    return 0


if __name__ == "__main__":
    sys.exit(main())
