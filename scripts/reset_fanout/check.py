#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

SCRIPT = pathlib.Path(__file__).resolve().parent / "tie.tcl"
TIME_LIMIT = 110

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
ARITHMETIC = {"$add", "$sub", "$neg", "$mul"}
WHOLE = {"$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr",
         "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
         "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
         "$reduce_xnor", "$reduce_bool", "$bmux", "$demux", "$tribuf", "$lut", "$sop", "$alu",
         "$lcu", "$macc", "$fa", "$bweqx"}
SINKS = {"$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo"}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")
CLOCK_PINS = {"CLK", "clk", "C"}
PER_BIT_PINS = {"D", "AD", "SET", "CLR"}


class CheckError(Exception):
    pass


def finish(lines, verdict, status):
    for line in lines:
        print(line)
    print(verdict)
    sys.exit(status)


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    raise CheckError(f"parameter {name} of a {cell['type']} cell reads '{value}'")


# NETLIST
class Netlist:
    def __init__(self, path, top):
        try:
            modules = json.loads(path.read_text())["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"{path.name}: {error}")
        if top not in modules:
            raise CheckError(f"{path.name}: no module {top}")
        module = modules[top]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.driver = {}
        self.readers = {}
        self.gated_clocks = {}
        for name, cell in self.cells.items():
            if "port_directions" not in cell and cell["type"] not in SINKS:
                raise CheckError(f"{path.name}: cell {name} ({cell['type']}) has no port directions")
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port, "input")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers.setdefault(bit, []).append((name, port, index))
            if self.is_clock_gate(cell):
                self.gated_clocks[cell["connections"]["GCLK"][0]] = name
        self.flops = {name for name, cell in self.cells.items() if cell["type"] in FLOPS}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind.startswith("$mem") or kind == "$meminit":
                raise CheckError(f"{path.name}: memory cell {name} was not mapped to flops")
            if kind.startswith("$_") or (kind.startswith("$") and kind not in FLOPS | BITWISE
                                          | ARITHMETIC | WHOLE | SINKS | {"$mux", "$pmux", "$bwmux"}):
                raise CheckError(f"{path.name}: cell {name} of type {kind} is not understood")

    @staticmethod
    def is_clock_gate(cell):
        return cell["type"].startswith("ICG") and {"CLK", "ENA", "SE", "GCLK"} <= set(cell["connections"])

    def is_state(self, name):
        cell = self.cells[name]
        if cell["type"] in FLOPS:
            return True
        return not cell["type"].startswith("$") and bool(CLOCK_PINS & set(cell["connections"]))

    def outputs(self, cell):
        return [port for port, direction in cell["port_directions"].items() if direction == "output"]

    # Input bits that one output bit of a combinational cell depends on
    def inputs(self, name, port, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in BITWISE:
            found = []
            for source in ("A", "B"):
                bits = connections.get(source, [])
                if index < len(bits):
                    found.append(bits[index])
                elif bits and parameter(cell, source + "_SIGNED"):
                    found.append(bits[-1])
            return found
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]]
        if kind == "$pmux":
            width = len(connections["A"])
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        if kind in ARITHMETIC:
            found = []
            for source in ("A", "B"):
                found += connections.get(source, [])[:index + 1]
            return found
        found = []
        for other, direction in cell["port_directions"].items():
            if direction != "output":
                found += connections[other]
        return found

    def forward(self, bit):
        found = []
        for name, port, index in self.readers.get(bit, []):
            cell = self.cells[name]
            if cell["type"] in SINKS or self.is_state(name) or self.is_clock_gate(cell):
                continue
            for output in self.outputs(cell):
                for position, target in enumerate(cell["connections"][output]):
                    if isinstance(target, int) and bit in self.inputs(name, output, position):
                        found.append(target)
        return found

    def flop_name(self, name):
        cleaned = name
        if cleaned.startswith("$flatten"):
            cleaned = cleaned[len("$flatten"):]
        if cleaned.startswith("$memory"):
            cleaned = re.sub(r"\$\d+$", "", cleaned[len("$memory"):])
        cleaned = cleaned.replace("$driver$", "").replace("\\", "")
        if "$" not in cleaned:
            return cleaned
        bits = set(self.cells[name]["connections"]["Q"])
        public = [net for net, entry in self.netnames.items()
                  if not entry.get("hide_name") and bits <= set(entry["bits"])]
        return min(public, key=lambda net: (net.count("."), len(net))) if public else name


# FANOUT
# Flop bits reached from the reset output through logic. A clock gate on the
# way counts as the enable of every flop that it clocks.
def fanout(netlist, reset_bit):
    reached = {}
    macros = set()

    def reach(flop, pin, index=None):
        width = len(netlist.cells[flop]["connections"]["Q"])
        for bit in range(width) if index is None else [index]:
            reached.setdefault(flop, {}).setdefault(bit, set()).add(pin)

    seen = {reset_bit}
    queue = [reset_bit]
    while queue:
        bit = queue.pop()
        for name, port, index in netlist.readers.get(bit, []):
            cell = netlist.cells[name]
            if netlist.is_clock_gate(cell):
                gated = cell["connections"]["GCLK"][0]
                for flop in netlist.flops:
                    if netlist.cells[flop]["connections"].get("CLK", [None])[0] == gated:
                        reach(flop, "gate")
            elif cell["type"] in FLOPS:
                reach(flop=name, pin=port, index=index if port in PER_BIT_PINS else None)
            elif netlist.is_state(name):
                macros.add(name)
        for target in netlist.forward(bit):
            if target not in seen:
                seen.add(target)
                queue.append(target)
    return reached, macros


def active(value, polarity):
    return value in ("0", "1") and int(value) == polarity


def inactive(value, polarity):
    return value in ("0", "1") and int(value) != polarity


# NEXT STATE UNDER RESET
# Returns the input bits that one flop bit's next state reads with the reset
# held, and whether the bit can also hold its own state (an enable or a clock
# gate that can be closed).
def next_state_inputs(netlist, name, bit):
    cell = netlist.cells[name]
    connections = cell["connections"]
    kind = cell["type"]
    inputs = []
    holds = False

    # Asynchronous clear, set or load held active
    for pin in ASYNC_PINS:
        if pin not in connections:
            continue
        polarity = parameter(cell, pin + "_POLARITY", 1)
        value = connections[pin][bit if pin in PER_BIT_PINS else 0]
        if active(value, polarity):
            if pin == "ALOAD":
                return [connections["AD"][bit]], False
            return [], False
        if not inactive(value, polarity):
            inputs.append(value)
            if pin == "ALOAD":
                inputs.append(connections["AD"][bit])

    # Synchronous reset held active
    if "SRST" in connections:
        polarity = parameter(cell, "SRST_POLARITY", 1)
        value = connections["SRST"][0]
        if active(value, polarity) and kind != "$sdffce":
            return inputs, False
        if not inactive(value, polarity):
            inputs.append(value)

    # Enable
    if "EN" in connections:
        polarity = parameter(cell, "EN_POLARITY", 1)
        value = connections["EN"][0]
        if inactive(value, polarity):
            return inputs, True
        if not active(value, polarity):
            inputs.append(value)
            holds = True

    # Clock gate in front of the flop, open on either enable
    clock = connections.get("CLK", [None])[0]
    if clock in netlist.gated_clocks:
        gate = netlist.cells[netlist.gated_clocks[clock]]["connections"]
        enables = [gate["ENA"][0], gate["SE"][0]]
        if all(inactive(value, 1) for value in enables):
            return inputs, True
        if not any(active(value, 1) for value in enables):
            inputs += enables
            holds = True

    inputs.append(connections["D"][bit])
    return inputs, holds


# State bits that the given bits read through logic, as (cell, Q bit)
def cone(netlist, bits):
    sources = set()
    seen = set()
    queue = [bit for bit in bits if isinstance(bit, int)]
    while queue:
        bit = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit not in netlist.driver:
            continue
        name, port, index = netlist.driver[bit]
        if netlist.is_state(name) or netlist.is_clock_gate(netlist.cells[name]):
            sources.add((name, index))
            continue
        queue += [value for value in netlist.inputs(name, port, index) if isinstance(value, int)]
    return sources


# CHECK
def reset_outputs(netlist):
    found = {}
    for net, entry in netlist.netnames.items():
        if "reset_sync_output" in entry.get("attributes", {}):
            if len(entry["bits"]) != 1 or not isinstance(entry["bits"][0], int):
                raise CheckError(f"reset synchronizer output {net} is not a single net")
            found[net] = entry["bits"][0]
    return found


# The name of the output in the scope that instantiates the synchronizer
def scope_name(netlist, net, bit):
    instance = net.rsplit(".", 1)[0]
    parent = instance.rsplit(".", 1)[0] + "." if "." in instance else ""
    names = [name for name, entry in netlist.netnames.items()
             if entry["bits"] == [bit] and name.startswith(parent)
             and "." not in name[len(parent):] and not entry.get("hide_name")]
    return min(names) if names else net


def check(build, top):
    base = Netlist(build / "base.json", top)
    outputs = reset_outputs(base)
    if not outputs:
        raise CheckError(f"no sinc_reset_sync output found in {top}")
    listing = {}
    for line in (build / "tied.list").read_text().splitlines():
        file_name, net = line.split()
        listing[net] = build / file_name
    if set(listing) != set(outputs):
        raise CheckError("tied netlists do not match the reset synchronizer outputs")

    lines = []
    report = []
    violations = 0
    for net in sorted(outputs, key=lambda net: scope_name(base, net, outputs[net])):
        label = scope_name(base, net, outputs[net])
        reached, macros = fanout(base, outputs[net])
        tied = Netlist(listing[net], top)
        # A tied output loses its name to the constant, and one left driven keeps it.
        if tied.netnames.get(net, {"bits": ["0"]})["bits"] != ["0"]:
            raise CheckError(f"{label} is not tied low in {listing[net].name}")
        missing = [name for name in reached if name not in tied.cells]
        if missing:
            raise CheckError(f"flop {missing[0]} is missing from the netlist with {label} tied")
        report.append(f"{label}: {len(reached)} flops, {len(macros)} macros in fanout")
        for name in sorted(macros):
            lines.append(f"reset_fanout {label}: {base.flop_name(name)} macro")
            report.append(f"  {base.flop_name(name)} macro not cleared")
            violations += 1
        for name in sorted(reached, key=base.flop_name):
            bits = reached[name]
            flop = base.cells[name]["connections"]
            pins = ",".join(sorted(set().union(*bits.values())))
            direct = [pin for pin in ASYNC_PINS if flop.get(pin) == [outputs[net]]]
            if direct:
                report.append(f"  {base.flop_name(name)} cleared on {direct[0]}")
                continue
            sources = set()
            for bit in bits:
                inputs, holds = next_state_inputs(tied, name, bit)
                sources |= {source for source, index in cone(tied, inputs)
                            if index in reached.get(source, {})}
                if holds:
                    sources.add(name)
            if not sources:
                report.append(f"  {base.flop_name(name)} cleared through {pins}")
                continue
            if name in sources:
                reason = "held"
            else:
                others = sorted(base.flop_name(source) for source in sources)
                reason = "follows " + ", ".join(others[:4]) + (f" and {len(others) - 4} more" if len(others) > 4 else "")
            lines.append(f"reset_fanout {label}: {base.flop_name(name)} {reason}")
            report.append(f"  {base.flop_name(name)} {reason} (reached through {pins})")
            violations += 1
    return lines, report, violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="design file with top and files")
    parser.add_argument("--top")
    parser.add_argument("--build", required=True)
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()

    try:
        if arguments.design:
            design_path = pathlib.Path(arguments.design)
            design = json.loads(design_path.read_text())
            top = design["top"]
            files = [str(design_path.parent / name) for name in design["files"]]
        else:
            top = arguments.top
            files = arguments.files
        if not top or not files:
            raise CheckError("no top or no RTL files given")
        for name in files:
            if not os.path.isfile(name):
                raise CheckError(f"missing file {name}")

        build = pathlib.Path(arguments.build)
        build.mkdir(parents=True, exist_ok=True)
        for old in list(build.glob("tied*")) + [build / "base.json"]:
            if old.exists():
                old.unlink()

        start = time.monotonic()
        environment = dict(os.environ, TMPDIR="/tmp", BUILD_DIR=str(build), TOP=top, RTL_FILES=" ".join(files))
        log = build / "yosys.log"
        with open(log, "w") as handle:
            result = subprocess.run(["yosys", "-c", str(SCRIPT)], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        if result.returncode != 0:
            tail = log.read_text().splitlines()[-15:]
            raise CheckError("yosys failed:\n" + "\n".join(tail))

        lines, report, violations = check(build, top)
        (build / "reset_fanout.rpt").write_text("\n".join(report) + "\n")
        print(f"reset_fanout: {time.monotonic() - start:.1f} s, report in {build / 'reset_fanout.rpt'}", file=sys.stderr)
    except subprocess.TimeoutExpired:
        finish([], f"RESET FANOUT FAIL (yosys ran past {TIME_LIMIT} s)", 1)
    except (CheckError, OSError, ValueError, KeyError) as error:
        finish([f"reset_fanout: {error}"], "RESET FANOUT FAIL (check did not run)", 1)
    except Exception as error:
        finish([f"reset_fanout: {type(error).__name__} {error}"], "RESET FANOUT FAIL (check did not run)", 1)

    if violations:
        finish(lines, f"RESET FANOUT FAIL ({violations} flops)", 1)
    finish(lines, "RESET FANOUT PASS", 0)


if __name__ == "__main__":
    main()
