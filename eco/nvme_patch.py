#!/usr/bin/env python3
"""Works out the metal-only patch of release 1.1 on the frozen netlist.

Release 1.1 makes bit 5 of the FC TYPE byte a don't-care in the candidate test (TYPE 0x08 or 0x28).
Inside the fan-in cone of each register that the change reaches, the registers that carry that bit
are read as zero: every gate pin in the cone whose signal depends on those registers alone is tied
to the value that it has when they hold zero. The patch lists those pins, the constant each takes, and
the spare cell of the nearest cluster that gives it (a tie-low cell for 0, a free spare gate whose
inputs are tied low for 1). It fails when a changed gate also drives logic outside the cone, which
would need a copy of that gate.
"""
import argparse
import collections
import gzip
import json
import math
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake)")
SPARE = re.compile(r"^spare_(\d+)_(\w+?)(_\d+)?$")
# Free spare gates whose output is 1 while every input is tied low
PORT = "<port>"
HIGH_WHEN_LOW = ("invx1", "nand2x1", "nor2x1", "aoi22x1", "oai22x1")


class PatchError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    directions, functions = {}, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_text in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = re.match(r'\s*"?(\w+)"?', cell_text).group(1)
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)', cell_text, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if direction:
                    directions[(cell, pin.group(1))] = direction.group(1)
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    functions[(cell, pin.group(1))] = function.group(1)
    if not directions:
        raise PatchError("no pins read from the Liberty files")
    return directions, functions


def evaluate(function, values):
    """Evaluates a Liberty function with 0/1 inputs."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
    for name in names:
        if name not in values:
            raise PatchError(f"function {function} reads {name}, which has no value")
    try:
        return eval(expression, {"__builtins__": {}}, dict(values)) & 1
    except SyntaxError as error:
        raise PatchError(f"cannot evaluate {function}: {error}")


# NETLIST
def read_netlist(path, directions):
    text = Path(path).read_text()
    if re.search(r"^\s*assign\b", text, re.M):
        raise PatchError("the netlist has assign statements, which this reader does not follow")
    instances = {}
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "endmodule"):
            continue
        name = name.lstrip("\\")
        instances[name] = (cell, {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
    if not instances:
        raise PatchError(f"no instances in {path}")
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, connection in pins.items():
            direction = directions.get((cell, pin))
            if direction is None:
                raise PatchError(f"{name} ({cell}) pin {pin} has no direction in the Liberty files")
            # A bus pin takes a concatenation, most significant bit first
            nets = [connection]
            if connection.startswith("{"):
                nets = [net.strip().lstrip("\\") for net in connection.strip("{}").split(",")]
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    # An output port counts as a load that leaves the cone
    for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, re.M):
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        for bit in bits:
            loads[bit].append((PORT, bit))
    return instances, drivers, loads


def input_pins(cell, pins, directions):
    return {pin: net for pin, net in pins.items() if directions[(cell, pin)] == "input"}


def fanin_cone(register_pin, instances, drivers, directions):
    """Combinational gates in the fan-in of a register pin, up to registers, macros and ports."""
    name, pin = register_pin
    start = instances[name][1][pin]
    gates, stack = set(), [start]
    while stack:
        net = stack.pop()
        if net not in drivers:
            continue
        driver = drivers[net][0]
        cell, pins = instances[driver]
        if SEQUENTIAL.match(cell) or driver in gates:
            continue
        gates.add(driver)
        stack.extend(input_pins(cell, pins, directions).values())
    return start, gates


def fanout_registers(gate, instances, loads, directions):
    """Register and macro pins, and output ports, reached from a gate's output through combinational logic."""
    reached, seen, stack = set(), set(), [gate]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        cell, pins = instances[name]
        for pin, net in pins.items():
            if directions[(cell, pin)] != "output":
                continue
            for load, load_pin in loads.get(net, []):
                if load == PORT:
                    reached.add(f"port {load_pin}")
                elif SEQUENTIAL.match(instances[load][0]):
                    reached.add(f"{load}/{load_pin}")
                else:
                    stack.append(load)
    return reached


# PLACES
def read_places(def_path):
    places, units = {}, None
    component = None
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                component = match.group(1).replace("\\", "")
            match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and component:
                places[component] = (int(match.group(2)) / units, int(match.group(3)) / units)
                component = None
    if units is None or not places:
        raise PatchError(f"no placed components read from {def_path}")
    return places


# PATCH
def build_patch(args):
    directions, functions = read_liberty(args.liberty)
    instances, drivers, loads = read_netlist(args.netlist, directions)
    places = read_places(args.def_file)

    forced = {}
    for item in args.force:
        register, value = item.rsplit("=", 1)
        matches = [name for name in instances if name == register or name.startswith(register + "$")]
        if len(matches) != 1:
            raise PatchError(f"register {register}: {len(matches)} matches in the netlist")
        forced[matches[0]] = int(value)

    # Constant value of every net that depends on the forced registers alone
    def forced_value(net, memo):
        if net in memo:
            return memo[net]
        memo[net] = None
        if net not in drivers:
            return None
        name, pin = drivers[net]
        cell, pins = instances[name]
        if name in forced:
            memo[net] = forced[name] if pin == "Q" else 1 - forced[name] if pin == "QN" else None
            return memo[net]
        # A tie cell is constant, but its net does not depend on the forced registers
        if SEQUENTIAL.match(cell) or (cell, pin) not in functions or not input_pins(cell, pins, directions):
            return None
        values = {}
        for input_pin, input_net in input_pins(cell, pins, directions).items():
            value = forced_value(input_net, memo)
            if value is None:
                return None
            values[input_pin] = value
        memo[net] = evaluate(functions[(cell, pin)], values)
        return memo[net]

    changes, report = [], {"registers": [], "forced": forced}
    for register in args.register:
        matches = [name for name in instances if name == register or name.startswith(register + "$")]
        if len(matches) != 1:
            raise PatchError(f"register {register}: {len(matches)} matches in the netlist")
        d_net, cone = fanin_cone((matches[0], "D"), instances, drivers, directions)
        memo = {}
        entries = []
        for gate in sorted(cone):
            cell, pins = instances[gate]
            if forced_value(pins[[p for p in pins if directions[(cell, p)] == "output"][0]], memo) is not None:
                continue
            for pin, net in sorted(input_pins(cell, pins, directions).items()):
                value = forced_value(net, memo)
                if value is not None:
                    entries.append((gate, pin, net, value))
        if not entries:
            raise PatchError(f"{register}: the forced registers do not reach its D pin")
        report["registers"].append({"register": matches[0], "d_net": d_net, "cone_gates": len(cone)})
        for gate, pin, net, value in entries:
            reached = fanout_registers(gate, instances, loads, directions)
            if reached != {f"{matches[0]}/D"}:
                raise PatchError(f"{gate} also drives {sorted(reached - {matches[0] + '/D'})}; it would need a copy")
            changes.append({"register": matches[0], "instance": gate, "cell": instances[gate][0], "pin": pin,
                            "old_net": net, "value": value, "place_um": places[gate]})

    # Spare cells
    clusters = collections.defaultdict(dict)
    for name, (cell, pins) in instances.items():
        match = SPARE.match(name)
        if not match or name not in places:
            continue
        number, kind, suffix = match.groups()
        if kind == "tie" or (suffix and cell.startswith("TIELO")):
            clusters[int(number)].setdefault("low", []).append((name, pins["L"]))
            continue
        output = [pin for (master, pin), direction in directions.items() if master == cell and direction == "output"][0]
        free = output not in pins or pins[output] == "" or not loads.get(pins[output])
        if free and kind in HIGH_WHEN_LOW:
            clusters[int(number)].setdefault("high", []).append((name, output, kind))
    if not clusters:
        raise PatchError("no spare clusters in the netlist")
    centres = {}
    for name, place in places.items():
        match = SPARE.match(name)
        if match:
            centres.setdefault(int(match.group(1)), []).append(place)
    centres = {number: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for number, points in centres.items()}

    used = {}
    for change in changes:
        x, y = change["place_um"]
        kind = "low" if change["value"] == 0 else "high"
        ranked = sorted((math.hypot(cx - x, cy - y), number) for number, (cx, cy) in centres.items()
                        if clusters[number].get(kind))
        if not ranked:
            raise PatchError(f"no cluster has a free spare for a constant {change['value']}")
        distance, number = ranked[0]
        if kind == "low":
            spare, net = clusters[number]["low"][0][0], clusters[number]["low"][0][1]
            spare_pin = "L"
        else:
            key = (number, "high")
            if key not in used:
                name, spare_pin, gate_kind = sorted(clusters[number]["high"],
                                                    key=lambda item: HIGH_WHEN_LOW.index(item[2]))[0]
                used[key] = (name, spare_pin, f"nvme_high_{number}")
            spare, spare_pin, net = used[key]
        change.update({"cluster": number, "cluster_um": [round(c, 3) for c in centres[number]],
                       "distance_um": round(distance, 3), "spare": spare, "spare_pin": spare_pin, "new_net": net})
    report["changes"] = changes
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", nargs="+", required=True, help="registers whose function changes")
    parser.add_argument("--force", nargs="+", required=True, help="REGISTER=VALUE read inside their cones")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        report = build_patch(args)
    except PatchError as error:
        print(f"nvme patch: FAIL: {error}")
        return 1
    Path(args.out).write_text(json.dumps(report, indent=1) + "\n")
    # The same changes as a Tcl list of dictionaries, for the router session
    keys = ("register", "instance", "pin", "old_net", "value", "spare", "spare_pin", "new_net", "cluster", "distance_um")
    with open(Path(args.out).with_suffix(".tcl"), "w") as handle:
        handle.write("set nvme_changes {\n")
        for change in report["changes"]:
            handle.write("  {" + " ".join("%s {%s}" % (key, change[key]) for key in keys) + "}\n")
        handle.write("}\n")
    for change in report["changes"]:
        print(f"{change['instance']}/{change['pin']} ({change['cell']}): {change['old_net']} -> {change['value']} "
              f"from {change['spare']}/{change['spare_pin']}, cluster {change['cluster']} at "
              f"{change['distance_um']} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
