#!/usr/bin/env python3
"""Writes the scan chain list of the switch ECO.

Release 1.0's list (flow/6_1_stitch.tcl) stays as it is for every chain. The
patch (flow/8_1_patch.tcl) removes the old switch's flops, which leave the
list, and adds the new switch's flops, which join it as left off the chains,
as every switch flop is. A chain flop that the patch removed or added stops
the script, since the chains are frozen.

Usage: 8_chains.py BASE_CHAINS PATCH_CHANGES OUT
"""
import re
import sys

base, changes, out = sys.argv[1:4]
FLOP = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")

removed, added = set(), []
with open(changes) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "removed" and len(fields) == 2:
            removed.add(fields[1].replace("\\", ""))
        elif kind == "added" and len(fields) == 4:
            if FLOP.match(fields[2]):
                added.append(fields[1].replace("\\", ""))
        elif kind in ("filler", "net") and len(fields) == 2:
            pass
        elif kind == "kept" and len(fields) == 3:
            pass
        else:
            sys.exit(f"{changes}:{number}: unparsed line: {line.rstrip()}")
if not added:
    sys.exit(f"{changes}: the patch adds no flop")

lines, dropped, chain_flops = [], 0, 0
with open(base) as handle:
    for number, line in enumerate(handle, 1):
        text = line.rstrip("\n")
        member = re.match(r"^\s+(\S+)$", text)
        off = re.match(r"^off (\S+) ", text)
        if member:
            chain_flops += 1
            if member.group(1) in removed:
                sys.exit(f"{base}:{number}: chain flop {member.group(1)} removed by the patch")
        elif off:
            if off.group(1) in removed:
                dropped += 1
                continue
        elif not re.match(r"^(#.*|chain \d+ \S+ \d+)?$", text):
            sys.exit(f"{base}:{number}: unparsed line: {text}")
        lines.append(text)
if chain_flops == 0:
    sys.exit(f"{base}: no chain flop read")

lines.insert(0, "# Written by flow/8_chains.py from release 1.0's list and the switch patch's changes.")
for name in sorted(added):
    lines.append(f"off {name} clock switch")
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{out}: {chain_flops} chain flops kept, {dropped} old switch flops dropped, {len(added)} new switch flops left off")
