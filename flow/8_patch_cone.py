#!/usr/bin/env python3
"""Matches the switch and select register cone of a new synthesis against
release 1.1's final netlist, and writes the edits that patch it in, as JSON.

Usage: 8_patch_cone.py SYNTHESIS BASE_NETLIST OUT
"""
import glob
import gzip
import hashlib
import json
import os
import re
import sys

synthesis, base, target_file = sys.argv[1:4]

# PATCH BOUNDARY
# The switch, its three status registers at the top, the select register,
# its settle count with the reset synchronizer that restarts it, its ready
# flag and the select bit of its synchronizer. The gates and the merge keep
# their cells and are found by name.
SWITCH = re.compile(r"^(u_switch\.|(active_sb|silent_bi|silent_sb)\$)")
SELECT = "core_rate$_DFFE_PP_"
SETTLE = re.compile(r"^u_registers\.(settle(\\\[\d+\\\])?\$|u_settle_reset\.)")
READY = re.compile(r"^core_ready\$")
SYNC = re.compile(r"^u_registers\.u_core_sync\.")

# The select bit of the synchronizer reads active_sb in release 1.1 and
# CTRL.RATE from release 1.3 on.
SYNC_INPUTS = ("active_sb", "rate_cfg")

# Release 1.3 also carries release 1.2's STATUS snapshot fix, in which
# snapshot_done and snapshot_banks take their next-cycle values. These nine
# registers keep their cells and chain places, and only their input logic
# is patched.
SNAPSHOT = [f"u_registers.snapshot_banks\\[{bit}\\]$_SDFFE_PN0P_" for bit in range(8)]
SNAPSHOT.append("u_registers.snapshot_done$_SDFFE_PN0P_")
NAMED_GATES = ["u_switch.u_gate_bi_nand", "u_switch.u_gate_bi", "u_switch.u_gate_sb_nand",
               "u_switch.u_gate_sb", "u_switch.u_merge_nor", "u_switch.u_merge"]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC|fakeram)")
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3", "DFFHQNx4": "SDFHx4"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SCAN_PORT = re.compile(r"^scan_out\[\d+\]$")


def fail(message):
    sys.exit(f"8_patch_cone: {message}")


def function(master):
    match = re.match(r"^(.+?)x(p\d+|\d+(p\d+)?)f?_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else master


# PIN DIRECTIONS
# From the kit's and the SRAM's LEFs.
outputs_of = {}
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + [os.path.join(platform, "fakeram_256x128.lef")]
for lef in lefs:
    macro = pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs_of.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs_of[macro].add(re.sub(r"\[\d+\]$", "", pin))
if not outputs_of:
    fail(f"no cell LEF read under {platform}")


# NETLISTS
# Names are kept as the database spells them: an escaped identifier has its
# brackets escaped, and a bit of a bus is name[index].
def db_name(word):
    if word.startswith("\\"):
        return word[1:].replace("[", "\\[").replace("]", "\\]")
    return word


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^\s*assign\b", text, re.M):
            fail(f"{path}: assign statements are not handled")
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            if direction == "inout":
                fail(f"{path}: inout ports are not handled")
            bits = [""]
            if width:
                high, low = map(int, width.strip("[]").split(":"))
                bits = [f"[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            for name in names.replace(",", " ").split():
                for bit in bits:
                    (self.inputs if direction == "input" else self.outputs).add(db_name(name) + bit)
        self.cells = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in statement.findall(text):
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            if master not in outputs_of:
                fail(f"{path}: no LEF for {master} ({name})")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                expression = expression.strip()
                if not expression:
                    continue
                # A macro's buses are concatenations, most significant bit first.
                if expression.startswith("{"):
                    parts = [part.strip() for part in expression.strip("{}").split(",")]
                    for index, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{index}]"] = self.reference(part)
                else:
                    pins[pin] = self.reference(expression)
            self.cells[db_name(name)] = (master, pins)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs_of[master]:
                    if net in self.drivers:
                        fail(f"{path}: {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def rename(self, name, new_name):
        master, pins = self.cells.pop(name)
        self.cells[new_name] = (master, pins)
        for pin, net in pins.items():
            if self.drivers.get(net) == (name, pin):
                self.drivers[net] = (new_name, pin)
            loads = self.loads.get(net, [])
            if (name, pin) in loads:
                loads[loads.index((name, pin))] = (new_name, pin)

    def reference(self, expression):
        if re.fullmatch(r"1'b[01]", expression):
            return expression
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", expression)
        if not match:
            fail(f"{self.path}: pin expression not handled: {expression}")
        return db_name(match.group(1)) + (match.group(2) or "")

    def master(self, name):
        return self.cells[name][0]

    def is_output(self, name, pin):
        return re.sub(r"\[\d+\]$", "", pin) in outputs_of[self.master(name)]

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.master(name)))


# LOGIC VALUES
# Every net gets a value from a random simulation of 256 patterns, in which
# each register, macro output and port takes a pattern of its own, derived
# from its name. A net of the new synthesis and a base net with different
# values compute different functions, however synthesis and repair built
# them. Equal values only make a candidate, which the exact match below
# decides, so that the patch builds only logic that the base lacks.
WIDTH = 256
MASK = (1 << WIDTH) - 1
library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
functions = {}
for path in glob.glob(os.path.join(library, "asap7sc7p5t_*_LVT_SS_nldm_*.lib*")):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        cell = pin = None
        for line in handle:
            match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                if match.group(1) == "cell":
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", match.group(2))
                else:
                    pin = match.group(2)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = {"1": "MASK", "0": "0"}.get(expression.strip(), expression)
                functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
if not functions:
    fail(f"no cell functions read under {library}")


def pattern(*words):
    digest = hashlib.blake2b("/".join(words).encode(), digest_size=WIDTH // 8).digest()
    return int.from_bytes(digest, "big")


def simulate(netlist, leaf_names):
    values = {}

    def leaf(net):
        if net.startswith("1'b"):
            return MASK if net.endswith("1") else 0
        driver = netlist.drivers.get(net)
        if driver is None:
            if net in netlist.inputs:
                return pattern("port", net)
            return pattern("open", netlist.path, net)
        name, pin = driver
        master = netlist.master(name)
        if netlist.sequential(name):
            return pattern("register", leaf_names.get(name, name), pin)
        if (re.sub(r"_ASAP7_75t_\w+$", "", master), pin) not in functions:
            fail(f"{netlist.path}: no function for {master}/{pin}")
        return None

    for start in list(netlist.drivers) + list(netlist.inputs):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            name, pin = netlist.drivers[net]
            master, pins = netlist.cells[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items() if not netlist.is_output(name, input_pin)}
            waiting = [input_net for input_net in inputs.values() if input_net not in values]
            if waiting:
                if len(stack) > len(netlist.drivers):
                    fail(f"{netlist.path}: combinational loop through {name}")
                stack.extend(waiting)
                continue
            operands = {input_pin: values[input_net] for input_pin, input_net in inputs.items()}
            code = functions[(re.sub(r"_ASAP7_75t_\w+$", "", master), pin)]
            try:
                values[net] = eval(code, {"__builtins__": {}, "MASK": MASK}, operands) & MASK
            except NameError as error:
                fail(f"{netlist.path}: {name} ({master}) has an open input: {error}")
            stack.pop()
    return values


new = Netlist(synthesis)
old = Netlist(base)
# Synthesis numbers a few registers that lost their names (_69778_), and
# numbers them afresh each time. A first simulation gives them all one
# pattern, and a numbered register of the new synthesis is then paired
# with the base's that has the same inputs.
numbered = re.compile(r"^_\d+_$")


def numbered_registers(netlist):
    return sorted(name for name in netlist.cells if numbered.match(name) and netlist.sequential(name)
                  and not re.match(r"^(ICG|fakeram)", netlist.master(name)))


def input_values(netlist, values, name):
    return tuple(sorted((pin, values[net]) for pin, net in netlist.cells[name][1].items()
                        if not netlist.is_output(name, pin) and pin not in ("CLK", "SI", "SE")))


first_new = simulate(new, {name: "numbered" for name in numbered_registers(new)})
first_old = simulate(old, {name: "numbered" for name in numbered_registers(old)})
new_leaves, old_leaves = {}, {}
old_keys = {}
for name in numbered_registers(old):
    old_keys.setdefault(input_values(old, first_old, name), []).append(name)
for name in numbered_registers(new):
    partners = old_keys.get(input_values(new, first_new, name), [])
    if len(partners) == 1:
        new_leaves[name] = old_leaves[partners[0]] = "numbered" + partners[0]
new_value = simulate(new, new_leaves)
old_value = simulate(old, old_leaves)
paired = {name: old_name for name in new_leaves for old_name in old_leaves if new_leaves[name] == old_leaves[old_name]}
old_nets = {}
for net, value in old_value.items():
    old_nets.setdefault(value, []).append(net)

# Clock gates are named by number in each synthesis, so only flops count as
# registers by name.
def register(netlist, name):
    return netlist.sequential(name) and not re.match(r"^(ICG|fakeram)", netlist.master(name))


# BOUNDARY REGISTERS
# The first stage of the select bit's synchronizer reads active_sb or
# CTRL.RATE, and the second stage reads the first.
def boundary(netlist, values):
    names = {name for name in netlist.cells if (SWITCH.match(name) or SETTLE.match(name) or READY.match(name))
             and register(netlist, name)}
    names |= {name for name in NAMED_GATES if name in netlist.cells}
    for name in [SELECT] + SNAPSHOT:
        if name not in netlist.cells or not register(netlist, name):
            fail(f"{netlist.path}: no register {name}")
        names.add(name)
    missing = [net for net in SYNC_INPUTS if net not in values]
    if missing:
        fail(f"{netlist.path}: no net {missing[0]}")
    first = [name for name in netlist.cells if SYNC.match(name) and register(netlist, name) and
             values.get(netlist.cells[name][1].get("D")) in [values[net] for net in SYNC_INPUTS]]
    if len(first) != 1:
        fail(f"{netlist.path}: {len(first)} synchronizer stages read {' or '.join(SYNC_INPUTS)}, one expected")
    first_output = MASK ^ pattern("register", first[0], "QN")
    second = [name for name in netlist.cells if register(netlist, name) and
              values.get(netlist.cells[name][1].get("D")) == first_output]
    if len(second) != 1:
        fail(f"{netlist.path}: {len(second)} second synchronizer stages after {first[0]}, one expected")
    names |= {first[0], second[0]}
    missing = [name for name in NAMED_GATES if name not in names]
    if missing:
        fail(f"{netlist.path}: no gate or merge cell {missing[0]}")
    return names, second[0]


# The synchronizer's second stage is a chain flop, active_core in the base,
# which the new RTL calls rate_core. The new stage takes the base's name, so
# that it keeps the base's cell and chain place.
new_boundary, new_second = boundary(new, new_value)
old_boundary, old_second = boundary(old, old_value)
renamed = False
if new_second != old_second:
    if old_second in new.cells:
        fail(f"{old_second} is in the new synthesis beside the synchronizer stage {new_second}")
    new.rename(new_second, old_second)
    new_boundary = (new_boundary - {new_second}) | {old_second}
    renamed = True

# Synthesis names a register after its signal and its cell type, and the
# type changes with the register's reset and enable logic (settle went from
# $_SDFFE_PN1P_ to $_SDFFE_PP1P_ when it gained a second reset). A boundary
# register of the new synthesis takes the base's name for the same signal,
# so that it keeps the base's cell and chain place.
def signal(name):
    return name.rsplit("$", 1)[0]


for name in sorted(new_boundary - old_boundary):
    if name in old.cells or not register(new, name):
        continue
    partners = [old_name for old_name in old_boundary - new_boundary
                if signal(old_name) == signal(name) and old_name not in new.cells]
    if len(partners) == 1:
        new.rename(name, partners[0])
        new_boundary = (new_boundary - {name}) | {partners[0]}
        renamed = True
if renamed:
    new_value = simulate(new, new_leaves)
for name in sorted(new_boundary & old_boundary):
    if name in NAMED_GATES and new.master(name) != old.master(name):
        fail(f"{name} is {new.master(name)} in the new synthesis and {old.master(name)} in the base")

# OUTSIDE THE BOUNDARY
# Every other register and every output must be the base's, with the same
# values, since the patch carries only the boundary's logic. A value that
# differs is a real difference, and one that agrees is left to equivalence.
# Scan outputs differ, because the base's chains drive them.
changed_outside = []
for name in sorted(new.cells):
    if not register(new, name) or name in new_boundary:
        continue
    base_name = paired.get(name, name)
    if base_name not in old.cells:
        fail(f"register {name} is new outside the patch boundary")
    if input_values(new, new_value, name) != input_values(old, old_value, base_name):
        changed_outside.append(name)
if changed_outside:
    fail(f"the new synthesis changes the inputs of {len(changed_outside)} registers outside the patch boundary: "
         + ", ".join(changed_outside[:5]))
for name in sorted(old.cells):
    if register(old, name) and name not in old_boundary and name not in new.cells and name not in paired.values():
        fail(f"register {name} of the base is not in the new synthesis")
changed_ports = [port for port in sorted(new.outputs) if not SCAN_PORT.match(port)
                 and new_value.get(port) != old_value.get(port)]
if changed_ports:
    fail(f"the new synthesis changes {len(changed_ports)} outputs: " + ", ".join(changed_ports[:5]))

# EXACT MATCH
# Two nets with one simulated value can still differ where the patterns
# never reach: with a changed settle compare, the new select input, whose
# SWITCH term is rare, simulated equal to the select register's own output.
# A base net therefore stands in for new logic only when both have the same
# inputs, at most SUPPORT_LIMIT of them, and the same full truth table over
# them. Other logic is built from the new synthesis.
SUPPORT_LIMIT = 24


def leaf_key(netlist, leaves, net):
    if net.startswith("1'b"):
        return ()
    driver = netlist.drivers.get(net)
    if driver is None:
        return ("port", net) if net in netlist.inputs else ("open", netlist.path, net)
    name, pin = driver
    if netlist.sequential(name):
        return ("register", leaves.get(name, name), pin)
    return None


def support(netlist, leaves, net, memo):
    if net in memo:
        return memo[net]
    stack, seen, found = [net], set(), set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = leaf_key(netlist, leaves, current)
        if key is not None:
            if key:
                found.add(key)
            if len(found) > SUPPORT_LIMIT:
                memo[net] = None
                return None
            continue
        name, _ = netlist.drivers[current]
        stack.extend(input_net for pin, input_net in netlist.cells[name][1].items() if not netlist.is_output(name, pin))
    memo[net] = frozenset(found)
    return memo[net]


# Bit j of a table is the function at input pattern j, so input i is the
# table whose bit j is bit i of j.
def input_table(index, count):
    size = max(1, (1 << count) // 8)
    if index < 3:
        data = bytes([(0xAA, 0xCC, 0xF0)[index]]) * size
    else:
        run = 1 << (index - 3)
        data = (bytes(run) + b"\xff" * run) * (size // (2 * run))
    return int.from_bytes(data, "little") & ((1 << (1 << count)) - 1)


def truth_table(netlist, leaves, net, order):
    full = (1 << (1 << len(order))) - 1
    variables = {key: input_table(index, len(order)) for index, key in enumerate(order)}
    values = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        key = leaf_key(netlist, leaves, current)
        if key is not None:
            values[current] = variables[key] if key else (full if current.endswith("1") else 0)
            stack.pop()
            continue
        name, pin = netlist.drivers[current]
        master, pins = netlist.cells[name]
        inputs = {input_pin: input_net for input_pin, input_net in pins.items() if not netlist.is_output(name, input_pin)}
        waiting = [input_net for input_net in inputs.values() if input_net not in values]
        if waiting:
            stack.extend(waiting)
            continue
        code = functions[(re.sub(r"_ASAP7_75t_\w+$", "", master), pin)]
        operands = {input_pin: values[input_net] for input_pin, input_net in inputs.items()}
        values[current] = eval(code, {"__builtins__": {}, "MASK": full}, operands) & full
        stack.pop()
    return values[net]


new_support, old_support = {}, {}


def same_logic(new_net_name, old_net_name):
    if new_value[new_net_name] != old_value.get(old_net_name):
        return False
    inputs = support(new, new_leaves, new_net_name, new_support)
    if inputs is None or inputs != support(old, old_leaves, old_net_name, old_support):
        return False
    order = sorted(inputs)
    return truth_table(new, new_leaves, new_net_name, order) == truth_table(old, old_leaves, old_net_name, order)


def constant(net):
    return support(new, new_leaves, net, new_support) == frozenset()


def base_matches(net):
    return [candidate for candidate in old_nets.get(new_value[net], []) if same_logic(net, candidate)]


# BASE CONE
# Every base cell from the boundary back through logic to a register, a
# port or a macro. Only these cells may be removed.
old_cone = set(old_boundary)
work = list(old_cone)
while work:
    name = work.pop()
    for pin, net in old.cells[name][1].items():
        if old.is_output(name, pin) or pin == "CLK":
            continue
        driver = old.drivers.get(net)
        if driver and driver[0] not in old_cone and not old.sequential(driver[0]):
            old_cone.add(driver[0])
            work.append(driver[0])

# NEW CONE
# From the boundary back through every net whose logic the base lacks. A
# net of the same value in the base is used as it is, so only changed
# logic is built. A register of the new synthesis that the base lacks is
# new logic in the cone and joins it.
group = {}
for name in new_boundary:
    group[name] = "u_switch" if SWITCH.match(name) or name in NAMED_GATES else "u_registers"
cone = set(new_boundary)
work = sorted(cone)
while work:
    name = work.pop()
    for pin, net in sorted(new.cells[name][1].items()):
        if new.is_output(name, pin) or pin == "CLK" or net.startswith("1'b"):
            continue
        if constant(net) or base_matches(net):
            continue
        driver = new.drivers.get(net)
        if driver is None:
            fail(f"{name}/{pin} reads {net}, which nothing drives")
        source = driver[0]
        if source in cone:
            continue
        if register(new, source) and source in old.cells:
            fail(f"{name}/{pin} reads {source}/{driver[1]}, which has no net in the base")
        if re.match(r"^(ICG|fakeram)", new.master(source)):
            fail(f"{name}/{pin} reads {source} ({new.master(source)}), which the patch does not handle")
        cone.add(source)
        group[source] = group[name]
        work.append(source)

# NETS OF THE BASE
# Of several base nets with one value, a pin keeps the net it has, or
# takes one that the base's cone reads, or else the driver's own net
# rather than a buffered copy. A port's own net comes last, because every
# input port drives a single buffer, and new logic on the port net would
# meet the port with nothing between.
def base_net(net, current=None):
    candidates = base_matches(net)
    if current in candidates:
        return current

    def rank(net):
        readers = [load for load, _ in old.loads.get(net, [])]
        driver = old.drivers.get(net)
        buffered = driver is not None and function(old.master(driver[0])) in BUFFERS
        return (net in old.inputs, not any(reader in old_cone for reader in readers), buffered, net)
    chosen = min(candidates, key=rank)
    if chosen in old.inputs:
        fail(f"{net} of the new synthesis matches only the port net {chosen}, which has no buffered copy in the base")
    return chosen


# EDITS
old_net_names = set(old.drivers) | set(old.loads) | old.inputs | old.outputs
new_net_names = {}


def new_net(net, owner):
    if net not in new_net_names:
        name = net if net.startswith("u_") else f"{group[owner]}.eco{net}"
        while name in old_net_names or name in new_net_names.values():
            name += "_eco"
        new_net_names[net] = name
    return new_net_names[net]


def target(net, owner, current=None):
    if constant(net):
        return {"tie": int(new_value[net] == MASK)}
    if base_matches(net):
        return {"net": base_net(net, current)}
    return {"new": new_net(net, owner)}


def compatible(name):
    new_master, old_master = new.master(name), old.master(name)
    if new_master == old_master or function(new_master) == function(old_master):
        return True
    twin = re.match(r"^(DFFHQNx\d+)(_ASAP7_75t_\w+)$", new_master)
    return bool(twin and twin.group(1) in SCAN_TWIN and old_master.startswith(SCAN_TWIN[twin.group(1)] + "_"))


def chain_flop(name):
    return "SI" in old.cells[name][1]


kept, added, removed = set(), {}, set()
connections = []
clock_nets = {}
for name in sorted(cone):
    if name in old.cells and (register(new, name) or name in NAMED_GATES):
        if compatible(name):
            kept.add(name)
            continue
        if chain_flop(name):
            fail(f"chain flop {name} changes from {old.master(name)} to {new.master(name)}; the chains are frozen")
        removed.add(name)
    if register(new, name) or name in NAMED_GATES:
        instance = name
    else:
        instance = f"{group[name]}.eco{name}"
        while instance in old.cells or instance in added:
            instance += "_1"
    added[name] = instance

# Clock pins: a new register takes the base clock leaf of the kept
# registers on its clock that its input logic reads, or else of those that
# its output logic reaches (through new registers too), or else the leaf
# that most kept registers on its clock have. The select register's flops
# and the snapshot registers hang on different leaves of clk_core. The settle
# count's reset synchronizer reads no register and drives the settle count
# and core_ready: on t23 it took the most common leaf, far from its place,
# and its clock pins had 130.6 ps of slew.
for name in kept:
    clock = new.cells[name][1].get("CLK")
    if clock and "CLK" in old.cells[name][1]:
        clock_nets.setdefault(clock, []).append(old.cells[name][1]["CLK"])


def fanin_registers(name):
    found, seen = set(), set()
    stack = [net for pin, net in new.cells[name][1].items() if not new.is_output(name, pin) and pin != "CLK"]
    while stack:
        net = stack.pop()
        if net in seen or net not in new.drivers:
            continue
        seen.add(net)
        source = new.drivers[net][0]
        if register(new, source):
            found.add(source)
        else:
            stack.extend(input_net for pin, input_net in new.cells[source][1].items() if not new.is_output(source, pin))
    return found


def fanout_registers(name):
    found, seen = set(), set()
    stack = [net for pin, net in new.cells[name][1].items() if new.is_output(name, pin)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in new.loads.get(net, []):
            if pin == "CLK":
                continue
            if register(new, load) and load in kept:
                found.add(load)
            elif (register(new, load) and load in added) or not new.sequential(load):
                stack.extend(output for output_pin, output in new.cells[load][1].items() if new.is_output(load, output_pin))
    return found


def kept_leaves(sources, net):
    return [old.cells[source][1]["CLK"] for source in sorted(sources)
            if source in kept and new.cells[source][1].get("CLK") == net and "CLK" in old.cells[source][1]]


def clock_net(name, net):
    nets = kept_leaves(fanin_registers(name), net) or kept_leaves(fanout_registers(name), net) or clock_nets.get(net)
    if not nets:
        fail(f"new register {name} is clocked by {net}, on which no kept register is")
    return max(sorted(set(nets)), key=nets.count)


changed = {}
for name in sorted(kept):
    for pin, net in sorted(new.cells[name][1].items()):
        if new.is_output(name, pin) or pin == "CLK":
            continue
        current = old.cells[name][1].get(pin)
        if current is not None and same_logic(net, current):
            continue
        connections.append([name, pin, target(net, name, current)])
        changed.setdefault(name, []).append(pin)
        if current is not None:
            old.loads[current].remove((name, pin))
    missing = [pin for pin in old.cells[name][1] if pin not in new.cells[name][1] and not old.is_output(name, pin)
               and pin not in ("SI", "SE")]
    if missing:
        fail(f"{name}/{missing[0]} is connected in the base and not in the new synthesis")

for name, instance in sorted(added.items()):
    for pin, net in sorted(new.cells[name][1].items()):
        if pin == "CLK" and new.sequential(name):
            connections.append([instance, pin, {"net": clock_net(name, net)}])
            continue
        if new.is_output(name, pin):
            if name in removed and pin in old.cells[name][1]:
                connections.append([instance, pin, {"net": old.cells[name][1][pin]}])
            else:
                connections.append([instance, pin, {"new": new_net(net, name)}])
            continue
        connections.append([instance, pin, target(net, name)])

# REMOVED CELLS
# Base cells of the cone that nothing reads any more, and boundary
# registers that the new synthesis lacks. A base net that a new or changed
# pin takes counts as read, so that its driver stays.
for instance, pin, wanted in connections:
    if "net" in wanted:
        old.loads.setdefault(wanted["net"], []).append((instance, pin))
for name in old_boundary - new_boundary:
    if chain_flop(name):
        fail(f"chain flop {name} is not in the new synthesis; the chains are frozen")
    removed.add(name)
sweep = True
while sweep:
    sweep = False
    for name in sorted(old_cone - removed):
        outputs = [net for pin, net in old.cells[name][1].items() if old.is_output(name, pin)]
        if name in kept or (register(old, name) and name in new.cells):
            continue
        if any(old.loads.get(net) for net in outputs) or any(net in old.outputs for net in outputs):
            continue
        removed.add(name)
        sweep = True
    for name in removed:
        for pin, net in old.cells[name][1].items():
            if not old.is_output(name, pin) and (name, pin) in old.loads.get(net, []):
                old.loads[net].remove((name, pin))
for name in sorted(removed):
    for pin, net in old.cells[name][1].items():
        readers = [load for load in old.loads.get(net, []) if load[0] not in removed] if old.is_output(name, pin) else []
        if readers and not any(cell == name for cell, _, _ in connections):
            fail(f"{name} goes, but {readers[0][0]}/{readers[0][1]} still reads {net}")

result = {
    "synthesis": synthesis,
    "base": base,
    "removed": sorted(removed),
    "added": [{"name": instance, "master": new.master(name), "synthesis": name,
               "register": register(new, name)} for name, instance in sorted(added.items())],
    "kept": {name: pins for name, pins in sorted(changed.items())},
    "connections": connections,
}
with open(target_file, "w") as handle:
    json.dump(result, handle, indent=1)
registers = sum(1 for name in added if register(new, name))
print(f"patch cone: {len(cone)} cells of the new synthesis, {len(kept)} kept by name "
      f"({len(changed)} with changed pins), {len(added)} added ({registers} registers), {len(removed)} removed")
