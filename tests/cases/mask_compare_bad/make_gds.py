# Mask comparison cases

import os

import pya

TOP = "small_top"
NWELL = (64, 20)
DIFF = (65, 20)
NSDM = (93, 44)
PSDM = (94, 20)
POLY = (66, 20)
LICON = (66, 44)
LI1 = (67, 20)
MCON = (67, 44)
MET1 = (68, 20)
VIA = (68, 44)
MET2 = (69, 20)
MET2_PIN = (69, 16)
MET2_LABEL = (69, 5)
MET2_FILL = (41, 28)
OUTLINE = (235, 4)
STRAY = (200, 0)


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


def place(x, y, mirror=False):
    return pya.Trans(pya.Trans.M0 if mirror else pya.Trans.R0, round(x * 1000), round(y * 1000))


def draw_cell(layout, name, width, li1_top):
    """A two-transistor cell one row high."""
    cell = layout.create_cell(name)
    shapes = lambda key: cell.shapes(layout.layer(*key))
    shapes(NWELL).insert(box(-0.19, 1.305, width + 0.19, 2.91))
    shapes(DIFF).insert(box(0.135, 0.235, width - 0.135, 0.885))
    shapes(DIFF).insert(box(0.135, 1.485, width - 0.135, 2.465))
    shapes(NSDM).insert(box(0.0, 0.0, width, 1.015))
    shapes(PSDM).insert(box(0.0, 1.355, width, 2.72))
    shapes(POLY).insert(box(0.4, 0.105, 0.55, 2.635))
    shapes(LICON).insert(box(0.175, 0.395, 0.345, 0.565))
    shapes(LICON).insert(box(0.175, 1.915, 0.345, 2.085))
    shapes(LI1).insert(box(0.085, 0.255, 0.345, li1_top))
    shapes(LI1).insert(box(0.0, -0.085, width, 0.085))
    shapes(LI1).insert(box(0.0, 2.635, width, 2.805))
    shapes(MCON).insert(box(0.145, -0.085, 0.315, 0.085))
    shapes(MCON).insert(box(0.145, 2.635, 0.315, 2.805))
    shapes(MET1).insert(box(0.0, -0.24, width, 0.24))
    shapes(MET1).insert(box(0.0, 2.48, width, 2.96))
    return cell


def build(change):
    """The base layout, or a copy with one change."""
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)

    # Draw two library cells
    inverter = draw_cell(layout, "small_inverter", 1.38, 2.465)
    buffer = draw_cell(layout, "small_buffer", 1.84, 2.465 if change != "library_li1" else 2.545)

    # Draw the via and fill cells of the wiring
    via = layout.create_cell("VIA_M1M2_PR")
    via.shapes(layout.layer(*MET1)).insert(box(-0.16, -0.13, 0.16, 0.13))
    via.shapes(layout.layer(*VIA)).insert(box(-0.075, -0.075, 0.075, 0.075))
    via.shapes(layout.layer(*MET2)).insert(box(-0.15, -0.15, 0.15, 0.15))
    fill = layout.create_cell(f"{TOP}_DEF_FILL")
    for x in (5.0, 7.0):
        fill.shapes(layout.layer(*MET2_FILL)).insert(box(x, 6.5, x + 1.0, 7.0))

    # Place the cells in two rows
    moved = 0.46 if change == "instance_moved" else 0.0
    top.insert(pya.CellInstArray(inverter.cell_index(), place(0.0, 0.0)))
    top.insert(pya.CellInstArray(buffer.cell_index(), place(1.38, 0.0)))
    top.insert(pya.CellInstArray(inverter.cell_index(), place(0.0 + moved, 5.44, mirror=True)))
    top.insert(pya.CellInstArray(buffer.cell_index(), place(1.38, 5.44, mirror=True)))
    top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))

    # Route one net on met1 and met2
    met2_top = 4.34 if change == "met2_wiring" else 4.2
    top.shapes(layout.layer(*MET1)).insert(box(0.2, 1.1, 2.0, 1.4))
    top.shapes(layout.layer(*MET2)).insert(box(1.93, 1.25, 2.07, 4.2))
    top.shapes(layout.layer(*MET2)).insert(box(1.93, 4.06, 8.6, met2_top))
    for x, y in ((1.99, 1.25), (2.0, 4.13)):
        top.insert(pya.CellInstArray(via.cell_index(), place(x, y)))
    top.shapes(layout.layer(*MET2_PIN)).insert(box(8.46, 4.06, 8.6, 4.2))
    top.shapes(layout.layer(*MET2_LABEL)).insert(pya.Text("cell_out", place(8.53, 4.13)))

    # Draw the top's own poly strip and outline
    poly_end = 3.6 if change == "poly_in_top" else 3.5
    top.shapes(layout.layer(*POLY)).insert(box(3.3, 0.5, poly_end, 2.2))
    top.shapes(layout.layer(*OUTLINE)).insert(box(0.0, 0.0, 9.0, 8.16))
    if change == "unclassified_layer":
        top.shapes(layout.layer(*STRAY)).insert(box(4.0, 6.0, 4.5, 6.5))
    return layout


# Write each file without a time stamp, so that it repeats
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.gds2_libname = "MASKCOMPARE"
for change in ("base", "poly_in_top", "library_li1", "instance_moved", "met2_wiring", "unclassified_layer"):
    path = os.path.join(out, f"{change}.gds")
    build(change).write(path, options)
    print(f"make_gds: wrote {path}")
