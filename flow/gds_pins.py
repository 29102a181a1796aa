"""Copy the block's pin shapes to the drawing datatype of their metal, in place."""

import sys

import klayout.db as db

# Metal layers of the kit: li1 and met1 to met5
METALS = range(67, 73)
PIN = 16
DRAWING = 20

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()

copied = 0
for metal in METALS:
    pin = layout.find_layer(metal, PIN)
    if pin is None:
        continue
    shapes = db.Region(top.shapes(pin))
    if shapes.is_empty():
        continue
    drawing = layout.layer(metal, DRAWING)
    top.shapes(drawing).insert(shapes)
    copied += shapes.count()

if copied == 0:
    sys.exit(f"{path}: no pin shapes on datatype {PIN} in {top.name}")
layout.write(path)
print(f"{path}: {copied} pin shapes copied to datatype {DRAWING}")
