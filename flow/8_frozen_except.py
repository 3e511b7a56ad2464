#!/usr/bin/env python3
"""Writes the [frozen] exceptions of the switch patch into the sign-off configuration."""
import re
import sys

changes, config = sys.argv[1:3]

names = []
with open(changes) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "removed":
            names.append(fields[1])
        elif fields[0] in ("added", "kept") and fields[-1] == "clock":
            names.append(fields[1])
names = [name.replace("\\", "") for name in names]

with open(config) as handle:
    text = handle.read()
if names:
    lines = ",\n".join(f'  "{name}"' for name in sorted(names))
    replacement = f"except = [\n{lines},\n]"
else:
    replacement = "except = []"
text, count = re.subn(r"(?ms)^except = \[.*?^\]|^except = \[\]", replacement, text)
if count != 1:
    sys.exit(f"{config}: {count} except lists found, one expected")
with open(config, "w") as handle:
    handle.write(text)
print(f"{config}: {len(names)} names under [frozen] except")
