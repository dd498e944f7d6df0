# Block pins on the drawing datatype

# The streamed pins lie on the pin datatype alone, where a wire of the level
# above can stop short of them, so each is copied onto the drawing datatype of
# its metal. Run as: klayout -zz -r gds_pins.py -rd source=IN.gds -rd target=OUT.gds
import pya

METALS = range(67, 73)
PIN = 16
DRAWING = 20

# Read the streamed layout
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# Copy the top cell's pin shapes
copied = 0
for metal in METALS:
    pins = layout.find_layer(metal, PIN)
    if pins is None:
        continue
    drawing = layout.layer(metal, DRAWING)
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
print(f"gds pins: {copied} pin shapes of {top.name} copied to datatype {DRAWING}")

# Write the final layout
layout.write(target)
