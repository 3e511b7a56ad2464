import re
import sys

import pya

# Router vias come from the technology LEF, and the stream keeps them only
# where it found that LEF. Every via that the DEF's routing names must be a
# non-empty cell of the GDS (KLayout prefixes VIA_ to a LEF via's name).
with open(def_file) as handle:  # noqa: F821 - set by klayout -rd
    text = handle.read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    print(f"FAIL no NETS section in {def_file}")  # noqa: F821
    sys.exit(1)
layers = {f"M{index}" for index in range(1, 10)}
used = {}
for name in re.findall(r"\)\s+([A-Za-z_]\w*)", text[start:end]):
    if name in layers or name in {"NEW", "RECT", "MASK", "VIRTUAL"}:
        continue
    used[name] = used.get(name, 0) + 1
if not used:
    print("FAIL the DEF's nets use no via")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)  # noqa: F821 - set by klayout -rd
cells = {cell.name: cell for cell in layout.each_cell()}

failures = 0
for name, count in sorted(used.items()):
    cell = cells.get(name) or cells.get("VIA_" + name)
    state = "missing" if cell is None else ("empty" if cell.is_empty() else "present")
    print(f"{name} {count} uses, {state}")
    if state != "present":
        failures += 1
if failures:
    print(f"FAIL {failures} of {len(used)} vias of the DEF are not in {gds}")  # noqa: F821
    sys.exit(1)
print(f"GDS holds all {len(used)} vias of the DEF's routing")
