#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


class ViewError(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    high, low = int(msb), int(lsb)
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# NAMES
# Names are compared without escapes. Whether a port is a bus bit (in_tag[0])
# or a scalar whose name holds brackets (\in_tag[0] in Verilog, in_tag\[0\]
# in LEF and Liberty) is compared on its own, because a tool takes the two
# for different ports.
def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    return "[" in name and "\\" in name


# NETLIST
def read_netlist(path, top):
    text = path.read_text()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ViewError(f"{path.name}: no module {top}")
    body = match.group(2)
    ports = {}
    declared = set()
    scalars = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            declared.add(plain(name))
            if escaped(name):
                scalars.add(plain(name))
            for bit in expand(plain(name), msb or None, lsb):
                ports[bit] = direction
    listed = {plain(name) for name in match.group(1).split(",")}
    if declared != listed:
        raise ViewError(f"{path.name}: port list and declarations differ in {sorted(declared ^ listed)[:5]}")
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[plain(name)] = master
    if not ports or not instances:
        raise ViewError(f"{path.name}: no ports or no instances")
    connected = set(re.findall(r"\.\w+\(([^()]+)\)", body))
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
        connected.update((left, right))
    return ports, instances, {plain(name) for name in connected}, scalars


# LEF
def read_lef(path, top):
    text = path.read_text()
    match = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$", text, re.S | re.M)
    if not match:
        raise ViewError(f"{path.name}: no MACRO {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path.name}: no SIZE")
    pins = {}
    scalars = set()
    shapes = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        if not direction:
            raise ViewError(f"{path.name}: pin {name} has no DIRECTION")
        if not re.search(r"^\s*(RECT|POLYGON)\b", pin, re.M):
            raise ViewError(f"{path.name}: pin {name} has no shape")
        pins[plain(name)] = (direction.group(1).lower(), use.group(1).upper() if use else "SIGNAL")
        if escaped(name):
            scalars.add(plain(name))
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin)
        if rect:
            shapes[plain(name)] = (rect.group(1), tuple(float(value) for value in rect.group(2, 3, 4, 5)))
    if not pins:
        raise ViewError(f"{path.name}: no pins")
    if not re.search(r"^\s*OBS\b", body, re.M):
        raise ViewError(f"{path.name}: no obstructions")
    return (float(size.group(1)), float(size.group(2))), pins, scalars, shapes


# LIBERTY
def read_liberty(path, top):
    text = path.read_text()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(top) + r"\"?\s*\)", text, re.M)
    if not (library and voltage and cell):
        raise ViewError(f"{path.name}: no library name, nom_voltage or cell {top}")
    pins = {}
    scalars = set()
    chunks = re.split(r"^\s*pin\s*\(", text[cell.end():], flags=re.M)
    for chunk in chunks[1:]:
        name = re.match(r"\s*\"?([^\")]+)\"?\s*\)", chunk)
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", chunk, re.M)
        if not (name and direction):
            raise ViewError(f"{path.name}: unparsed pin group")
        related = set(re.findall(r"related_pin\s*:\s*\"?(\w+)\"?", chunk))
        clock = bool(re.search(r"^\s*clock\s*:\s*true", chunk, re.M))
        pins[plain(name.group(1))] = (direction.group(1), related, clock)
        if escaped(name.group(1)):
            scalars.add(plain(name.group(1)))
    if not pins:
        raise ViewError(f"{path.name}: no pins")
    comment = re.search(r"^\s*comment\s*:\s*\"([^\"]*)\"", text, re.M)
    supplies = {plain(name) for name in re.findall(r"^\s*pg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)}
    return library.group(1), float(voltage.group(1)), pins, supplies, comment.group(1) if comment else "", scalars


# SDC
def read_sdc(path):
    text = path.read_text().replace("\\\n", " ")
    ports = set()
    for names in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        ports.update(plain(name) for name in names.strip("{}").split())
    pins = set()
    for names in re.findall(r"get_pins\s+(\{[^}]*\}|\S+?)\]", text):
        pins.update(plain(name) for name in names.strip("{}").split())
    clocks = set(re.findall(r"^create_clock\s.*?-name\s+(\S+)", text, re.M))
    generated = set(re.findall(r"^create_generated_clock\s.*?-name\s+(\S+)", text, re.M))
    sources = {plain(name) for name in re.findall(r"^create_clock\s.*get_ports\s+\{?([^}\]]+)\}?\]\s*$", text, re.M)}
    delayed = set()
    for line in text.splitlines():
        if re.match(r"set_(input|output)_delay\b", line):
            for names in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]\s*$", line):
                delayed.update(plain(name) for name in names.strip("{}").split())
    if not clocks:
        raise ViewError(f"{path.name}: no create_clock")
    return ports, pins, clocks | generated, delayed, sources


# SPEF
def read_spef(path, top):
    names = {}
    ports = set()
    nets = 0
    capacitance = 0.0
    section = None
    with path.open() as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            keyword = words[0].startswith("*") and not words[0][1:].isdigit()
            if keyword:
                section = words[0]
            if words[0] == "*DESIGN" and words[1].strip('"') != top:
                raise ViewError(f"{path.name}: design {words[1]}")
            elif words[0] == "*D_NET":
                nets += 1
                capacitance += float(words[2])
            elif not keyword and section == "*NAME_MAP":
                names[words[0]] = plain(words[1])
            elif not keyword and section == "*PORTS":
                ports.add(plain(names.get(words[0], words[0])))
    if nets == 0 or capacitance <= 0:
        raise ViewError(f"{path.name}: {nets} nets, {capacitance} total capacitance")
    return ports, nets


# GDS
def read_gds(path, top):
    try:
        import klayout.db
    except ImportError as error:
        raise ViewError(f"klayout.db cannot be imported: {error}")
    layout = klayout.db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise ViewError(f"{path.name}: no cell {top}")
    box = cell.dbbox()
    if box.empty():
        raise ViewError(f"{path.name}: cell {top} is empty")
    return box


# DATABASE
def read_database(path):
    with path.open("rb") as database:
        header = database.read(8)
    if header != b"EHTABDAN":
        raise ViewError(f"{path.name}: no OpenDB header")
    return path.stat().st_size


# PIN TABLE
# The table of scripts/pin_order.tcl: a comment line that names the
# database, then one csv-table an edge.
def read_pin_table(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(".. Written by scripts/pin_order.tcl from "):
        raise ViewError(f"{path.name}: first line does not name the script and the database")
    pins = {}
    edge = None
    for line in lines[1:]:
        title = re.match(r"\.\. csv-table:: (\w+) edge", line)
        if title:
            edge = title.group(1).lower()
            continue
        row = re.match(r"^\s+(\d+), (\S+), (\w+), ([-\d.]+), (\w+)$", line)
        if row:
            if edge is None or row.group(2) in pins:
                raise ViewError(f"{path.name}: pin {row.group(2)} outside a table or listed twice")
            pins[row.group(2)] = (edge, int(row.group(1)), row.group(3), float(row.group(4)), row.group(5))
    if not pins:
        raise ViewError(f"{path.name}: no pins")
    return lines, pins


# SWITCH SIMULATION
def read_switch_log(path):
    text = path.read_text()
    verdict = re.search(r"^SWITCH_SIM (PASS|FAIL)$", text, re.M)
    if not verdict:
        raise ViewError(f"{path.name}: no verdict, so the simulation did not finish")
    lows = [float(value) for value in re.findall(r"^PULSES .*clock pins high [\d.]+ ps \(\S+\) low ([\d.]+) ps", text, re.M)]
    cases = re.findall(r"^CASE .*: (\d+) groups, (\d+) mismatches", text, re.M)
    switches = len(re.findall(r"^SWITCH to \S+ complete", text, re.M))
    if not lows or not cases or not switches:
        raise ViewError(f"{path.name}: no PULSES, CASE or SWITCH lines")
    mismatches = sum(int(count) for _, count in cases)
    return verdict.group(1), min(lows), switches, len(cases), mismatches


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other")
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--functional-modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--handoff", action="store_true",
                        help="also check the database, the pin table and the switch simulation of the hand-off set")
    parser.add_argument("--pin-order", type=pathlib.Path, help="committed pin table that the set's must equal")
    parser.add_argument("--pending", type=pathlib.Path, help="open items, which may excuse a failed switch simulation")
    arguments = parser.parse_args()
    top = arguments.top
    views = arguments.views
    modes = arguments.modes.split()
    functional = arguments.functional_modes.split()
    corners = arguments.corners.split()

    files = {
        "gds": views / f"{top}.gds",
        "lef": views / f"{top}.lef",
        "netlist": views / f"{top}.v",
        "physical": views / f"{top}_physical.v",
        "spef": views / f"{top}.spef",
    }
    for mode in functional:
        for corner in corners:
            files[f"lib {mode} {corner}"] = views / f"{top}_{mode}_{corner}.lib"
    for mode in modes:
        files[f"sdc {mode}"] = views / f"{top}_{mode}.sdc"
    if arguments.handoff:
        files["database"] = views / f"{top}.odb"
        files["pins"] = views / f"{top}_pins.rst"
        for corner in corners:
            files[f"switch {corner}"] = views / f"switch_sim_{corner}.log"

    failures = []

    def check(label, function, *args):
        path = args[0]
        if not path.is_file():
            failures.append(f"{label}: {path} is missing")
            return None
        if path.stat().st_size == 0:
            failures.append(f"{label}: {path} is empty")
            return None
        try:
            return function(*args)
        except (ViewError, ValueError, IndexError, OSError, UnicodeDecodeError) as error:
            failures.append(f"{label}: {error}")
            return None

    netlist = check("netlist", read_netlist, files["netlist"], top)
    physical = check("physical netlist", read_netlist, files["physical"], top)
    lef = check("lef", read_lef, files["lef"], top)
    gds = check("gds", read_gds, files["gds"], top)
    spef = check("spef", read_spef, files["spef"], top)

    # NETLISTS AGAINST EACH OTHER
    supplies = set()
    if netlist and physical:
        ports, instances, _, scalars = netlist
        physical_ports, physical_instances, _, physical_scalars = physical
        supplies = set(physical_ports) - set(ports)
        if any(physical_ports[name] != direction for name, direction in ports.items() if name in physical_ports):
            failures.append("netlists: a port changes direction")
        if scalars != physical_scalars:
            failures.append("netlists: a port is a bus bit in one netlist and a scalar in the other")
        if set(ports) - set(physical_ports):
            failures.append(f"netlists: physical netlist lacks {sorted(set(ports) - set(physical_ports))[:5]}")
        if not supplies:
            failures.append("netlists: physical netlist has no supply ports")
        missing = set(instances) - set(physical_instances)
        if missing:
            failures.append(f"netlists: {len(missing)} instances missing in the physical netlist, such as {sorted(missing)[:3]}")
        if len(physical_instances) <= len(instances):
            failures.append("netlists: physical netlist has no physical cells")
        print(f"netlist: {len(ports)} ports, {len(instances)} instances, "
              f"{len(physical_instances)} with physical cells, supplies {' '.join(sorted(supplies))}")

    # LEF AGAINST NETLIST
    if lef and netlist:
        size, pins, lef_scalars, _ = lef
        ports = netlist[0]
        for name in sorted(lef_scalars ^ netlist[3])[:10]:
            kinds = ("a scalar", "a bus bit") if name in lef_scalars else ("a bus bit", "a scalar")
            failures.append(f"lef: {name} is {kinds[0]} in the LEF and {kinds[1]} in the netlist")
        signals = {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
        power = {name for name, (direction, use) in pins.items() if use in ("POWER", "GROUND")}
        for name in sorted(set(ports) - set(signals))[:10]:
            failures.append(f"lef: no pin for port {name}")
        for name in sorted(set(signals) - set(ports))[:10]:
            failures.append(f"lef: pin {name} is no port of the netlist")
        for name in sorted(set(ports) & set(signals)):
            if ports[name] != signals[name]:
                failures.append(f"lef: pin {name} is {signals[name]}, the netlist port {ports[name]}")
        if supplies and power != supplies:
            failures.append(f"lef: supply pins {sorted(power)} against the physical netlist's {sorted(supplies)}")
        print(f"lef: {size[0]} by {size[1]} um, {len(signals)} signal pins, supplies {' '.join(sorted(power))}")

    # GDS AGAINST LEF
    if gds and lef:
        width, height = lef[0]
        tolerance = 0.01
        if gds.left < -tolerance or gds.bottom < -tolerance or gds.right > width + tolerance or gds.top > height + tolerance:
            failures.append(f"gds: {top} spans {gds} outside the LEF outline {width} by {height}")
        if gds.width() < 0.9 * width or gds.height() < 0.9 * height:
            failures.append(f"gds: {top} spans {gds}, less than 90% of the LEF outline {width} by {height}")
        print(f"gds: {top} spans {gds}")

    # SPEF AGAINST NETLIST
    if spef and netlist:
        spef_ports, nets = spef
        ports = set(netlist[0])
        if spef_ports != ports:
            failures.append(f"spef: ports differ from the netlist in {sorted(spef_ports ^ ports)[:5]}")
        print(f"spef: {nets} nets, {len(spef_ports)} ports")

    # SDC AGAINST NETLIST
    sdcs = {}
    for mode in modes:
        sdc = check(f"sdc {mode}", read_sdc, files[f"sdc {mode}"])
        if not sdc or not netlist:
            continue
        sdcs[mode] = sdc
        ports, instances = netlist[0], netlist[1]
        names, pins, clocks, _, _ = sdc
        for name in sorted(names - set(ports))[:10]:
            failures.append(f"sdc {mode}: port {name} is not in the netlist")
        for pin in sorted(pins):
            instance = pin.rsplit("/", 1)[0]
            if instance not in instances:
                failures.append(f"sdc {mode}: pin {pin} names no instance of the netlist")
        print(f"sdc {mode}: clocks {' '.join(sorted(clocks))}, {len(names)} ports, {len(pins)} pins")

    # LIBERTY AGAINST LEF, SDC AND EACH OTHER
    libraries = {}
    for mode in functional:
        voltages = {}
        for corner in corners:
            label = f"lib {mode} {corner}"
            liberty = check(label, read_liberty, files[label], top)
            if not liberty:
                continue
            name, voltage, pins, liberty_supplies, comment, liberty_scalars = liberty
            if comment != "parasitics extracted":
                failures.append(f"{label}: not timed on extracted parasitics ({comment or 'no comment'})")
            voltages[corner] = voltage
            if name in libraries:
                failures.append(f"{label}: library name {name} is also used by {libraries[name]}")
            libraries[name] = label
            if lef:
                lef_pins = {pin: direction for pin, (direction, use) in lef[1].items() if use not in ("POWER", "GROUND")}
                lef_supplies = {pin for pin, (direction, use) in lef[1].items() if use in ("POWER", "GROUND")}
                for pin in sorted(liberty_scalars ^ lef[2])[:10]:
                    kinds = ("a scalar", "a bus bit") if pin in liberty_scalars else ("a bus bit", "a scalar")
                    failures.append(f"{label}: {pin} is {kinds[0]} in the Liberty and {kinds[1]} in the LEF")
                if liberty_supplies != lef_supplies:
                    failures.append(f"{label}: pg_pins {sorted(liberty_supplies)}, LEF supply pins {sorted(lef_supplies)}")
                for pin in sorted(set(lef_pins) - set(pins))[:10]:
                    failures.append(f"{label}: no pin {pin} of the LEF")
                for pin in sorted(set(pins) - set(lef_pins))[:10]:
                    failures.append(f"{label}: pin {pin} is not in the LEF")
                for pin in sorted(set(pins) & set(lef_pins)):
                    if pins[pin][0] != lef_pins[pin]:
                        failures.append(f"{label}: pin {pin} is {pins[pin][0]}, in the LEF {lef_pins[pin]}")
            if mode in sdcs and netlist:
                _, _, _, delayed, sources = sdcs[mode]
                connected = netlist[2]
                untimed = sorted(port for port in delayed
                                 if port in connected and port in pins and not pins[port][1])
                for port in untimed[:10]:
                    failures.append(f"{label}: port {port} has a delay in the SDC but no arc")
                for pin, (direction, related, clock) in pins.items():
                    if clock and pin not in sources:
                        failures.append(f"{label}: clock pin {pin} has no clock in the SDC")
            arcs = sum(len(related) > 0 for direction, related, clock in pins.values())
            print(f"{label}: library {name}, {voltage} V, {len(pins)} pins, {arcs} with arcs")
        if len(voltages) > 1 and len(set(voltages.values())) != len(voltages):
            failures.append(f"lib {mode}: corners share one voltage {voltages}")

    # HAND-OFF SET
    if arguments.handoff:
        database = check("database", read_database, files["database"])
        if database:
            print(f"database: {database / 1e6:.0f} MB")

        table = check("pins", read_pin_table, files["pins"])
        if table and lef:
            before = len(failures)
            lines, pins = table
            lef_shapes = lef[3]
            signals = {name for name, (direction, use) in lef[1].items() if use not in ("POWER", "GROUND")}
            for name in sorted(signals - set(pins))[:10]:
                failures.append(f"pins: LEF pin {name} is not in the table")
            for name in sorted(set(pins) - signals)[:10]:
                failures.append(f"pins: {name} is no LEF pin")
            for name in sorted(set(pins) & signals):
                edge, order, direction, position, metal = pins[name]
                if direction != lef[1][name][0]:
                    failures.append(f"pins: {name} is {direction}, in the LEF {lef[1][name][0]}")
                if name not in lef_shapes:
                    failures.append(f"pins: {name} has no rectangle in the LEF")
                    continue
                layer, (left, bottom, right, top_edge) = lef_shapes[name]
                centre = (left + right) / 2 if edge in ("south", "north") else (bottom + top_edge) / 2
                if layer != metal or abs(centre - position) > 0.001:
                    failures.append(f"pins: {name} at {position} um on {metal}, in the LEF {centre:.3f} um on {layer}")
            edges = {}
            for edge, *_ in pins.values():
                edges[edge] = edges.get(edge, 0) + 1
            agree = "agree with the LEF" if len(failures) == before else "differ from the LEF"
            print(f"pins: {' '.join(f'{edge} {count}' for edge, count in edges.items())}, {agree}")
            if arguments.pin_order:
                if not arguments.pin_order.is_file():
                    failures.append(f"pins: no committed table {arguments.pin_order}")
                else:
                    committed = arguments.pin_order.read_text().splitlines()
                    if committed[1:] != lines[1:]:
                        line = next((index for index, (a, b) in enumerate(zip(committed[1:], lines[1:]), 2) if a != b),
                                    min(len(committed), len(lines)) + 1)
                        failures.append(f"pins: {arguments.pin_order} differs from the set's table from line {line}"
                                        " (make pin-order writes it from this database)")
                    else:
                        print(f"pins: equal to {arguments.pin_order}")

        pending = arguments.pending.read_text() if arguments.pending and arguments.pending.is_file() else ""
        for corner in corners:
            label = f"switch {corner}"
            switch = check(label, read_switch_log, files[label])
            if not switch:
                continue
            verdict, low, switches, cases, mismatches = switch
            print(f"{label}: {verdict}, {switches} switches, {cases} cases with {mismatches} mismatches, "
                  f"shortest clk_core pulse at a clock pin {low} ps")
            if mismatches:
                failures.append(f"{label}: {mismatches} groups differ from the model")
            if verdict == "FAIL" and not re.search(r"^switch_routed\s", pending, re.M):
                failures.append(f"{label}: the simulation failed and no switch_routed row stands in {arguments.pending}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"views: {len(failures)} failures")
        return 1
    print(f"views: {len(files)} files consistent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
