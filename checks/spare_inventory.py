#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from defread import ReadError, component_box, plain, platform_lefs, read_def, read_lef

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)(?:_\d+)?$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")  # fill, decap and taps, also when the LEF class says CORE
BIN_UM = 10.0
INTENT_UM = 15.0  # the reach that flow/spare_cells.tcl aims at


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


def gate_state(name, master, cluster, ties, nets):
    """'free', or why the gate is not: an input off its cluster's tie nets or an output in use."""
    for pin, (direction, use) in sorted(master.pins.items()):
        if use != "SIGNAL":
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


def inventory(path, masters):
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
            state = gate_state(gate.name, masters[gate.master], cluster, set(ties), nets)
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
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description="List the spare-gate clusters of a layout and the distance from its logic to them.")
    parser.add_argument("defs", nargs="+", help="placed or routed DEF files")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's)")
    parser.add_argument("--out", help="write the tables to this file and print only a summary")
    args = parser.parse_args()
    report, summaries = [], []
    try:
        masters, _ = read_lef(args.lef or platform_lefs())
        for path in args.defs:
            lines, summary = inventory(path, masters)
            report += lines + [""]
            summaries.append(summary)
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL read: {error}")
        return 1
    text = "\n".join(report)
    if not args.out:
        print(text, end="")
        return 0
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print("\n".join(summaries + [f"tables in {args.out}"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
