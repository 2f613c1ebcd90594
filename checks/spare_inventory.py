#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from defread import ReadError, component_box, plain, platform_lefs, read_def, read_lef

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)(_\d+)?$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")  # fill, decap and taps, also when the LEF class says CORE
BIN_UM = 10.0
INTENT_UM = 15.0  # the reach that flow/spare_cells.tcl aims at
CLOCK_PORT = "clk"
TRACE_LIMIT = 64

results = []


def report(lines, passed, item, words):
    results.append(passed)
    lines.append(f"{'PASS' if passed else 'FAIL'} {item}: {words}")


def some(names, count=3):
    names = list(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def centre(component, master):
    x0, y0, x1, y1 = component_box(component, master)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def is_tie(master):
    return master.kind.startswith("CORE TIE")


def pin_nets(design, names):
    found = {}
    for net in design.nets.values():
        for instance, pin in net.connections:
            if instance in names:
                found[(instance, pin)] = net
    return found


def is_scan_flop(master):
    return "SI" in master.pins and "SE" in master.pins


def signal_pins(master, direction):
    return [pin for pin, (way, use) in master.pins.items() if way == direction and use not in ("POWER", "GROUND")]


def gate_state(name, master, cluster, ties, nets, scan_only=None):
    """'free', or why the gate is not: an input off its cluster's tie nets or an output in use.

    A spare flop is free with its scan, enable and clock pins wired, as long as its output feeds only
    the scan path."""
    flop = is_scan_flop(master)
    for pin, (direction, use) in sorted(master.pins.items()):
        if use not in ("SIGNAL", "CLOCK") or (use == "CLOCK" and not flop):
            continue
        if flop and pin in ("SI", "SE", "CLK"):
            continue
        if flop and direction == "OUTPUT":
            net = nets.get((name, pin))
            if net is not None and scan_only is not None and not scan_only(net, name):
                return f"output {pin} on {net.name}"
            continue
        net = nets.get((name, pin))
        if direction == "INPUT":
            if net is None:
                return f"input {pin} open"
            tied = any(instance in ties for instance, _ in net.connections)
            others = [instance for instance, _ in net.connections if instance not in cluster]
            if not tied or others:
                return f"input {pin} on {net.name}"
        elif net is not None and len(net.connections) > 1:
            return f"output {pin} on {net.name}"
    return "free"


def tie_state(names, cluster, nets):
    used = set()
    for name in names:
        for (instance, _), net in nets.items():
            if instance == name and any(other not in cluster for other, _ in net.connections):
                used.add(name)
    return "free" if not used else f"{len(used)} in use"


def percentile(values, share):
    return values[min(len(values) - 1, max(0, math.ceil(share * len(values)) - 1))]


class Connectivity:
    """Pin-to-net and net-to-driver maps of a whole layout, for tracing through buffers."""

    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of, self.driver = {}, {}
        for net in design.nets.values():
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net.name] = (instance, pin)
                elif masters[design.components[instance].master].pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                    self.driver[net.name] = (instance, pin)

    def master(self, instance):
        return self.masters[self.design.components[instance].master]

    def passes(self, instance):
        """The input pin of a buffer or inverter, else None."""
        master = self.master(instance)
        ins, outs = signal_pins(master, "INPUT"), signal_pins(master, "OUTPUT")
        return ins[0] if len(ins) == 1 and len(outs) == 1 else None

    def scan_only(self, net, driver):
        """Whether every load behind a net, through buffers and inverters, is a scan input or scan_out."""
        waiting, seen = [(net, driver)], set()
        while waiting:
            net, driver = waiting.pop()
            if net.name in seen or len(seen) > TRACE_LIMIT:
                return False
            seen.add(net.name)
            if all(instance == driver for instance, _ in net.connections):
                return False
            for instance, pin in net.connections:
                if instance == driver:
                    continue
                if instance == "PIN":
                    if not plain(pin).startswith("scan_out"):
                        return False
                    continue
                master = self.master(instance)
                if is_scan_flop(master) and pin == "SI":
                    continue
                if self.passes(instance) == pin:
                    after = [self.net_of.get((instance, out)) for out in signal_pins(master, "OUTPUT")]
                    if None in after:
                        return False
                    waiting += [(item, instance) for item in after]
                    continue
                return False
        return True

    def clock_source(self, instance):
        """The buffers and inverters from a clock pin back to the clock port, or why there are none."""
        net, stages = self.net_of.get((instance, "CLK")), []
        if net is None:
            return None, "CLK open"
        while len(stages) < TRACE_LIMIT:
            driver = self.driver.get(net.name)
            if driver is None:
                return None, f"net {plain(net.name)} has no driver"
            name, pin = driver
            if name == "PIN":
                if plain(pin) != CLOCK_PORT:
                    return None, f"reaches the input {plain(pin)}"
                if not stages:
                    return None, f"CLK on the {CLOCK_PORT} port net, with no clock buffer"
                return stages, None
            master = self.master(name)
            if "GCLK" in master.pins:
                return None, f"through the clock gate {plain(name)}"
            entry = self.passes(name)
            if entry is None:
                return None, f"driven by {plain(name)} ({master.name}), which is no clock buffer"
            stages.append(name)
            net = self.net_of.get((name, entry))
            if net is None:
                return None, f"{plain(name)} has its input open"
        return None, f"more than {TRACE_LIMIT} stages"


def read_chains(path):
    """Chain and position, counted from scan_in, of every flop in the scan-chain record."""
    where, current, lengths, clocks = {}, None, {}, {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        head = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
        if head:
            current = int(head[1])
            lengths[current], clocks[current] = int(head[3]), head[2]
            position = 0
        elif current is not None and line.startswith(" "):
            position += 1
            where[plain(line.strip())] = (current, position)
        else:
            raise ReadError(f"{path}: cannot read '{line.strip()}'")
    if not where:
        raise ReadError(f"{path} lists no flops")
    return where, lengths, clocks


def check_kinds(lines, clusters, masters, kinds):
    lacking = []
    for number, members in sorted(clusters.items()):
        present = set()
        for component in members:
            match = SPARE.match(component.name)
            if match and not match[3] and masters[component.master].name.split("_ASAP7")[0].lower() == match[2]:
                present.add(match[2])
        missing = [kind for kind in kinds if kind not in present]
        if missing:
            lacking.append(f"cluster {number} lacks {' '.join(missing)}")
    report(lines, not lacking, "cluster kinds", f"{len(clusters) - len(lacking)} of {len(clusters)} clusters hold each of the "
           f"{len(kinds)} kinds ({' '.join(kinds)})" + (f"; {some(lacking)}" if lacking else ""))


def check_flops(lines, design, masters, clusters, connectivity, chains):
    where, lengths, clocks = chains
    flops = sorted((component for members in clusters.values() for component in members
                    if is_scan_flop(masters[component.master])), key=lambda item: (int(SPARE.match(item.name)[1]), item.name))
    lines += ["", f"{'spare flop':<20} {'chain':>5} {'position':>13}  {'D tied by':<24} clock"]
    faults = []
    for component in flops:
        name = plain(component.name)
        chain = where.get(name)
        place = f"{chain[1]:>5} of {lengths[chain[0]]:<5}" if chain else f"{'-':>13}"
        number = SPARE.match(component.name)[1]
        low = connectivity.net_of.get((component.name, "D"))
        tie = connectivity.driver.get(low.name, ("PIN", ""))[0] if low else "PIN"
        tied = tie != "PIN" and connectivity.master(tie).kind == "CORE TIELOW" and SPARE.match(tie) is not None \
            and SPARE.match(tie)[1] == number
        stages, problem = connectivity.clock_source(component.name)
        lines.append(f"{name:<20} {chain[0] if chain else '-':>5} {place}  "
                     f"{(plain(tie) if tied else 'not tied low by its cluster'):<24} "
                     + (f"{CLOCK_PORT} through {len(stages)} buffers, leaf {plain(stages[0])}" if stages else problem))
        if chain is None:
            faults.append(f"{name} is on no chain")
        elif clocks[chain[0]] != CLOCK_PORT:
            faults.append(f"{name} is on chain {chain[0]}, which shifts on {clocks[chain[0]]}")
        if not tied:
            faults.append(f"{name} has D {'open' if low is None else 'on ' + plain(low.name)}, not on a tie-low cell of its cluster")
        if problem:
            faults.append(f"{name} clock: {problem}")
    if not flops:
        faults.append("the layout holds no spare flop")
    report(lines, not faults, "spare flops", f"{len(flops)} spare flops, each on a chain, with D tied low and CLK on the "
           f"clock tree" if not faults else f"{len(faults)} faults: {some(faults)}")


def inventory(path, masters, reach=None, kinds=None, chains=None):
    design = read_def(path)
    missing = sorted({component.master for component in design.components.values()} - masters.keys())
    if missing:
        raise ReadError(f"the LEF files lack {', '.join(missing[:5])}")

    # CLUSTERS
    clusters = defaultdict(list)
    for component in design.components.values():
        match = SPARE.match(component.name)
        if match:
            clusters[int(match[1])].append(component)
    if not clusters:
        raise ReadError(f"{path} holds no spare cells (spare_<n>_<gate>)")
    spare_names = {component.name for members in clusters.values() for component in members}
    nets = pin_nets(design, spare_names)
    flops_present = any(is_scan_flop(masters[design.components[name].master]) for name in spare_names)
    connectivity = Connectivity(design, masters) if chains is not None or flops_present else None

    lines = [f"layout {path}", f"units {design.units} per um", ""]
    lines.append(f"{'cluster':<8} {'x um':>7} {'y um':>7}  {'cell':<20} {'master':<22} state")
    places, totals, unplaced = {}, Counter(), []
    for number in sorted(clusters):
        members = clusters[number]
        unplaced += [component.name for component in members if component.status == "UNPLACED"]
        points = [centre(component, masters[component.master]) for component in members]
        places[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        cluster = {component.name for component in members}
        ties = sorted(component.name for component in members if is_tie(masters[component.master]))
        gates = sorted((component for component in members if component.name not in ties), key=lambda item: item.name)
        x, y = places[number]
        lead = f"{number:<8} {x:7.2f} {y:7.2f}"
        for gate in gates:
            state = gate_state(gate.name, masters[gate.master], cluster, set(ties), nets,
                               connectivity.scan_only if connectivity else None)
            lines.append(f"{lead}  {plain(gate.name):<20} {gate.master:<22} {state}")
            totals[gate.master] += 1
            lead = " " * len(lead)
        tie_masters = Counter(design.components[name].master for name in ties)
        for master, count in sorted(tie_masters.items()):
            lines.append(f"{lead}  {f'ties ({count})':<20} {master:<22} {tie_state(ties, cluster, nets)}")
            totals[master] += count
            lead = " " * len(lead)
    if unplaced:
        raise ReadError(f"spare cells without a place: {', '.join(unplaced[:5])}")

    lines += ["", "masters of the spare cells"]
    lines += [f"  {master:<22} {count:5d}" for master, count in sorted(totals.items())]

    # DISTANCE FROM LOGIC
    # Rectilinear, between cell centres, because that is the wire a metal-only change would add.
    measured = []
    for component in design.components.values():
        master = masters[component.master]
        if not master.kind.startswith("CORE") or master.kind.endswith(("SPACER", "WELLTAP")):
            continue
        if PHYSICAL.match(component.master) or component.name in spare_names or component.status == "UNPLACED":
            continue
        x, y = centre(component, master)
        distance, number = min((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in places.items())
        measured.append((distance, component.name, component.master, x, y, number))
    if not measured:
        raise ReadError(f"{path} holds no placed logic cells to measure from")
    measured.sort()
    distances = [item[0] for item in measured]
    far, name, master, x, y, number = measured[-1]
    cx, cy = places[number]
    near = sum(distance <= INTENT_UM for distance in distances)
    lines += ["", f"logic cells {len(measured)}, rectilinear distance from the cell centre to the nearest cluster centre",
              "  " + ", ".join(f"{label} {percentile(distances, share):.1f} um"
                               for label, share in (("median", 0.5), ("90%", 0.9), ("99%", 0.99))),
              f"  within {INTENT_UM:g} um: {near} cells ({100 * near / len(distances):.1f}%)",
              f"  largest {far:.1f} um (straight line {math.hypot(x - cx, y - cy):.1f} um): {plain(name)} ({master})"
              f" at ({x:.2f}, {y:.2f}), nearest cluster {number} at ({cx:.2f}, {cy:.2f})",
              "", f"{'distance um':<12} {'cells':>7} {'share':>7}"]
    bins = Counter(int(distance // BIN_UM) for distance in distances)
    for index in range(max(bins) + 1):
        label = f"{index * BIN_UM:g}-{(index + 1) * BIN_UM:g}"
        lines.append(f"{label:<12} {bins[index]:7d} {100 * bins[index] / len(distances):6.1f}%")
    summary = f"{path}: {len(clusters)} clusters, largest distance {far:.1f} um from {plain(name)}"

    # CHECKS
    if reach is None and kinds is None and chains is None:
        return lines, summary
    lines += ["", "checks"]
    if reach is not None:
        beyond = [item for item in measured if item[0] > reach]
        report(lines, not beyond, "spare reach", f"{len(beyond)} of {len(measured)} logic cells more than {reach:g} um of "
               f"rectilinear wire from a cluster, largest {far:.1f} um (straight line {math.hypot(x - cx, y - cy):.1f} um) "
               f"from {plain(name)} ({master}) at ({x:.2f}, {y:.2f}) to cluster {number}")
    if kinds is not None:
        check_kinds(lines, clusters, masters, kinds)
    if chains is not None:
        check_flops(lines, design, masters, clusters, connectivity, chains)
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description="List the spare-gate clusters of a layout and the distance from its logic to them.")
    parser.add_argument("defs", nargs="+", help="placed or routed DEF files")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's)")
    parser.add_argument("--out", help="write the tables to this file and print only a summary")
    parser.add_argument("--reach", type=float, help="fail when a logic cell lies further than this many um from every cluster")
    parser.add_argument("--kinds", nargs="+", help="fail when a cluster lacks one of these cells (spare_<n>_<kind>)")
    parser.add_argument("--chains", help="scan-chain record: list each spare flop's chain and fail on one off the chains, "
                                         "with D not tied low or with CLK not on the clock tree")
    args = parser.parse_args()
    checking = args.reach is not None or args.kinds is not None or args.chains is not None
    tables, summaries = [], []
    try:
        masters, _ = read_lef(args.lef or platform_lefs())
        chains = read_chains(args.chains) if args.chains else None
        for path in args.defs:
            lines, summary = inventory(path, masters, args.reach, args.kinds, chains)
            tables += lines + [""]
            summaries.append(summary)
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL read: {error}")
        return 1
    text = "\n".join(tables)
    failed = results.count(False)
    if not args.out:
        print(text, end="")
    else:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        verdicts = [line for line in tables if line.startswith(("layout ", "PASS ", "FAIL "))] if checking else []
        print("\n".join(verdicts + summaries + [f"tables in {args.out}"]))
    if checking:
        print(f"{'SPARES PASS' if not failed else 'SPARES FAIL'}: {len(results) - failed} of {len(results)} items passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
