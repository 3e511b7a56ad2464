#!/usr/bin/env python3
"""Writes the scan chain list of the switch ECO.

Release 1.1's list stays as it is for every chain. The patch
(flow/8_1_patch.tcl) can remove flops that are off the chains, which then
leave the list, and adds flops, which join it as left off the chains, as
every switch flop is. A chain flop that the patch removed stops the script,
since the chains are frozen; the flops that it keeps keep their places.

Usage: 8_chains.py BASE_CHAINS PATCH_CHANGES OUT
"""
import re
import sys

base, changes, out = sys.argv[1:4]
FLOP = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
SWITCH = re.compile(r"^(u_switch\.|(active_sb|silent_bi|silent_sb)\$)")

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

lines, dropped, chain_flops = [], 0, 0
with open(base) as handle:
    for number, line in enumerate(handle, 1):
        text = line.rstrip("\n")
        member = re.match(r"^\s+(\S+)$", text)
        off = re.match(r"^off (\S+) ", text)
        if text.startswith("# Written by flow/8_chains.py"):
            continue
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

lines.insert(0, "# Written by flow/8_chains.py from release 1.1's list and the switch patch's changes.")
for name in sorted(added):
    lines.append(f"off {name} {'clock switch' if SWITCH.match(name) else 'select register'}")
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{out}: {chain_flops} chain flops kept, {dropped} flops off the chains dropped, {len(added)} new flops left off")
