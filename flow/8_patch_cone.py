#!/usr/bin/env python3
"""Cuts the clock switch's cone out of a synthesized netlist, as JSON."""
import json
import re
import sys

source, target = sys.argv[1:3]

# The switch's registers and cells, and the nets where it meets the rest of
# the block. Its three status registers are named at the top by the nets
# they drive.
SWITCH_CELL = re.compile(r"^(u_switch\.|(active_sb|silent_bi|silent_sb)\$)")
INPUTS = ["clk_bi_selected", "clk_sb_selected", "rst_core_n", "test_mode", "rate_cfg", "core_rate", "core_rst_n"]
OUTPUTS = ["active_sb", "silent_bi", "silent_sb"]
# clk_core leaves by the merge gate, which keeps its output net.
MERGE = "u_switch.u_merge"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
TIE = {"TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 0}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out[")

with open(source) as handle:
    text = handle.read()
if re.search(r"^\s*assign\b", text, re.M):
    sys.exit(f"{source}: assign statements are not handled")

# NETLIST
identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
reference = rf"({identifier})\s*(\[\d+\])?"


def net_key(expression):
    expression = expression.strip()
    match = re.fullmatch(rf"{reference}", expression)
    if not match:
        if re.fullmatch(r"1'b[01]", expression):
            return expression
        sys.exit(f"{source}: pin expression not handled: {expression}")
    name = match.group(1).lstrip("\\")
    return name + (match.group(2) or "")


cells = {}
pattern = re.compile(rf"^\s*(\w+)\s+({identifier})\s*\((.*?)\);", re.M | re.S)
for master, name, body in pattern.findall(text):
    if master in ("module", "input", "output", "wire"):
        continue
    name = name.lstrip("\\")
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
        expression = expression.strip()
        if not expression:
            continue
        # An SRAM's buses are concatenations, most significant bit first.
        if expression.startswith("{"):
            bits = [part for part in expression.strip("{}").split(",")]
            for index, part in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net_key(part)
        else:
            pins[pin] = net_key(expression)
    cells[name] = (master, pins)

drivers = {}
loads = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if is_output(pin):
            if net in drivers:
                sys.exit(f"{source}: {net} has two drivers")
            drivers[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))

# CONE
# Back from every input of the switch's cells through logic, up to a
# register, a port or one of the switch's input nets.
seeds = [name for name in cells if SWITCH_CELL.match(name) and cells[name][0] not in TIE]
for net in INPUTS + OUTPUTS:
    if net not in drivers and net not in ("rst_core_n", "test_mode"):
        sys.exit(f"{source}: switch net {net} not found")
cone = set(seeds) | {drivers[net] for net in OUTPUTS}
work = list(cone)
while work:
    master, pins = cells[work.pop()]
    for pin, net in pins.items():
        if is_output(pin) or net in INPUTS or net.startswith("1'b"):
            continue
        driver = drivers.get(net)
        if driver is None or driver in cone:
            continue
        driver_master = cells[driver][0]
        if SEQUENTIAL.match(driver_master) or driver_master in TIE:
            continue
        cone.add(driver)
        work.append(driver)

# NETS
nets = {}
for name in cone:
    for pin, net in cells[name][1].items():
        if net in nets:
            continue
        driver = drivers.get(net)
        if net in INPUTS or net in OUTPUTS:
            nets[net] = {"kind": "boundary"}
        elif driver == MERGE:
            nets[net] = {"kind": "unchanged"}
        elif net.startswith("1'b"):
            nets[net] = {"kind": "const", "value": int(net[-1])}
        elif driver is not None and cells[driver][0] in TIE:
            nets[net] = {"kind": "const", "value": TIE[cells[driver][0]]}
        elif driver is None or driver not in cone:
            sys.exit(f"{source}: {name}/{pin} reads {net}, which the switch does not drive")
        else:
            outside = [load for load in loads.get(net, []) if load[0] not in cone]
            if outside:
                sys.exit(f"{source}: {net} leaves the switch at {outside[0][0]}/{outside[0][1]}")
            nets[net] = {"kind": "internal"}

result = {
    "source": source,
    "cells": [{"name": name, "master": cells[name][0], "seed": name in seeds} for name in sorted(cone)],
    "pins": [[name, pin, net] for name in sorted(cone) for pin, net in sorted(cells[name][1].items())],
    "nets": nets,
}
with open(target, "w") as handle:
    json.dump(result, handle, indent=1)
count = sum(1 for cell in result["cells"] if SEQUENTIAL.match(cell["master"]))
print(f"switch cone: {len(cone)} cells, {count} registers, {len(nets)} nets")
