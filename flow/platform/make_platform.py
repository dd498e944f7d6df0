#!/usr/bin/env python3
"""Technology set-up for sky130hd"""

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"
CORNERS = {
    "slow": "ss_100C_1v60",
    "typical": "tt_025C_1v80",
    "fast": "ff_n40C_1v95",
}
SRAMS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
]
SRAM_CORNER = "TT_1p8V_25C"
SRAM_ANTENNA_GATE_AREA = "0.06"
SRAM_SLEW_LIMIT = "0.04"

# Cell classes by name, in the order they are tested
DROPPED = [r"probe", r"lpflow_", r"bleeder"]
HOLD_FIX = [r"dlygate", r"dlymetal", r"clkdlybuf"]
CLOCK_TREE = [r"clkbuf_", r"clkinv_", r"clkinvlp_"]
TREE_DRIVES = ["12", "16"]
SYNTH_BARRED = [r"sdf", r"sedf", r"edf"]


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/platform", help="platform folder to write")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--force", action="store_true", help="write the folder even if its inputs are unchanged")
    return parser.parse_args()


def digest_files(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(str(path).encode())
        total.update(hashlib.sha256(path.read_bytes()).hexdigest().encode())
    return total.hexdigest()


def liberty_cells(text):
    """Cell names of a Liberty file, with whether any output pin has a function."""
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = re.search(r"\bfunction\s*:", text[start:end]) is not None
    return cells


def classify(cells):
    """Split the library's cells into the approved classes."""
    classes = {"dropped": [], "hold_fix": [], "clock_tree": [], "synth_barred": []}
    for name, has_function in sorted(cells.items()):
        if not name.startswith(CELL_PREFIX):
            continue
        base = name[len(CELL_PREFIX):]
        drive = base.rsplit("_", 1)[-1]
        if any(re.match(pattern, base) or pattern in base for pattern in DROPPED):
            classes["dropped"].append(name)
        elif any(re.match(pattern, base) for pattern in HOLD_FIX):
            classes["hold_fix"].append(name)
        elif any(re.match(pattern, base) for pattern in CLOCK_TREE):
            classes["clock_tree"].append(name)
        elif has_function and drive in TREE_DRIVES:
            classes["clock_tree"].append(name)
        elif any(re.match(pattern, base) for pattern in SYNTH_BARRED):
            classes["synth_barred"].append(name)
    return classes


def sram_lef(text, name):
    """Give every input pin of the SRAM an antenna gate area."""
    lines = text.splitlines(keepends=True)
    out = []
    pin = None
    added = 0
    for line in lines:
        out.append(line)
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin and words == ["DIRECTION", "INPUT", ";"]:
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA {SRAM_ANTENNA_GATE_AREA} ;\n")
            added += 1
    if "ANTENNAGATEAREA" in text or added == 0:
        sys.exit(f"make_platform: unexpected antenna data or no input pins in the LEF of {name}")
    return "".join(out), added


def sram_liberty(text, name):
    """Drop the address and mask pins' slew limit, which no cell meets."""
    out = []
    group = None
    removed = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*(bus|pin)\s*\(\s*(\w+)", line)
        if match and match.group(1) == "bus":
            group = match.group(2)
        if re.match(rf"\s*max_transition\s*:\s*{re.escape(SRAM_SLEW_LIMIT)}\s*;", line):
            if not group or not re.match(r"(addr|wmask)\d$", group):
                sys.exit(f"make_platform: slew limit outside an address or mask bus in {name}")
            removed.append(group)
            continue
        out.append(line)
    if not removed:
        sys.exit(f"make_platform: no {SRAM_SLEW_LIMIT} ns slew limit found in {name}")
    return "".join(out), removed


def write_list(path, names):
    path.write_text("".join(f"{name}\n" for name in names))


def make_words(names):
    return " \\\n    ".join(names)


def config_text(stock_config, classes):
    synth_dont_use = classes["dropped"] + classes["hold_fix"] + classes["clock_tree"] + classes["synth_barred"]
    place_dont_use = classes["dropped"] + classes["hold_fix"] + classes["clock_tree"]
    corner_lines = "\n".join(
        f"export {role.upper()}_LIB_FILES = $(PLATFORM_DIR)/lib/{CELL_PREFIX}{corner}.lib $(ADDITIONAL_LIBS)"
        for role, corner in CORNERS.items()
    )
    return f"""# sky130hd, tightened
# Written by flow/platform/make_platform.py from the installed kit; do not edit.

include {stock_config}

# Cells that no step may use
export DROPPED_CELLS = \\
    {make_words(classes["dropped"])}

# Delay cells, for hold repair alone
export HOLD_FIX_CELLS = \\
    {make_words(classes["hold_fix"])}

# Clock buffers and inverters, and every cell of drive 12 or 16, for the clock tree alone
export CLOCK_TREE_CELLS = \\
    {make_words(classes["clock_tree"])}

# Placement and setup repair
export DONT_USE_CELLS += \\
    {make_words(place_dont_use)}

# Synthesis, which leaves scan flops to the scan step and maps every register
# to a flop whose scan twin has no enable, since those with one are slow
export SYNTH_DONT_USE_CELLS = \\
    {make_words(synth_dont_use)}

# Corner libraries
{corner_lines}

# Signals on met1 to met4, supply straps on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export SUPPLY_LAYERS = met4 met5
"""


DERATE_TCL = """# Approved cells in every stage
# The flow sources this file after the constraints whenever it loads a design,
# so the cell list also holds in the steps that do not set it themselves.
set_dont_use $::env(DONT_USE_CELLS)
"""


def build(out, stock, kit, inputs_digest, classes, cell_lists):
    staging = out.with_name(out.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)

    # Link the stock platform's files
    for entry in sorted(stock.iterdir()):
        if entry.name in ("config.mk", "lib"):
            continue
        (staging / entry.name).symlink_to(entry)
    (staging / "lib").mkdir()
    for entry in sorted((stock / "lib").iterdir()):
        (staging / "lib" / entry.name).symlink_to(entry)

    # Link the kit's corners
    for corner in CORNERS.values():
        name = f"{CELL_PREFIX}{corner}.lib"
        target = staging / "lib" / name
        if target.is_symlink():
            target.unlink()
        target.symlink_to(kit / "sky130_fd_sc_hd" / "lib" / name)

    # Write the SRAM views
    macros = staging / "macros"
    macros.mkdir()
    for sram in SRAMS:
        lef_text, pins = sram_lef((kit / "sky130_sram_macros" / "lef" / f"{sram}.lef").read_text(), sram)
        (macros / f"{sram}.lef").write_text(lef_text)
        lib_name = f"{sram}_{SRAM_CORNER}.lib"
        lib_text, buses = sram_liberty((kit / "sky130_sram_macros" / "lib" / lib_name).read_text(), sram)
        (macros / lib_name).write_text(lib_text)
        (macros / f"{sram}.gds").symlink_to(kit / "sky130_sram_macros" / "gds" / f"{sram}.gds")
        print(f"make_platform: {sram}: antenna gate area on {pins} input pins, "
              f"slew limit dropped on {', '.join(buses)}")

    # Write the cell lists and the configuration
    cells = staging / "cells"
    cells.mkdir()
    for name, names in cell_lists.items():
        write_list(cells / f"{name}.txt", names)
    (staging / "config.mk").write_text(config_text(stock / "config.mk", classes))
    (staging / "derate.tcl").write_text(DERATE_TCL)
    (staging / "inputs.sha256").write_text(inputs_digest + "\n")

    # Replace the old folder whole
    if out.is_symlink():
        out.unlink()
    elif out.exists():
        shutil.rmtree(out)
    staging.rename(out)


def main():
    args = parse_args()
    out = Path(args.out)
    stock = Path(args.flow_home) / "platforms" / "sky130hd"
    kit = Path(args.pdk_root) / "sky130A" / "libs.ref"

    # Collect the inputs
    libraries = [kit / "sky130_fd_sc_hd" / "lib" / f"{CELL_PREFIX}{corner}.lib" for corner in CORNERS.values()]
    sram_views = []
    for sram in SRAMS:
        sram_views += [
            kit / "sky130_sram_macros" / "lef" / f"{sram}.lef",
            kit / "sky130_sram_macros" / "lib" / f"{sram}_{SRAM_CORNER}.lib",
            kit / "sky130_sram_macros" / "gds" / f"{sram}.gds",
        ]
    stock_files = sorted(path for path in stock.rglob("*") if path.is_file())
    inputs = [Path(__file__).resolve()] + stock_files + libraries + sram_views
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        sys.exit("make_platform: missing kit files: " + ", ".join(missing))
    inputs_digest = digest_files(inputs)

    # Stop if nothing changed
    recorded = out / "inputs.sha256"
    if not args.force and recorded.is_file() and recorded.read_text().strip() == inputs_digest:
        print(f"make_platform: {out} is up to date")
        return

    # Classify the cells of every corner
    cells = {}
    for library in libraries:
        for name, has_function in liberty_cells(library.read_text()).items():
            cells[name] = cells.get(name, False) or has_function
    classes = classify(cells)
    lef_macros = set(re.findall(r"^MACRO\s+(\S+)", (stock / "lef" / "sky130_fd_sc_hd_merged.lef").read_text(), re.M))
    for name in classes["dropped"] + classes["hold_fix"] + classes["clock_tree"]:
        if name not in cells:
            sys.exit(f"make_platform: {name} is not in the Liberty files")
    cell_lists = {
        "dropped": classes["dropped"],
        "hold_fix": classes["hold_fix"],
        "clock_tree": classes["clock_tree"],
        "dont_use_place": classes["dropped"] + classes["hold_fix"] + classes["clock_tree"],
        "dont_use_synth": classes["dropped"] + classes["hold_fix"] + classes["clock_tree"] + classes["synth_barred"],
    }

    # Report what is taken away
    for title, key in (("dropped", "dropped"), ("hold repair only", "hold_fix"),
                       ("clock tree only", "clock_tree"), ("kept from synthesis", "synth_barred")):
        names = [name[len(CELL_PREFIX):] for name in classes[key]]
        print(f"make_platform: {title} ({len(names)}): {' '.join(names)}")
    absent = sorted(name for name in cell_lists["dont_use_place"] if name not in lef_macros)
    if absent:
        print(f"make_platform: not in the cell LEF, so never placed: {' '.join(absent)}")

    build(out, stock, kit, inputs_digest, classes, cell_lists)
    print(f"make_platform: wrote {out}")


if __name__ == "__main__":
    main()
