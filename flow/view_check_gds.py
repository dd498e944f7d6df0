# Layout view read back

# Run as: klayout -zz -r view_check_gds.py -rd gds=GDS -rd lef=LEF -rd macro_lefs="LEF ..."
#   -rd netlist=NETLIST -rd top=NAME
import re
import sys

import pya

faults = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL':<4}  {name}: {detail}")
    if not passed:
        faults.append(name)


def finish(summary=""):
    if faults:
        print(f"view_check_gds: FAIL: {', '.join(faults)}")
        sys.exit(1)
    print(f"view_check_gds: PASS{summary}")
    sys.exit(0)


def lef_macros(path):
    """Return {macro: (origin x, origin y, width, height)} of a LEF file."""
    text = open(path).read()
    macros = {}
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
        if size:
            x, y = (float(value) for value in origin.groups()) if origin else (0.0, 0.0)
            macros[name] = (x, y, float(size.group(1)), float(size.group(2)))
    return macros


def same_box(box, origin_x, origin_y, width, height, tolerance=0.0015):
    expected = (-origin_x, -origin_y, width - origin_x, height - origin_y)
    return all(abs(a - b) <= tolerance for a, b in zip((box.left, box.bottom, box.right, box.top), expected))


# Check the inputs
for name in ("gds", "lef", "macro_lefs", "netlist", "top"):
    if name not in globals() or not str(globals()[name]).strip():
        print(f"view_check_gds: FAIL: -rd {name} is not given")
        sys.exit(1)
macro_paths = macro_lefs.split()
for path in [gds, lef, netlist] + macro_paths:
    try:
        open(path).close()
    except OSError:
        print(f"view_check_gds: FAIL: missing {path}")
        sys.exit(1)

# Read the stream
print(f"view_check_gds: reading {gds}")
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    check("read", False, str(error).splitlines()[0])
    finish()
tops = [cell.name for cell in layout.top_cells()]
check("top cell", tops == [top], f"top cells {' '.join(tops) or 'none'}, expected {top}")
cell = layout.cell(top)
if cell is None:
    finish()

# Compare the outline with the abstract
block = lef_macros(lef).get(top)
check("abstract size", block is not None, f"SIZE {block[2]:.3f} x {block[3]:.3f} um" if block else f"no macro {top} in {lef}")
box = cell.dbbox()
if block:
    check("bounding box", same_box(box, *block),
          f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um against the abstract's 0 0 {block[2]:.3f} {block[3]:.3f}")

# Count the SRAM instances against the netlist
netlist_text = open(netlist).read()
placed_srams = 0
sram_sizes = {}
for path in macro_paths:
    sram_sizes.update(lef_macros(path))
for sram, size in sorted(sram_sizes.items()):
    expected = len(re.findall(rf"^\s*{re.escape(sram)}\s", netlist_text, re.M))
    sram_cell = layout.cell(sram)
    placed = 0 if sram_cell is None else sum(1 for instance in cell.each_inst() if instance.cell_index == sram_cell.cell_index())
    placed_srams += placed
    check(f"{sram} instances", sram_cell is not None and placed == expected, f"{placed} in the layout, {expected} in the netlist")
    if sram_cell is not None:
        sram_box = sram_cell.dbbox()
        check(f"{sram} layout", not sram_box.empty() and same_box(sram_box, *size, tolerance=0.01),
              f"{sram_box.width():.3f} x {sram_box.height():.3f} um against its abstract's {size[2]:.3f} x {size[3]:.3f}")

# Look for empty cells under the top
empty = sorted(layout.cell(index).name for index in cell.called_cells() if layout.cell(index).bbox().empty())
check("cells drawn", not empty, f"{len(list(cell.called_cells()))} cells under {top}; {len(empty)} empty {' '.join(empty[:8])}")

finish(f": top {top}, {box.width():.3f} x {box.height():.3f} um, {placed_srams} SRAMs")
