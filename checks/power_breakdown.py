#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from defread import ReadError, platform_lefs, read_lef

ROOT = Path(__file__).resolve().parent.parent

UNITS = ["u_parse", "u_crc", "u_lookup", "u_session", "u_order", "u_regs", "u_paydelay"]
MACRO_GROUPS = {  # cell: group
    "fakeregfile_64x64": "payload delay",
    "fakeram_256x64": "tag",
    "fakeram_256x128": "state",
    "fakeregfile_128x64": "reorder buffer",
}
CLOCK_ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}  # macro clock pin: the enable of its access
OTHER_ENABLES = ["we_in"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01


class BreakdownError(Exception):
    pass


# POWER TABLE

def read_instances(path):
    if not path.is_file():
        raise BreakdownError(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise BreakdownError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            raise BreakdownError(f"{path} line {number} is not parsed: {line!r}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise BreakdownError(f"{path} line {number}: the total is not the sum of its parts")
        if fields[0] in instances:
            raise BreakdownError(f"{path} line {number}: instance {fields[0]} appears twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise BreakdownError(f"{path} holds no instance")
    return instances


# ACTIVITY

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.is_file():
        raise BreakdownError(f"{path} does not exist")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            density, duty = float(match[2]), float(match[3])
            if not (math.isfinite(density) and 0 <= duty <= 1):
                raise ValueError
        except ValueError:
            raise BreakdownError(f"{path} line {number} is not parsed: {line!r}")
        activity[match[1].replace("\\", "")] = (density, duty)
    if not activity:
        raise BreakdownError(f"{path} holds no activity")
    return activity


def pin_activity(activity, name):
    if name not in activity:
        raise BreakdownError(f"the activity has no entry for {name}")
    return activity[name]


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+')


def liberty_groups(text):
    """The groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("root", "", {}, [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            at += 1
            continue
        if token == ";":
            at += 1
            continue
        if at + 1 < len(tokens) and tokens[at + 1] == ":":
            try:
                end = tokens.index(";", at)
            except ValueError:
                end = len(tokens)
            stack[-1][2][token] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
            continue
        if at + 1 < len(tokens) and tokens[at + 1] == "(":
            close = tokens.index(")", at)
            arguments = [word.strip('"') for word in tokens[at + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, " ".join(arguments), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1][2][token] = arguments
                at = close + 1
            continue
        at += 1
    return root


def values(group):
    numbers = []
    for entry in group[2].get("values", []):
        numbers += [float(word) for word in entry.replace(",", " ").split()]
    return numbers


def energy_scale(library):
    volts = {"1V": 1.0, "1mV": 1e-3}.get(library[2].get("voltage_unit", ""))
    load = library[2].get("capacitive_load_unit")
    farads = {"ff": 1e-15, "pf": 1e-12}.get(load[1].lower()) if load and len(load) == 2 else None
    if volts is None or farads is None:
        raise BreakdownError(f"library {library[1]}: voltage_unit or capacitive_load_unit is not read")
    return volts * float(load[0]) * farads


def clock_pin_energy(paths, cells):
    """Joules per cycle of each clock pin of the named cells: {cell: {pin: energy}}."""
    found = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        if not any(re.search(rf"cell\s*\(\s*\"?{cell}\"?\s*\)", text) for cell in cells):
            continue
        for library in liberty_groups(text)[3]:
            scale = energy_scale(library)
            for cell in library[3]:
                if cell[0] != "cell" or cell[1] not in cells:
                    continue
                pins = {}
                for pin in cell[3]:
                    if pin[0] != "pin" or pin[2].get("clock") != "true":
                        continue
                    energy = 0.0
                    for power in pin[3]:
                        if power[0] != "internal_power":
                            continue
                        for edge in power[3]:
                            if edge[0] not in ("rise_power", "fall_power"):
                                continue
                            table = values(edge)
                            if not table or max(table) - min(table) > 1e-9 * max(1.0, abs(max(table))):
                                raise BreakdownError(f"{path}: {cell[1]}/{pin[1]} {edge[0]} is not one value over slew")
                            energy += table[0] * scale
                    if energy <= 0:
                        raise BreakdownError(f"{path}: clock pin {cell[1]}/{pin[1]} has no internal energy")
                    pins[pin[1]] = energy
                if not pins:
                    raise BreakdownError(f"{path}: cell {cell[1]} has no clock pin")
                found[cell[1]] = pins
    missing = sorted(set(cells) - found.keys())
    if missing:
        raise BreakdownError(f"no library that the power check read holds {', '.join(missing)}")
    return found


def power_libraries(report):
    script = report / "power" / "power.tcl"
    if not script.is_file():
        raise BreakdownError(f"{script} does not exist")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), flags=re.M)
    if not match:
        raise BreakdownError(f"{script} names no libraries (set ::so::libs)")
    paths = [Path(path) for path in re.findall(r'"([^"]+)"', match[1])]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise BreakdownError(f"libraries of the power check are gone: {', '.join(missing[:3])}")
    return paths


# NETLIST

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){}.,;]|\S")


def read_netlist(path):
    """Leaf instances of a flat structural netlist: {name: (cell, {pin: [nets]})}."""
    if not path.is_file():
        raise BreakdownError(f"{path} does not exist")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise BreakdownError(f"{path} holds {len(modules)} modules, a flat netlist holds one")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        tokens = VERILOG_TOKEN.findall(statement)
        if not tokens or tokens[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            if tokens and tokens[0] == "assign":
                raise BreakdownError(f"{path}: assign statements are not read ({' '.join(tokens[:6])})")
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise BreakdownError(f"{path}: statement not parsed: {' '.join(tokens[:8])}")
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        at = 3
        while at < len(tokens) - 1:
            if tokens[at] == ",":
                at += 1
                continue
            if tokens[at] != "." or tokens[at + 2] != "(":
                raise BreakdownError(f"{path}: connection of {name} not parsed near {' '.join(tokens[at:at + 4])}")
            pin = tokens[at + 1]
            depth, at, nets = 1, at + 3, []
            while depth:
                token = tokens[at]
                depth += token == "("
                depth -= token == ")"
                if depth and token not in "{},":
                    if "'" not in token:
                        nets.append(token.lstrip("\\"))
                at += 1
            pins[pin] = nets
        if name in instances:
            raise BreakdownError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    return instances


def pin_directions(masters, cell):
    if cell not in masters:
        raise BreakdownError(f"no LEF describes {cell}")
    directions = {}
    for pin, (direction, _) in masters[cell].pins.items():
        directions[pin.split("[")[0]] = direction
    return directions


class Connectivity:
    def __init__(self, netlist, masters):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, (cell, pins) in netlist.items():
            directions = pin_directions(masters, cell)
            for pin, nets in pins.items():
                if pin not in directions:
                    raise BreakdownError(f"{cell} has no pin {pin} (instance {name})")
                for net in nets:
                    if directions[pin] == "OUTPUT":
                        self.drivers[net].append(name)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)


# CLASSIFICATION

def unit_of_name(name):
    head = name.split(".")[0] if "." in name else ""
    return head if head in UNITS else None


def clock_network(netlist, connectivity, ports):
    """Instances whose outputs carry a clock: buffers, inverters and clock gates from the clock ports."""
    missing = [port for port in ports if port not in connectivity.loads]
    if missing:
        raise BreakdownError(f"clock ports not in the netlist: {', '.join(missing)}")
    tree, seen, pending = set(), set(ports), list(ports)
    while pending:
        net = pending.pop()
        for name, pin in connectivity.loads[net]:
            cell = netlist[name][0]
            if cell in MACRO_GROUPS or SEQUENTIAL.match(cell):
                continue
            if CLOCK_GATE.match(cell) and pin != "CLK":
                continue
            tree.add(name)
            for output in connectivity.outputs[name]:
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    tree |= {name for name, (cell, _) in netlist.items() if CLOCK_GATE.match(cell)}
    return tree


def kind_of(name, cell, tree):
    if cell in MACRO_GROUPS:
        return "macro"
    if not STANDARD.search(cell):
        return None
    if PHYSICAL.match(cell):
        return "physical"
    if name in tree:
        return "clock tree"
    if SEQUENTIAL.match(cell):
        return "flops"
    return "logic"


def trace_units(netlist, connectivity, named, forward):
    """Units reached from each unnamed cell through unnamed cells: by its loads or by its drivers."""
    reached = {}

    def neighbours(name):
        if forward:
            return [load for net in connectivity.outputs[name] for load, _ in connectivity.loads[net]]
        return [driver for net in connectivity.inputs[name] for driver in connectivity.drivers[net]]

    for start in netlist:
        if start in named or start in reached:
            continue
        stack = [(start, iter(neighbours(start)))]
        reached[start] = None  # on the stack
        while stack:
            name, pending = stack[-1]
            step = next(pending, None)
            if step is None:
                units = set()
                for other in neighbours(name):
                    if other in named:
                        units.add(named[other])
                    elif reached.get(other) is not None:
                        units |= reached[other]
                reached[name] = frozenset(units)
                stack.pop()
                continue
            if step in named or step in reached:
                continue
            reached[step] = None
            stack.append((step, iter(neighbours(step))))
    return reached


def attribute(netlist, connectivity, tree):
    """{instance: (unit, how)} for every instance of the netlist."""
    named, result = {}, {}
    for name, (cell, _) in netlist.items():
        if name in tree:
            result[name] = ("clock tree", "clock network")
            continue
        unit = unit_of_name(name)
        if unit:
            named[name] = unit
            result[name] = (unit, "name")
        elif "." in name or cell in MACRO_GROUPS or SEQUENTIAL.match(cell):
            named[name] = "other"  # reset synchronizers and other top-level registers
            result[name] = ("other", "name outside the units")
    for name in tree:
        named[name] = "clock tree"
    forward = trace_units(netlist, connectivity, named, forward=True)
    backward = trace_units(netlist, connectivity, named, forward=False)
    for name in netlist:
        if name in result:
            continue
        ahead = forward[name] - {"clock tree"}
        behind = backward[name] - {"clock tree"}
        if len(ahead) == 1 and "other" not in ahead:
            result[name] = (next(iter(ahead)), "registers fed")
        elif len(behind) == 1 and "other" not in behind:
            result[name] = (next(iter(behind)), "registers feeding it")
        else:
            result[name] = ("other", "not attributed")
    return result


# LIMITS

def fixed_macro_power(config):
    """power.macro_mw of a configuration and the files that it includes."""
    found, seen, pending = {}, set(), [config]
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            raise BreakdownError(f"{path} does not exist")
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
        included = data.get("include", [])
        pending += [ROOT / name for name in ([included] if isinstance(included, str) else included)]
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            found[cell] = found.get(cell, 0.0) + float(value)
    return found


# REPORT

def read_report(report, level):
    path = report / "report.json"
    if not path.is_file():
        raise BreakdownError(f"{path} does not exist")
    data = json.loads(path.read_text())
    if data.get("name") != level:
        raise BreakdownError(f"{path} is the report of {data.get('name')!r}, not of {level!r}")
    check = data.get("checks", {}).get("power")
    if not check:
        raise BreakdownError(f"{path}: the power check did not run")
    if check.get("status") != "pass":
        raise BreakdownError(f"{path}: the power check says {check.get('status')!r}")
    figures = {name: figure["value"] for name, figure in check.get("figures", {}).items()}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise BreakdownError(f"{path}: the power check gives no figure {name}")
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    return figures, total


def breakdown(report, level, config, lefs, clock_ports):
    figures, total_item = read_report(report, level)
    instances = read_instances(report / "power" / "instances.tsv")
    activity = read_activity(report / "activity" / "activity.tcl")
    netlist = read_netlist(report / "layout" / "final.v")
    masters, _ = read_lef(lefs)
    connectivity = Connectivity(netlist, masters)

    # EVERY INSTANCE IN BOTH VIEWS
    logical = {name for name, (cell, *_) in instances.items() if not PHYSICAL.match(cell)}
    missing = sorted(logical - netlist.keys())
    extra = sorted(netlist.keys() - instances.keys())
    if missing or extra:
        raise BreakdownError(f"the power table and the netlist differ: {len(missing)} instances only in the table "
                             f"({', '.join(missing[:3])}), {len(extra)} only in the netlist ({', '.join(extra[:3])})")
    for name in logical:
        if netlist[name][0] != instances[name][0]:
            raise BreakdownError(f"{name} is {instances[name][0]} in the power table and {netlist[name][0]} in the netlist")

    # KINDS
    tree = clock_network(netlist, connectivity, clock_ports)
    kinds = {}
    for name, (cell, *_) in instances.items():
        kind = kind_of(name, cell, tree)
        if kind is None:
            raise BreakdownError(f"instance {name} of cell {cell} is not classified")
        kinds[name] = kind

    # MACRO CLOCK PINS AND ENABLES
    macro_cells = sorted({instances[name][0] for name, kind in kinds.items() if kind == "macro"})
    energies = clock_pin_energy(power_libraries(report), macro_cells)
    core_rate = pin_activity(activity, clock_ports[0])[0] / 2
    window_ns = figures["workload_ns"]
    groups = {}
    for name, kind in sorted(kinds.items()):
        if kind != "macro":
            continue
        cell, internal, *_ = instances[name]
        group = groups.setdefault(MACRO_GROUPS[cell], {"cell": cell, "count": 0, "clock_w": 0.0, "saving_w": 0.0,
                                                      "pins": 0, "enables": {}})
        group["count"] += 1
        clock_w = 0.0
        for pin, energy in energies[cell].items():
            if pin not in CLOCK_ENABLES:
                raise BreakdownError(f"clock pin {cell}/{pin} has no known enable")
            density, _ = pin_activity(activity, f"{name}.{pin}")
            power = energy * density / 2
            _, duty = pin_activity(activity, f"{name}.{CLOCK_ENABLES[pin]}")
            clock_w += power
            saving = power - energy * core_rate * duty
            group["pins"] += 1
            group["saving_w"] += saving
            enable = group["enables"].setdefault(CLOCK_ENABLES[pin], {"duties": [], "pins": 0, "clock_w": 0.0, "saving_w": 0.0})
            enable["duties"].append(duty)
            enable["pins"] += 1
            enable["clock_w"] += power
            enable["saving_w"] += saving
        for pin in OTHER_ENABLES:
            if any(pin == key.split("[")[0] for key in netlist[name][1]):
                enable = group["enables"].setdefault(pin, {"duties": [], "pins": 0})
                enable["duties"].append(pin_activity(activity, f"{name}.{pin}")[1])
        if clock_w > internal * (1 + 1e-6):
            raise BreakdownError(f"{name}: clock-pin power {clock_w * 1e3:.4f} mW exceeds its internal power "
                                 f"{internal * 1e3:.4f} mW")
        group["clock_w"] += clock_w

    # SUMS BY KIND
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])  # instances, internal, switching, leakage in W
    clock_by_group = {group: data["clock_w"] for group, data in groups.items()}
    for name, kind in kinds.items():
        cell, internal, switching, leakage = instances[name]
        row = rows[kind]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
    fixed_rates = fixed_macro_power(config)
    counts = defaultdict(int)
    for name, kind in kinds.items():
        if kind == "macro":
            counts[instances[name][0]] += 1
    fixed_mw = sum(fixed_rates.get(cell, 0.0) * count for cell, count in counts.items())

    table = []
    order = sorted(groups, key=lambda group: list(MACRO_GROUPS.values()).index(group))
    for group in order:
        data = groups[group]
        label = f"macro clock pins, {group} ({data['cell']} x{data['count']})"
        table.append((label, data["count"], data["clock_w"], 0.0, 0.0))
    macro = rows["macro"]
    table.append(("other macro power", macro[0], macro[1] - sum(clock_by_group.values()), macro[2], macro[3]))
    labels = {"flops": "flops (sequential cells)", "clock tree": "clock tree (buffers, inverters, clock gates)",
              "logic": "logic", "physical": "fill, decap and taps"}
    for kind, label in labels.items():
        row = rows.get(kind, [0, 0.0, 0.0, 0.0])
        table.append((label, *row))

    liberty_mw = sum((row[2] + row[3] + row[4]) for row in table) * 1e3
    total_mw = liberty_mw + fixed_mw
    problems = []
    if abs(total_mw - figures["power_mw"]) > TOLERANCE_MW:
        problems.append(f"the table adds up to {total_mw:.3f} mW, the power check gives power_mw {figures['power_mw']:.3f} mW")
    for index, name in ((2, "internal_power_mw"), (3, "switching_power_mw"), (4, "leakage_power_mw")):
        mine = sum(row[index] for row in table) * 1e3
        if abs(mine - figures[name]) > TOLERANCE_MW:
            problems.append(f"{name}: the table gives {mine:.3f} mW, the power check {figures[name]:.3f} mW")

    # UNITS
    units = attribute(netlist, connectivity, tree)
    by_unit = defaultdict(lambda: {"count": 0, "w": 0.0, "how": defaultdict(int), "how_w": defaultdict(float)})
    for name, (cell, internal, switching, leakage) in instances.items():
        unit, how = units.get(name, ("other", "fill, decap and taps"))
        entry = by_unit[unit]
        entry["count"] += 1
        entry["w"] += internal + switching + leakage
        entry["how"][how] += 1
        entry["how_w"][how] += internal + switching + leakage

    # PRINT
    lines = [f"Power of {level} by kind, from {report}", f"{total_item}, over {window_ns:.3f} ns "
             f"({window_ns * core_rate * 1e-9:.1f} periods of {clock_ports[0]})", ""]
    lines.append(f"{'kind':<58} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    for label, count, internal, switching, leakage in table:
        lines.append(f"{label:<58} {count:>6} {internal * 1e3:>9.2f} {switching * 1e3:>9.2f} {leakage * 1e3:>8.2f} "
                     f"{(internal + switching + leakage) * 1e3:>9.2f}")
    fixed_label = "fixed macro power of the limits (power.macro_mw)"
    lines.append(f"{fixed_label:<58} {sum(counts.values()):>6} {'':>9} {'':>9} {'':>8} {fixed_mw:>9.2f}")
    parts = [sum(row[index] for row in table) * 1e3 for index in (2, 3, 4)]
    lines.append(f"{'total':<58} {len(instances):>6} {parts[0]:>9.2f} {parts[1]:>9.2f} {parts[2]:>8.2f} {total_mw:>9.2f}")
    lines.append(f"{'power_mw of the power check':<58} {'':>6} {figures['internal_power_mw']:>9.2f} "
                 f"{figures['switching_power_mw']:>9.2f} {figures['leakage_power_mw']:>8.2f} {figures['power_mw']:>9.2f}")
    lines.append("")
    compare = [("macro_power_mw", macro[1] + macro[2] + macro[3], fixed_mw), ("sequential_power_mw", sum(rows["flops"][1:]), 0),
               ("clock_power_mw", sum(rows["clock tree"][1:]), 0), ("combinational_power_mw", sum(rows["logic"][1:]), 0)]
    if any(name in figures for name, *_ in compare):
        lines.append("The power check's own groups beside the same kinds here, leakage included (mW):")
        for name, watts, extra_mw in compare:
            if name in figures:
                lines.append(f"  {name:<24} {figures[name]:>8.2f}   here {watts * 1e3 + extra_mw:>8.2f}")
        lines.append("")

    lines.append(f"Power of {level} by unit (Liberty power with leakage, and its share of all Liberty power)")
    lines.append("")
    lines.append(f"{'unit':<12} {'cells':>6} {'by name':>8} {'by fan-out':>10} {'by fan-in':>9} {'mW':>8} {'share':>6}")
    for unit in UNITS + ["clock tree", "other"]:
        entry = by_unit.get(unit)
        if not entry:
            lines.append(f"{unit:<12} {0:>6}")
            continue
        how = entry["how"]
        lines.append(f"{unit:<12} {entry['count']:>6} {how['name']:>8} {how['registers fed']:>10} "
                     f"{how['registers feeding it']:>9} {entry['w'] * 1e3:>8.2f} {entry['w'] * 1e3 / liberty_mw:>6.1%}")
    lines.append(f"{'fixed macro':<12} {'':>6} {'':>8} {'':>10} {'':>9} {fixed_mw:>8.2f}")
    lines.append(f"{'total':<12} {len(instances):>6} {'':>8} {'':>10} {'':>9} {total_mw:>8.2f}")
    other = by_unit.get("other")
    if other:
        lines.append("")
        lines.append("other holds:")
        for how in ("name outside the units", "not attributed", "fill, decap and taps"):
            lines.append(f"  {how:<24} {other['how'][how]:>6} cells {other['how_w'][how] * 1e3:>8.3f} mW "
                         f"({other['how_w'][how] * 1e3 / liberty_mw:.2%} of the Liberty power)")
    lines.append("")

    lines.append(f"Macro enables over the workload (fraction of the window high; mean, min and max over the group)")
    lines.append("and the clock-pin power that gating each clock by its access would leave out")
    lines.append("")
    lines.append(f"{'group':<16} {'enable':<7} {'mean':>6} {'min':>6} {'max':>6} {'clock pins':>10} {'clock mW':>9} {'saving mW':>9}")
    saving_mw = 0.0
    for group in order:
        data = groups[group]
        first = True
        for pin, enable in data["enables"].items():
            duties = enable["duties"]
            tail = ""
            if enable["pins"]:
                tail = f"{enable['pins']:>10} {enable['clock_w'] * 1e3:>9.2f} {enable['saving_w'] * 1e3:>9.2f}"
            lines.append(f"{group if first else '':<16} {pin:<7} {sum(duties) / len(duties):>6.1%} {min(duties):>6.1%} "
                         f"{max(duties):>6.1%} {tail}".rstrip())
            first = False
        saving_mw += data["saving_w"] * 1e3
    lines.append(f"{'all macros':<16} {'':<7} {'':>6} {'':>6} {'':>6} {sum(g['pins'] for g in groups.values()):>10} "
                 f"{sum(clock_by_group.values()) * 1e3:>9.2f} {saving_mw:>9.2f}")
    lines.append("")
    lines.append(f"power_mw {figures['power_mw']:.2f} less that saving: {figures['power_mw'] - saving_mw:.2f} mW")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power check's workload power down by kind, unit and macro enable.")
    parser.add_argument("report", type=Path, help="the --out folder of a sign-off run that ran the power check")
    parser.add_argument("--level", required=True, help="the configuration's name, as report.json gives it")
    parser.add_argument("--config", type=Path, help="the configuration (default: signoff/LEVEL.toml)")
    parser.add_argument("--lef", action="append", help="LEF files for pin directions (default: the kit's)")
    parser.add_argument("--clock", action="append", help="clock ports, the core clock first (default: clk, reg_clk)")
    parser.add_argument("--out", type=Path, help="also write the tables to this file")
    args = parser.parse_args()

    config = args.config or ROOT / "signoff" / f"{args.level}.toml"
    try:
        lines, problems = breakdown(args.report, args.level, config, args.lef or platform_lefs(),
                                    args.clock or ["clk", "reg_clk"])
    except (BreakdownError, ReadError, OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL read: {error}")
        return 1
    verdict = [f"FAIL total: {problem}" for problem in problems] or [f"PASS power breakdown of {args.level}: every line read, every instance classified, the total is power_mw"]
    text = "\n".join(lines + [""] + verdict) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
