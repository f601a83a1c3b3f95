import sys

import klayout.db as db

# Pin shapes of the merged GDS lie on datatype 16 only. Copies on the drawing
# datatype 20 make them metal, so that the top's wires end on real shapes.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

source, target, ports = sys.argv[1], sys.argv[2], int(sys.argv[3])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for name, number in METAL_LAYERS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pins)
    top.shapes(drawing).insert(shapes)
    if shapes.size():
        print(f"{name}: {shapes.size()} pin shapes copied to datatype {DRAWING_DATATYPE}")
    copied += shapes.size()

# Every port of the DEF has at least one pin shape.
if copied < ports:
    sys.exit(f"gds pins: {source} has {copied} pin shapes on datatype {PIN_DATATYPE} for {ports} ports")
layout.write(target)
