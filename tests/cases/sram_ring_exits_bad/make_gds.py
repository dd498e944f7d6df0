# Ring without exits on one side

import pya

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tiny_ram")
met4 = layout.layer(71, 20)
via3 = layout.layer(70, 44)


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


# Draw two met4 sides and cuts under the west one only
cell.shapes(met4).insert(box(1.0, 1.0, 2.74, 19.0))
cell.shapes(met4).insert(box(17.0, 1.0, 18.74, 19.0))
for y in (5.0, 10.0):
    cell.shapes(via3).insert(box(1.77, y - 0.1, 1.97, y + 0.1))

# Write without a time stamp, so that the file repeats
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
