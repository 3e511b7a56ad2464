#!/usr/bin/env python3
import re
import sys

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
inner = top + "_netlist"

with open(source) as handle:
    text = handle.read()

header = re.search(r"^module\s+" + top + r"\s*\(", text, re.M)
if not header:
    sys.exit(f"no module {top} in {source}")
text = text[:header.start()] + f"module {inner}(" + text[header.end():]
body_start = header.start()
body_end = text.index("endmodule", body_start)

# PORTS
# Yosys splits buses into escaped bit ports (\in_data[3] ), while
# write_verilog keeps them whole ([127:0] in_data).
ports = {}
for match in re.finditer(r"^\s*(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                         text[body_start:body_end], re.M):
    direction, ranged, high, low, names = match.groups()
    for name in names.split(","):
        name = name.strip()
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
            entry = ports.setdefault(base, [direction, -1, "bits"])
            entry[1] = max(entry[1], index)
        elif ranged:
            ports[name] = [direction, int(high), "whole"]
        else:
            ports[name] = [direction, -1, "scalar"]
if not ports:
    sys.exit(f"no ports found in {top}")

declarations = []
connections = []
for name, (direction, high, kind) in ports.items():
    width = f"[{high}:0] " if kind != "scalar" else ""
    declarations.append(f"  {direction} wire {width}{name}")
    if kind == "bits":
        for index in range(high + 1):
            connections.append(f"    .\\{name}[{index}] ({name}[{index}])")
    else:
        connections.append(f"    .{name} ({name})")

with open(target, "w") as handle:
    handle.write(text)
    handle.write(f"\nmodule {top} (\n" + ",\n".join(declarations) + "\n);\n\n")
    handle.write(f"  {inner} u_netlist (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
print(f"{top}: {len(ports)} ports wrapped")
