#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.01
CLASSES = ("clock", "sequential", "combinational", "macro")
CLASS_TITLES = {"clock": "clock tree", "sequential": "sequential", "combinational": "combinational", "macro": "macro"}

# Roles of register groups and units in the top's data path, for the kinds of net.
TOP_ROLES = (
    (r"u_xbar\.dac_data$", "converter register"),
    (r"u_xbar\.active$", "crossbar selects"),
    (r"u_station\d+\.", "bus stations"),
    (r"u_lane\d+$", "lanes"),
)
TOP_NET_KINDS = (
    ("lane outputs to the bus stations", {"lanes"}, {"bus stations"}),
    ("bus stations through the crossbar", {"bus stations"}, {"converter register"}),
    ("crossbar selects to the multiplexers", {"crossbar selects"}, {"converter register"}),
    ("crossbar multiplexers to the converter register", {"bus stations", "crossbar selects"}, {"converter register"}),
    ("converter register to the ports", {"converter register"}, {"ports"}),
)


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}              # bit name: direction
        self.buses = {}             # bus name: bit names, most significant first
        self.scan_pins = set()
        self.clock_pins = set()
        self.clock_gate = False
        self.internal = defaultdict(list)   # pin: [(when, rise pJ, fall pJ)]


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|values\s*\(([^)]*)\)')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", need(path).read_text(), flags=re.S).replace("\\\n", " ")
    cells, types, stack = {}, {}, []
    cell = pin = bus = power = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value, values = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, Cell(argument))
            elif group == "type" and len(stack) == 2:
                types[argument] = {}
            elif cell and group == "bus":
                bus = argument
                cell.buses[bus] = []
            elif cell and group == "pin":
                pin = argument
            elif cell and group == "internal_power":
                power = {"when": None, "rise": None, "fall": None}
        elif close:
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            group, argument = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group == "bus":
                bus = None
            elif group == "pin":
                pin = None
            elif group == "internal_power" and cell and pin and power is not None:
                cell.internal[pin].append((power["when"], power["rise"], power["fall"]))
                power = None
        elif attribute:
            value = value.strip().strip('"')
            inside = [group for group, _ in stack]
            if inside[-1:] == ["type"]:
                types[stack[-1][1]][attribute] = value
            elif not cell:
                continue
            elif attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif attribute == "bus_type" and bus and not pin:
                width = types.get(value)
                if width is None:
                    raise Failure(f"{path}: bus {bus} of {cell.name} has the unknown type {value}")
                first, last = int(width["bit_from"]), int(width["bit_to"])
                step = 1 if last >= first else -1
                cell.buses[bus] = [f"{bus}[{index}]" for index in range(first, last + step, step)]
            elif attribute == "direction" and "test_cell" not in inside:
                if pin and not re.search(r"\[\d+:\d+\]$", pin):
                    cell.pins[pin] = value
                elif bus and not pin:
                    for bit in cell.buses[bus]:
                        cell.pins[bit] = value
            elif attribute == "clock" and value == "true" and pin and "test_cell" not in inside:
                cell.clock_pins.add(pin)
            elif attribute == "signal_type" and "test_cell" in inside and pin:
                if value in ("test_scan_in", "test_scan_enable", "test_scan_enable_inverted"):
                    cell.scan_pins.add(pin)
            elif attribute == "when" and power is not None:
                power["when"] = value
        elif values is not None and power is not None and stack and stack[-1][0] in ("rise_power", "fall_power"):
            numbers = values.replace('"', "").split(",")
            if len(numbers) == 1:
                power["rise" if stack[-1][0] == "rise_power" else "fall"] = float(numbers[0])
    if stack:
        raise Failure(f"{path}: unbalanced braces")
    for cell in cells.values():
        for bus, bits in cell.buses.items():
            if not bits:
                bits.extend(sorted((name for name in cell.pins if name.startswith(bus + "[")),
                                   key=lambda name: -int(name[len(bus) + 1:-1])))
    return cells


# NETLIST
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", token) or token == "":
        return None
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}             # bit name: direction
        self.widths = {}            # bus name: bit names, most significant first
        self.instances = {}         # name: (cell, {pin bit: net})
        self.alias = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statement, escaped = [], False
    for character in text:
        if escaped:
            escaped = not character.isspace()
        elif character == "\\":
            escaped = True
        elif character == ";":
            yield "".join(statement).strip()
            statement = []
            continue
        statement.append(character)
    if "".join(statement).strip() not in ("", "endmodule"):
        yield "".join(statement).strip()


def bus_bits(name, declared):
    first, last = (int(number) for number in declared)
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def read_netlist(path, cells):
    netlist = Netlist()
    for statement in split_statements(need(path).read_text()):
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            if netlist.module:
                raise Failure(f"{path}: holds more than one module")
            netlist.module = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
        elif keyword in ("input", "output", "inout", "wire"):
            declared = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            for name in (net_name(token) for token in re.split(r",(?![^\[]*\])", declared.group(3))):
                bits = bus_bits(name, declared.groups()[:2]) if declared.group(1) else [name]
                if declared.group(1):
                    netlist.widths[name] = bits
                if keyword != "wire":
                    for bit in bits:
                        netlist.ports[bit] = keyword
        elif keyword == "assign":
            assigned = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
            if not assigned:
                raise Failure(f"{path}: unparsed statement: {statement[:120]}")
            target, source = net_name(assigned.group(1)), net_name(assigned.group(2))
            if target is None or source is None:
                raise Failure(f"{path}: an assign to or from a constant is not handled: {statement[:120]}")
            netlist.alias[target] = source
        else:
            netlist_instance(netlist, statement, cells, path)
    if not netlist.module:
        raise Failure(f"{path}: no module")
    for net in list(netlist.alias):
        netlist.alias[net] = netlist.canonical(netlist.alias[net])
    return netlist


def netlist_instance(netlist, statement, cells, path):
    found = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
    if not found:
        raise Failure(f"{path}: unparsed statement: {statement[:120]}")
    cell_name, name, body = found.group(1), net_name(found.group(2)), found.group(3)
    cell = cells.get(cell_name)
    if cell is None:
        raise Failure(f"{path}: {name} is a {cell_name}, which no Liberty of the power run defines")
    pins = {}
    for pin, value in re.findall(r"\.\s*(\\\S+\s|\w+)\s*\(\s*((?:\{[^}]*\})|(?:[^()]*))\s*\)", body):
        pin = net_name(pin)
        value = value.strip()
        if value.startswith("{"):
            nets = [net_name(token) for token in value[1:-1].split(",")]
        else:
            nets = [net_name(value)] if value else []
        if pin in cell.buses:
            bits = cell.buses[pin]
        elif pin in cell.pins:
            bits = [pin]
        else:
            raise Failure(f"{path}: {name} ({cell_name}) has no pin {pin}")
        if len(nets) == 1 and nets[0] in netlist.widths and len(bits) > 1:
            nets = netlist.widths[nets[0]]
        if nets and len(nets) != len(bits):
            raise Failure(f"{path}: {name}.{pin} connects {len(nets)} nets to {len(bits)} bits")
        for bit, net in zip(bits, nets):
            if net is not None:
                pins[bit] = net
    netlist.instances[name] = (cell_name, pins)


# SIGN-OFF POWER FOLDER
def read_instances(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows[fields[0]] = (fields[1], *(float(field) for field in fields[2:]))
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line[:120]}")
    return rows


def read_groups(path):
    groups = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        found = re.fullmatch(r"GROUP (\w+) (\S+)", line)
        if found:
            groups[found.group(2)] = found.group(1)
        elif not re.fullmatch(r"CLOCK \S+ \S+ \d+|SCRIPT FINISHED|\s*", line):
            raise Failure(f"{path}:{number}: unparsed line: {line[:120]}")
    if "SCRIPT FINISHED" not in need(path).read_text():
        raise Failure(f"{path}: the session did not finish")
    return groups


def read_libraries(path):
    found = re.search(r"set ::so::libs \[list (.*)\]", need(path).read_text())
    if not found:
        raise Failure(f"{path}: no library list")
    return [Path(name) for name in re.findall(r'"([^"]+)"', found.group(1))]


def read_figures(path):
    try:
        figures = json.loads(need(path).read_text())["checks"]["power"]["figures"]
        return {name: float(entry["value"]) for name, entry in figures.items()}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path}: no power figures ({error})")


# NAMES
def split_hierarchy(name):
    parts, depth, current = [], 0, ""
    for character in name:
        depth += character == "["
        depth -= character == "]"
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    return parts + [current]


def register_bit(name):
    """(group, bit) of a register instance: the name without its cell suffix and last index."""
    base = name.split("$", 1)[0]
    found = re.fullmatch(r"(.*)\[(\d+)\]", base)
    return (found.group(1), int(found.group(2))) if found else (base, None)


# LEVEL
class Level:
    def __init__(self, folder, blocks):
        self.folder = Path(folder)
        power = self.folder / "power"
        self.rows = read_instances(power / "instances.tsv")
        self.groups = read_groups(power / "clocks.log")
        self.figures = read_figures(self.folder / "report.json")
        wanted = ["power_mw"] + [f"{part}_power_mw" for part in CLASSES + ("internal", "switching", "leakage")]
        if missing := [name for name in wanted if name not in self.figures]:
            raise Failure(f"{self.folder / 'report.json'} has no {', '.join(missing)}")
        self.cells, self.macro_cells = {}, set()
        # The sign-off writes its copy of each macro Liberty into the power
        # folder, which is read from there so that the folder can be moved.
        for library in read_libraries(power / "power.tcl"):
            if re.fullmatch(r"macro\d+\.lib", library.name):
                cells = read_liberty(power / library.name)
                self.macro_cells.update(cells)
            else:
                cells = read_liberty(library)
            self.cells.update(cells)
        self.netlist = read_netlist(self.folder / "layout" / "final.v", self.cells)
        self.name = self.netlist.module
        self.blocks = blocks
        self.check_names()
        self.connect()

    def check_names(self):
        listed, placed = set(self.rows), set(self.netlist.instances)
        if placed - listed:
            raise Failure(f"instances of the netlist without power: {sorted(placed - listed)[:5]}")
        for name in listed - placed:
            cell = self.cells.get(self.rows[name][0])
            if cell is None or cell.pins or self.rows[name][4] != 0.0:
                raise Failure(f"{name} ({self.rows[name][0]}) has power or pins but is not in the netlist")

    def connect(self):
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for bit, direction in self.netlist.ports.items():
            net = self.netlist.canonical(bit)
            (self.drivers if direction == "input" else self.sinks)[net].append((None, bit))
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            for pin, net in pins.items():
                net = self.netlist.canonical(net)
                direction = cell.pins[pin]
                if direction == "output":
                    self.drivers[net].append((name, pin))
                    self.outputs[name].append(net)
                elif direction == "input":
                    self.sinks[net].append((name, pin))
                    self.inputs[name].append((pin, net))
                else:
                    raise Failure(f"{name}.{pin} is {direction}, which is not handled")

    # classes, as the sign-off adds them
    def power_class(self, name):
        if self.netlist.instances.get(name, (None,))[0] in self.macro_cells:
            return "macro"
        return self.groups.get(name, "combinational")

    def is_stop(self, name):
        return self.power_class(name) in ("sequential", "macro")

    def instance_power(self, name):
        cell, internal, switching, leakage, total = self.rows[name]
        if cell in self.blocks:
            return (internal, switching, leakage, total + self.blocks[cell] / 1e3)
        return (internal, switching, leakage, total)

    def register_unit(self, name):
        if name.startswith("spare_"):
            return "spares"
        parts = split_hierarchy(register_bit(name)[0] if self.power_class(name) == "sequential" else name)
        if self.power_class(name) == "macro":
            return ".".join(parts[:-1]) or name
        return ".".join(parts[:-1]) or self.name

    def role(self, name):
        group = register_bit(name)[0] if self.power_class(name) == "sequential" else name
        for pattern, role in TOP_ROLES if self.name == "jrx_top" else ():
            if re.search(pattern, group):
                return role
        return None


# FORWARD AND BACKWARD CONES
def intern(table, items):
    items = frozenset(items)
    return table.setdefault(items, items)


def walk(net, children, combine, memo):
    """Depth first without recursion. A net met again on its own path counts as empty."""
    stack, active = [net], set()
    while stack:
        net = stack[-1]
        if net in memo:
            stack.pop()
            continue
        if net not in active:
            active.add(net)
            pending = [child for child in children(net) if child not in memo and child not in active]
            if pending:
                stack.extend(pending)
                continue
        memo[net] = combine(net, memo)
        active.discard(net)
        stack.pop()


def forward(level):
    """For every net: the destinations (unit, role) reached through logic, functional and scan apart."""
    table, memo = {}, {}

    def through(net):
        for name, pin in level.sinks.get(net, ()):
            if name is not None and not level.is_stop(name):
                yield name

    def children(net):
        return [output for name in through(net) for output in level.outputs.get(name, ())]

    def combine(net, memo):
        functional, scan = set(), set()
        for name, pin in level.sinks.get(net, ()):
            if name is None:
                functional.add(("ports", "ports"))
            elif level.is_stop(name):
                cell = level.cells[level.netlist.instances[name][0]]
                (scan if pin in cell.scan_pins else functional).add((level.register_unit(name), level.role(name)))
        for output in children(net):
            reached = memo.get(output, (frozenset(), frozenset()))
            functional |= reached[0]
            scan |= reached[1]
        return intern(table, functional), intern(table, scan)

    for net in list(level.sinks):
        walk(net, children, combine, memo)
    return memo


def backward(level):
    """For every net: the origins (unit, role) whose values reach it through logic."""
    table, memo = {}, {}

    def children(net):
        return [source for name, _ in level.drivers.get(net, ()) if name is not None and not level.is_stop(name)
                for _, source in level.inputs.get(name, ())]

    def combine(net, memo):
        origins = set()
        for name, pin in level.drivers.get(net, ()):
            if name is None:
                origins.add(("ports", "ports"))
            elif level.is_stop(name):
                origins.add((level.register_unit(name), level.role(name)))
        for source in children(net):
            origins |= memo.get(source, frozenset())
        return intern(table, origins)

    for net in list(level.drivers):
        walk(net, children, combine, memo)
    return memo


def destinations(cone, net):
    functional, scan = cone.get(net, (frozenset(), frozenset()))
    return functional or scan


# CLOCK OF A REGISTER
def clock_source(level, name):
    cell = level.cells[level.netlist.instances[name][0]]
    clock_pins = [net for pin, net in level.inputs[name] if pin in cell.clock_pins]
    if not clock_pins:
        raise Failure(f"{name}: no clock pin found")
    net = clock_pins[0]
    for _ in range(200):
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            raise Failure(f"{name}: the clock net {net} has {len(drivers)} drivers")
        driver, pin = drivers[0]
        if driver is None:
            return pin
        cell = level.cells[level.netlist.instances[driver][0]]
        if cell.clock_gate:
            return f"{driver}.{pin}"
        inputs = level.inputs[driver]
        if not inputs:
            return f"tied by {driver}"
        if len(inputs) != 1:
            raise Failure(f"{name}: the clock passes {driver}, which has {len(inputs)} inputs")
        net = inputs[0][1]
    raise Failure(f"{name}: no clock source within 200 cells")


# BREAKDOWN
def breakdown(level):
    ahead, behind = forward(level), backward(level)
    result = {"level": level.name, "units": defaultdict(lambda: dict.fromkeys(CLASSES, 0.0)),
              "classes": dict.fromkeys(CLASSES, 0.0), "parts": dict.fromkeys(("internal", "switching", "leakage"), 0.0),
              "lines": defaultdict(float), "groups": {}, "kinds": defaultdict(lambda: [0.0, 0]),
              "broadcast": dict.fromkeys(("register_switching", "repeater_switching", "repeater_internal", "repeaters"), 0)}
    copies = defaultdict(int)
    for row in level.rows.values():
        copies[row[0]] += 1
    for name, row in level.rows.items():
        internal, switching, leakage, total = level.instance_power(name)
        kind = level.power_class(name)
        cell = level.cells.get(row[0])
        if name not in level.netlist.instances or "output" not in cell.pins.values():
            unit = "(fill, tap, antenna)"
        elif name.startswith("spare_"):
            unit = "spares"
        elif kind in ("sequential", "macro"):
            unit = level.register_unit(name)
        else:
            reached = set()
            for net in level.outputs.get(name, ()):
                reached |= {unit for unit, _ in destinations(ahead, net)}
            unit = reached.pop() if len(reached) == 1 else "shared" if reached else "(unloaded)"
        if unit == "(unloaded)" and total > 0:
            raise Failure(f"{name} ({row[0]}) has {total * 1e3:.4f} mW and drives nothing")
        result["units"][unit][kind] += total * 1e3
        result["classes"][kind] += total * 1e3
        for part, value in zip(("internal", "switching", "leakage"), (internal, switching, leakage)):
            result["parts"][part] += value * 1e3
        if kind == "clock" and cell.clock_gate:
            result["lines"]["clock gates"] += total * 1e3
        if kind == "macro":
            result["lines"][f"{row[0]} ({copies[row[0]]})"] += total * 1e3
        if kind == "sequential":
            group, bit = register_bit(name)
            source = None if unit == "spares" else clock_source(level, name)
            entry = result["groups"].setdefault(group, {"unit": unit, "clock": source, "flops": {}})
            entry["flops"][str(bit)] = {"instance": name, "power_mw": total * 1e3, "clock_leaf_mw": 0.0}
        if level.name == "jrx_top":
            net_kind(level, name, kind, (internal, switching, leakage), ahead, behind, result)

    # clock-tree leaves, shared out by the registers that they clock
    for name in level.rows:
        if level.power_class(name) != "clock" or name not in level.netlist.instances:
            continue
        total = level.instance_power(name)[3] * 1e3
        loads = [sink for net in level.outputs[name] for sink in level.sinks.get(net, ())]
        for sink, pin in loads:
            if sink is not None and level.power_class(sink) == "sequential":
                group, bit = register_bit(sink)
                result["groups"][group]["flops"][str(bit)]["clock_leaf_mw"] += total / len(loads)
    return result


def net_kind(level, name, kind, parts, ahead, behind, result):
    internal, switching, leakage = (value * 1e3 for value in parts)
    nets = level.outputs.get(name, [])
    if not nets and switching == 0.0:
        return
    chosen = "clock tree" if kind == "clock" else "other"
    if kind != "clock" and nets:
        origins = set().union(*(behind.get(net, frozenset()) for net in nets))
        if kind in ("sequential", "macro"):
            origins = {(level.register_unit(name), level.role(name))}
        ends = set().union(*(destinations(ahead, net) for net in nets))
        origin_roles, end_roles = {role for _, role in origins}, {role for _, role in ends}
        for title, starts, stops in TOP_NET_KINDS:
            if origin_roles == starts and end_roles and end_roles <= stops:
                chosen = title
                break
    result["kinds"][chosen][0] += switching
    result["kinds"][chosen][1] += 1
    broadcast = result["broadcast"]
    if chosen == "bus stations through the crossbar" and kind == "sequential":
        broadcast["register_switching"] += switching
    elif chosen == "bus stations through the crossbar":
        broadcast["repeater_switching"] += switching
        broadcast["repeater_internal"] += internal + leakage
        broadcast["repeaters"] += 1


# REPORT
def report(level, result, out):
    figures = level.figures
    faults = []
    write = out.write
    total = sum(result["classes"].values())
    write(f"POWER BREAKDOWN {level.name}\n")
    write(f"source: {level.folder}\n")
    write(f"sign-off: {figures['power_mw']:.3f} mW over {figures.get('workload_ns', 0):.1f} ns of the workload\n\n")

    write("CLASSES\n")
    write(f"{'class':<40} {'mW':>9} {'sign-off':>9} {'diff':>8}\n")
    macro_title = "SRAM" if any(cell.startswith("RM_IHPSG13") for cell in (row[0] for row in level.rows.values())
                                if cell in level.macro_cells) else "partitions"
    for kind in CLASSES:
        title = macro_title if kind == "macro" else CLASS_TITLES[kind]
        figure = figures[f"{kind}_power_mw"]
        difference = result["classes"][kind] - figure
        write(f"{title:<40} {result['classes'][kind]:9.3f} {figure:9.3f} {difference:+8.4f}\n")
        if abs(difference) > TOLERANCE_MW:
            faults.append(f"{title} differs from sign-off by {difference:+.4f} mW")
        for line, value in sorted(result["lines"].items()):
            if (kind == "clock" and line == "clock gates") or (kind == "macro" and line != "clock gates"):
                write(f"  {line:<38} {value:9.3f}\n")
    difference = total - figures["power_mw"]
    write(f"{'total':<40} {total:9.3f} {figures['power_mw']:9.3f} {difference:+8.4f}\n")
    if abs(difference) > TOLERANCE_MW:
        faults.append(f"the classes add up to {total:.4f} mW against sign-off's {figures['power_mw']:.4f} mW")
    for part in ("internal", "switching", "leakage"):
        figure = figures[f"{part}_power_mw"]
        own = result["parts"][part]
        write(f"{part + ' (cells of this level)':<40} {own:9.3f} {figure:9.3f} {own - figure:+8.4f}\n")
        if abs(own - figure) > TOLERANCE_MW:
            faults.append(f"{part} power differs from sign-off by {own - figure:+.4f} mW")

    write("\nUNITS\n")
    write("Registers and macros belong to the unit that their name gives: the level's own\n"
          "registers to its module, spare cells to 'spares'. Every other cell belongs to the\n"
          "unit of the registers, macros and ports that its output reaches forward through\n"
          "logic, counting scan-data and scan-enable pins only where nothing else is reached.\n"
          "A cell that reaches several units is 'shared'.\n")
    write(f"{'unit':<28} {'clock':>8} {'seq':>8} {'comb':>8} {'macro':>10} {'total':>9} {'share':>7}\n")
    for unit, classes in sorted(result["units"].items(), key=lambda item: -sum(item[1].values())):
        amount = sum(classes.values())
        write(f"{unit:<28} {classes['clock']:8.3f} {classes['sequential']:8.3f} {classes['combinational']:8.3f} "
              f"{classes['macro']:10.3f} {amount:9.3f} {100 * amount / total:6.2f}%\n")

    if level.name == "jrx_top":
        switching = result["parts"]["switching"]
        write("\nSWITCHING BY KIND OF NET\n")
        write("A net is classed by the registers, macros and ports where its values start\n"
              "(backward through logic) and where they end (forward, scan pins only where\n"
              "nothing else is reached). Nets driven by the partitions count in the\n"
              "partitions' own figure, at their budget load.\n")
        write(f"{'kind':<52} {'mW':>8} {'share':>7} {'drivers':>8}\n")
        for title in [kind for kind, _, _ in TOP_NET_KINDS] + ["clock tree", "other"]:
            value, count = result["kinds"].get(title, (0.0, 0))
            write(f"{title:<52} {value:8.3f} {100 * value / switching:6.2f}% {count:8d}\n")
        own = total - result["classes"]["macro"]
        crossbar = sum(result["units"].get("u_xbar", {}).values())
        broadcast = result["broadcast"]
        write("\nCROSSBAR\n")
        write(f"unit u_xbar {crossbar:.3f} mW, {100 * crossbar / own:.1f}% of the top's own {own:.3f} mW, "
              f"{100 * crossbar / total:.1f}% of the top\n")
        repeaters = broadcast["repeater_switching"] + broadcast["repeater_internal"]
        write(f"broadcast of the station bits to the multiplexers: {repeaters + broadcast['register_switching']:.3f} mW\n")
        write(f"  {broadcast['repeaters']} repeaters in u_xbar: {repeaters:.3f} mW (switching {broadcast['repeater_switching']:.3f}, "
              f"internal and leakage {broadcast['repeater_internal']:.3f})\n")
        write(f"  station registers driving them, switching in u_stationN: {broadcast['register_switching']:.3f} mW\n")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="the level's sign-off folder (power/, layout/final.v, report.json)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block and the report.json of its own sign-off")
    parser.add_argument("--json", help="write the breakdown and register groups here")
    arguments = parser.parse_args()
    try:
        blocks = {}
        for entry in arguments.block:
            cell, _, path = entry.partition("=")
            figures = read_figures(path)
            if "power_mw" not in figures:
                raise Failure(f"{path} has no power_mw")
            blocks[cell] = figures["power_mw"]
        level = Level(arguments.level, blocks)
        # A hardened block's Liberty states no power, so its own sign-off must give it.
        for cell in {row[0] for row in level.rows.values()} & level.macro_cells:
            if not any(level.cells[cell].internal.values()) and cell not in blocks:
                raise Failure(f"{cell} states no power: give its sign-off report with --block {cell}=REPORT")
        result = breakdown(level)
        faults = report(level, result, sys.stdout)
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    if arguments.json:
        result["figures"] = level.figures
        Path(arguments.json).write_text(json.dumps(result, indent=1, sort_keys=True))
    for fault in faults:
        print(f"power_breakdown: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
