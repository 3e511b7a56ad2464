import sys

import pya

# Signal routing runs from M1 pins up to M7, so every cut layer from V1 to V6
# carries router vias. A stream that lost the DEF's vias has none of them.
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}

layout = pya.Layout()
layout.read(gds)  # noqa: F821 - set by klayout -rd
top = layout.top_cell()

failures = 0
for name, number in via_layers.items():
    count = 0
    index = layout.find_layer(number, 0)
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"{name} ({number}/0) {count} shapes")
    if count == 0:
        print(f"FAIL no {name} shapes in {gds}")  # noqa: F821
        failures += 1
if failures:
    sys.exit(1)
print("GDS vias present on V1 to V6")
