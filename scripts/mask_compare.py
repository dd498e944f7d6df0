# Mask comparison of a metal-only change

# Run as: klayout -zz -r scripts/mask_compare.py -rd old=GDS -rd new=GDS [-rd top=NAME] [-rd out=FILE]
import os
import sys
import time
from collections import Counter, defaultdict

import pya

# Base layers, below mcon in the sky130 stack
# The outline, boundary and text layers are held with the base, because a
# metal-only change must keep them as well.
BASE = [
    ("dnwell.drawing", 64, 18),
    ("nwell.drawing", 64, 20),
    ("nwell.pin", 64, 16),
    ("nwell.label", 64, 5),
    ("nwell.net", 84, 23),
    ("pwell.drawing", 64, 44),
    ("pwell.pin", 122, 16),
    ("pwell.label", 64, 59),
    ("pwell.res", 64, 13),
    ("pwell.cut", 64, 14),
    ("pwelliso.pin", 44, 16),
    ("pwelliso.label", 44, 5),
    ("diff.drawing", 65, 20),
    ("diff.pin", 65, 16),
    ("diff.label", 65, 6),
    ("diff.res", 65, 13),
    ("diff.cut", 65, 14),
    ("diff.net", 65, 23),
    ("diff.boundary", 65, 4),
    ("diff.hv", 65, 8),
    ("tap.drawing", 65, 44),
    ("tap.pin", 65, 48),
    ("tap.label", 65, 5),
    ("tap.net", 65, 41),
    ("tap.boundary", 65, 60),
    ("nsdm.drawing", 93, 44),
    ("psdm.drawing", 94, 20),
    ("npc.drawing", 95, 20),
    ("hvtp.drawing", 78, 44),
    ("hvtr.drawing", 18, 20),
    ("lvtn.drawing", 125, 44),
    ("hvntm.drawing", 125, 20),
    ("ldntm.drawing", 11, 44),
    ("tunm.drawing", 80, 20),
    ("hvi.drawing", 75, 20),
    ("vhvi.drawing", 74, 21),
    ("rpm.drawing", 86, 20),
    ("urpm.drawing", 79, 20),
    ("nsm.drawing", 61, 20),
    ("poly.drawing", 66, 20),
    ("poly.pin", 66, 16),
    ("poly.label", 66, 5),
    ("poly.res", 66, 13),
    ("poly.cut", 66, 14),
    ("poly.gate", 66, 9),
    ("poly.boundary", 66, 4),
    ("poly.probe", 66, 25),
    ("poly.short", 66, 15),
    ("poly.net", 66, 23),
    ("poly.model", 66, 83),
    ("licon1.drawing", 66, 44),
    ("licon1.pin", 66, 58),
    ("licon1.net", 66, 41),
    ("licon1.boundary", 66, 60),
    ("li1.drawing", 67, 20),
    ("li1.pin", 67, 16),
    ("li1.label", 67, 5),
    ("li1.res", 67, 13),
    ("li1.cut", 67, 14),
    ("li1.net", 67, 23),
    ("li1.boundary", 67, 4),
    ("li1.blockage", 67, 10),
    ("li1.short", 67, 15),
    ("li1.probe", 67, 25),
    ("cfom.maskAdd", 22, 21),
    ("cfom.maskDrop", 22, 22),
    ("cfom.fill", 23, 28),
    ("fom.dummy", 22, 23),
    ("cnwm.maskAdd", 109, 43),
    ("cnwm.maskDrop", 109, 42),
    ("cnsdm.maskAdd", 29, 21),
    ("cnsdm.maskDrop", 29, 22),
    ("cpsdm.maskAdd", 31, 21),
    ("cpsdm.maskDrop", 31, 22),
    ("cp1m.maskAdd", 33, 43),
    ("cp1m.maskDrop", 33, 42),
    ("cp1m.fill", 28, 28),
    ("clicm1.maskAdd", 106, 43),
    ("clicm1.maskDrop", 106, 42),
    ("cli1m.maskAdd", 115, 43),
    ("cli1m.maskDrop", 115, 42),
    ("cli1m.fill", 56, 28),
    ("areaid.seal", 81, 1),
    ("areaid.core", 81, 2),
    ("areaid.standardc", 81, 4),
    ("areaid.lowTapDensity", 81, 14),
    ("areaid.notCritSide", 81, 15),
    ("areaid.injection", 81, 17),
    ("areaid.esd", 81, 19),
    ("areaid.diode", 81, 23),
    ("areaid.extendedDrain", 81, 57),
    ("areaid.lvNative", 81, 60),
    ("areaid.hvnwell", 81, 63),
    ("areaid.analog", 81, 79),
    ("prBoundary.boundary", 235, 4),
    ("boundary", 235, 0),
    ("boundary", 236, 0),
    ("text.drawing", 83, 44),
]

# Metal layers, mcon and above
METAL = [
    ("mcon.drawing", 67, 44),
    ("mcon.pin", 67, 48),
    ("mcon.net", 67, 41),
    ("mcon.boundary", 67, 60),
    ("cctm1.maskAdd", 101, 43),
    ("cctm1.maskDrop", 101, 42),
    ("via.drawing", 68, 44),
    ("via.pin", 68, 58),
    ("via.net", 68, 41),
    ("via.boundary", 68, 60),
    ("via2.drawing", 69, 44),
    ("via2.pin", 69, 58),
    ("via2.net", 69, 41),
    ("via2.boundary", 69, 60),
    ("via3.drawing", 70, 44),
    ("via3.pin", 70, 48),
    ("via3.net", 70, 41),
    ("via3.boundary", 70, 60),
    ("via4.drawing", 71, 44),
    ("via4.pin", 71, 48),
    ("via4.net", 71, 41),
    ("via4.boundary", 71, 60),
    ("cmm1.fill", 36, 28),
    ("cmm2.fill", 41, 28),
    ("cmm3.fill", 34, 28),
    ("cmm4.fill", 51, 28),
    ("cmm5.fill", 59, 28),
]
for number, metal in enumerate(("met1", "met2", "met3", "met4", "met5"), 68):
    for purpose, datatype in (("drawing", 20), ("pin", 16), ("label", 5), ("boundary", 4), ("blockage", 10),
                              ("res", 13), ("cut", 14), ("short", 15), ("probe", 25), ("net", 23)):
        METAL.append((f"{metal}.{purpose}", number, datatype))

# Mask levels in stack order
STACK = ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
FILL_LEVELS = {"cctm1": "mcon", "cmm1": "met1", "cmm2": "met2", "cmm3": "met3", "cmm4": "met4", "cmm5": "met5"}

LAYERS = {(layer, datatype): (name, "base") for name, layer, datatype in BASE}
LAYERS.update({(layer, datatype): (name, "metal") for name, layer, datatype in METAL})
if len(LAYERS) != len(BASE) + len(METAL):
    raise SystemExit("mask_compare: FAIL: a GDS layer is named twice in the script")

started = time.time()
faults = []


def elapsed(since):
    return f"{time.time() - since:.1f} s"


def report(text):
    print(f"mask_compare: {text}", flush=True)


def fault(text):
    faults.append(text)
    report(f"fault: {text}")


def stop(text):
    report(f"FAIL: {text}")
    sys.exit(1)


def wiring_name(name, top):
    return name.startswith("VIA_") or name == f"{top}_DEF_FILL"


def layer_map(layout):
    """{(layer, datatype): index} of a layout."""
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def region(cell, layers, key):
    index = layers.get(key)
    return pya.Region() if index is None else pya.Region(cell.shapes(index))


def wiring_shapes(side, layers, key):
    index = layers.get(key)
    return 0 if index is None else wiring_cells[side].shapes(index).size()


def texts(cell, layers, key):
    index = layers.get(key)
    if index is None:
        return []
    return sorted((shape.text_string, shape.text_trans.rot, shape.text_trans.disp.x, shape.text_trans.disp.y)
                  for shape in cell.shapes(index).each(pya.Shapes.STexts))


def placement(array, names):
    """Cell name, orientation, position and array steps of one instance."""
    trans = array.cplx_trans if array.is_complex() else array.trans
    orientation = str(trans).rsplit(" ", 1)[0]
    position = (round(trans.disp.x), round(trans.disp.y))
    steps = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else None
    return names[array.cell_index], orientation, position, steps


def describe(key, dbu):
    name, orientation, (x, y), steps = key
    text = f"{name} at {x * dbu:.3f},{y * dbu:.3f} um, {orientation}"
    if steps:
        text += f" array {steps[2]}x{steps[3]}"
    return text


# Check the inputs
old_path = globals().get("old", "")
new_path = globals().get("new", "")
top_name = globals().get("top", "")
out_path = globals().get("out", "")
if not old_path or not new_path:
    stop("give -rd old=GDS and -rd new=GDS")
for path in (old_path, new_path):
    if not os.path.isfile(path):
        stop(f"missing {path}")

# Read both streams
layouts = {}
for side, path in (("old", old_path), ("new", new_path)):
    since = time.time()
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"can't read {path}: {str(error).splitlines()[0]}")
    layouts[side] = layout
    report(f"read {side} {path}: {layout.cells()} cells, {layout.layers()} layers in {elapsed(since)}")
old_layout, new_layout = layouts["old"], layouts["new"]
if old_layout.dbu != new_layout.dbu:
    stop(f"database units differ, {old_layout.dbu} against {new_layout.dbu} um")
dbu = old_layout.dbu

# Find the top cell
for side, layout in layouts.items():
    tops = sorted(cell.name for cell in layout.top_cells())
    if not top_name and len(tops) == 1:
        top_name = tops[0]
    if top_name not in tops:
        stop(f"{side} GDS has no top cell {top_name or '(none given)'}, its top cells are {' '.join(tops) or 'none'}")
    if len(tops) > 1:
        others = " ".join(name for name in tops if name != top_name)
        fault(f"{side} GDS has other top cells beside {top_name}: {others}")
old_top, new_top = old_layout.cell(top_name), new_layout.cell(top_name)
report(f"top cell {top_name}")

# Classify every layer
since = time.time()
old_layers, new_layers = layer_map(old_layout), layer_map(new_layout)
found = sorted(set(old_layers) | set(new_layers))
unclassified = [key for key in found if key not in LAYERS]
for key in unclassified:
    sides = " and ".join(side for side, layers in (("old", old_layers), ("new", new_layers)) if key in layers)
    fault(f"layer {key[0]}/{key[1]} in the {sides} GDS is not classified as base or metal")
classes = Counter(LAYERS[key][1] for key in found if key in LAYERS)
report(f"layers: {len(found)} found, {classes['base']} base, {classes['metal']} metal, "
       f"{len(unclassified)} unclassified in {elapsed(since)}")


def layer_label(key):
    if key not in LAYERS:
        return f"{key[0]}/{key[1]}", "unclassified"
    name, kind = LAYERS[key]
    return f"{name} {key[0]}/{key[1]}", kind


# Sort the cells into library and wiring
old_names = {cell.cell_index(): cell.name for cell in old_layout.each_cell()}
new_names = {cell.cell_index(): cell.name for cell in new_layout.each_cell()}
library = set()
for layout, top in ((old_layout, old_top), (new_layout, new_top)):
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or wiring_name(cell.name, top_name):
            continue
        library.add(cell.name)
        library.update(layout.cell(index).name for index in cell.called_cells())
library.discard(top_name)

# Compare each library cell once
# Geometry is compared per layer by XOR, so that a shape split or written in
# another form still matches. Shape properties and text sizes make no mask
# and are not compared.
since = time.time()
differing_cells = 0
for name in sorted(library):
    old_cell, new_cell = old_layout.cell(name), new_layout.cell(name)
    if old_cell is None or new_cell is None:
        differing_cells += 1
        fault(f"library cell {name} is only in the {'new' if old_cell is None else 'old'} GDS")
        continue
    changes = []
    for key in found:
        old_index, new_index = old_layers.get(key), new_layers.get(key)
        old_empty = old_index is None or old_cell.shapes(old_index).is_empty()
        new_empty = new_index is None or new_cell.shapes(new_index).is_empty()
        if old_empty and new_empty:
            continue
        area = (region(old_cell, old_layers, key) ^ region(new_cell, new_layers, key)).area() * dbu * dbu
        if area > 0:
            changes.append(f"{layer_label(key)[0]} XOR {area:.4f} um2")
        if texts(old_cell, old_layers, key) != texts(new_cell, new_layers, key):
            changes.append(f"{layer_label(key)[0]} texts")
    old_instances = Counter(placement(instance.cell_inst, old_names) for instance in old_cell.each_inst())
    new_instances = Counter(placement(instance.cell_inst, new_names) for instance in new_cell.each_inst())
    if old_instances != new_instances:
        changes.append(f"{sum((old_instances - new_instances).values())} instances removed or changed, "
                       f"{sum((new_instances - old_instances).values())} added or changed")
    if changes:
        differing_cells += 1
        fault(f"library cell {name} differs: {'; '.join(changes)}")
report(f"library cells: {len(library)} compared, {differing_cells} differ in {elapsed(since)}")

# List the top's instances
# Library instances are kept as placements to compare. Via and fill
# instances go into a scratch cell with the top's own shapes, which is then
# flattened for the wiring comparison.
placements = {}
wiring_cells = {}
for side, layout, top, names in (("old", old_layout, old_top, old_names), ("new", new_layout, new_top, new_names)):
    since = time.time()
    wiring = layout.create_cell(f"{top_name}_MASK_COMPARE_WIRING")
    wiring.copy_shapes(top)
    listed = Counter()
    wires = 0
    for instance in top.each_inst():
        array = instance.cell_inst
        if wiring_name(names[array.cell_index], top_name):
            wiring.insert(array)
            wires += 1
        else:
            listed[placement(array, names)] += 1
    placements[side] = listed
    layout.flatten(wiring.cell_index(), -1, False)
    wiring_cells[side] = wiring
    report(f"top instances of {side}: {sum(listed.values())} library, {wires} via and fill, "
           f"listed and flattened in {elapsed(since)}")

# Compare the library instances
since = time.time()
removed = placements["old"] - placements["new"]
added = placements["new"] - placements["old"]
added_at = defaultdict(list)
for key, count in added.items():
    added_at[key[2]].extend([key] * count)
changed = []
unmatched_old = []
for key, count in sorted(removed.items()):
    for _ in range(count):
        if added_at.get(key[2]):
            changed.append((key, added_at[key[2]].pop()))
        else:
            unmatched_old.append(key)
unmatched_new = sorted(key for keys in added_at.values() for key in keys)
new_by_cell = defaultdict(list)
for key in unmatched_new:
    new_by_cell[key[0]].append(key)
moved = []
removed_only = []
for key in unmatched_old:
    if new_by_cell.get(key[0]):
        moved.append((key, new_by_cell[key[0]].pop(0)))
    else:
        removed_only.append(key)
added_only = sorted(key for keys in new_by_cell.values() for key in keys)
for title, pairs in (("changed", changed), ("moved", moved)):
    for before, after in pairs[:5]:
        fault(f"instance {title}: {describe(before, dbu)} is {describe(after, dbu)} in the new GDS")
    if len(pairs) > 5:
        fault(f"{len(pairs) - 5} more instances {title}")
for title, keys in (("removed", removed_only), ("added", added_only)):
    for key in keys[:5]:
        fault(f"instance {title}: {describe(key, dbu)}")
    if len(keys) > 5:
        fault(f"{len(keys) - 5} more instances {title}")
same = sum((placements["old"] & placements["new"]).values())
report(f"library instances: {same} same, {len(changed)} changed, {len(moved)} moved, {len(removed_only)} removed, "
       f"{len(added_only)} added in {elapsed(since)}")

# Find the wiring layers whose shapes differ
# An exact comparison of the sorted shapes takes seconds where an XOR of the
# whole wiring takes a minute, so only the layers that it flags get an XOR.
since = time.time()
flagged = set()
current = {}
diff = pya.LayoutDiff()
diff.on_begin_layer = lambda info, old_index, new_index: current.update(key=(info.layer, info.datatype))
for event in ("polygon", "box", "path", "text", "edge"):
    for side in ("a", "b"):
        setattr(diff, f"on_{event}_in_{side}_only", lambda *arguments: flagged.add(current["key"]))
identical = diff.compare(wiring_cells["old"], wiring_cells["new"], pya.LayoutDiff.Verbose)
counts = {key: (wiring_shapes("old", old_layers, key), wiring_shapes("new", new_layers, key)) for key in found}
flagged.update(key for key, (old_shapes, new_shapes) in counts.items() if old_shapes != new_shapes)

# Take every wiring layer when the difference is not in the shapes
if not identical and not flagged:
    flagged = {key for key, (old_shapes, new_shapes) in counts.items() if old_shapes or new_shapes}
report(f"wiring: exact comparison {'identical' if identical else f'flags {len(flagged)} layers'} in {elapsed(since)}")

# Compare the flagged wiring layers by XOR, then as masks
# A new via's pad can lie inside a cell's own shape, where the mask stays as
# it was, so the difference of the wiring is compared again with every shape
# of the layer within its extent, the cells' included.
def mask_region(layout, top, layers, key, box):
    index = layers.get(key)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box)) & pya.Region(box)


since = time.time()
rows = []
for key in sorted(flagged):
    old_shapes, new_shapes = counts[key]
    difference = region(wiring_cells["old"], old_layers, key) ^ region(wiring_cells["new"], new_layers, key)
    wiring_area = difference.area() * dbu * dbu
    extent = difference.bbox()
    if not difference.is_empty():
        difference = (mask_region(old_layout, old_top, old_layers, key, extent)
                      ^ mask_region(new_layout, new_top, new_layers, key, extent))
    area = difference.area() * dbu * dbu
    extent = difference.bbox()
    old_texts = Counter(texts(wiring_cells["old"], old_layers, key))
    new_texts = Counter(texts(wiring_cells["new"], new_layers, key))
    text_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    if area == 0 and text_changes == 0:
        if wiring_area:
            report(f"layer {layer_label(key)[0]}: wiring XOR {wiring_area:.4f} um2 lies inside the cells' own shapes, "
                   f"so the mask is the same")
        continue
    label, kind = layer_label(key)
    rows.append((LAYERS.get(key, ("-",))[0], f"{key[0]}/{key[1]}", kind, area, old_shapes, new_shapes,
                 text_changes))
    where = ""
    if area:
        where = (f" within {extent.left * dbu:.3f},{extent.bottom * dbu:.3f} "
                 f"{extent.right * dbu:.3f},{extent.top * dbu:.3f} um")
    report(f"layer {label} ({kind}) differs: mask XOR {area:.4f} um2{where} (wiring XOR {wiring_area:.4f} um2), "
           f"{old_shapes} shapes old, {new_shapes} new, {text_changes} texts changed")
    if kind != "metal":
        fault(f"{label} ({kind}) differs in the top's own shapes, via or fill cells")
report(f"wiring: {len(flagged)} layers by XOR, {len(rows)} differ in {elapsed(since)}")

# Write the table
metal_rows = [row for row in rows if row[2] == "metal"]
prefixes = {row[0].split(".")[0] for row in metal_rows}
levels = [level for level in STACK if level in {FILL_LEVELS.get(prefix, prefix) for prefix in prefixes}]
verdict = "FAIL" if faults else "PASS"
if out_path:
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    with open(out_path, "w") as table:
        table.write(f"# Generated by scripts/mask_compare.py: layers of {top_name} whose wiring differs\n"
                    f"# old {old_path}\n# new {new_path}\n# {verdict}, faults: {len(faults)}\n")
        table.write("layer\tgds\tclass\txor_um2\told_shapes\tnew_shapes\ttexts_changed\n")
        for name, gds, kind, area, old_shapes, new_shapes, text_changes in rows:
            table.write(f"{name}\t{gds}\t{kind}\t{area:.4f}\t{old_shapes}\t{new_shapes}\t{text_changes}\n")
    report(f"table written to {out_path}")

# Give the verdict
summary = (f"metal layers that differ: {', '.join(row[0] for row in metal_rows) or 'none'}, "
           f"mask levels {' '.join(levels) or 'none'}, total {elapsed(started)}")
if faults:
    stop(f"faults: {len(faults)}; {summary}")
report(f"PASS: base layers, {len(library)} library cells and {same} library instances are the same; {summary}")
