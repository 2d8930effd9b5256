import pya

# The flow writes the block's pins on the pin datatype (16) alone, and parts of them lie
# beyond the wire that reaches them. The top's wires end on those parts, so each top-level
# pin shape of met1 to met5 is copied onto the drawing datatype (20).
METALS = range(68, 73)
PIN = 16
DRAWING = 20

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for metal in METALS:
    pins = top.shapes(layout.layer(metal, PIN))
    drawing = top.shapes(layout.layer(metal, DRAWING))
    for shape in pins.each():
        drawing.insert(shape)
        copied += 1
layout.write(target)
print(f"copied {copied} pin shapes of {top.name} onto the drawing datatype, written to {target}")
