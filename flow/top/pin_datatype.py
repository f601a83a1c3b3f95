import sys

import klayout.db as db

# The flow streams pin shapes on datatype 16 only. Each is copied to the
# drawing datatype 20 of its layer, so that the top's wires that end on a
# partition pin meet drawn metal there.
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)

copied = 0
for name, number in METALS.items():
    pin = layout.find_layer(number, PIN)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING)
    for cell in layout.each_cell():
        shapes = cell.shapes(pin)
        copied += shapes.size()
        cell.shapes(drawing).insert(shapes)

if copied == 0:
    sys.exit(f"no pin shapes on datatype {PIN} in {source}")
layout.write(target)
print(f"{copied} pin shapes copied to datatype {DRAWING} in {target}")
