#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defread import (ReadError, component_box, covered_area, inside_polygon, overlap, plain, platform_lefs, polygon_area,
                     read_def, read_lef)

# TARGETS
UTILIZATION_PCT = 63.0
UTILIZATION_ROOM_PCT = 1.0
HALO_UM = 2.0
MACROS = {"fakeram_256x64": 4, "fakeram_256x128": 4, "fakeregfile_64x64": 8, "fakeregfile_128x64": 2}
MIRRORS = {"N", "FN", "FS", "S"}  # S is both mirrors at once, so the pins stay on a side edge
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
ALL_LAYERS = [f"M{level}" for level in range(1, 10)]
CHAINS = 16
REG_CHAIN = "scan_in[15]"  # the constraints time this chain on reg_clk and the others on clk
# Pins on the notch stand 0.1 um inside it, because the router takes the notch as a wide obstruction.
EDGE_UM = 0.12
PLANS = ("L", "rect")  # PIN_PLAN values, L when unset
MIDDLE_SHARE = 0.10  # clk and rst_n of the rectangle within this share of the die width of the north edge's centre

ROOT = Path(__file__).resolve().parent.parent

results = []
opened = []


def report(passed, item, words):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {words}")


def listed_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def some(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def read_settings(path, settings=None, reading=()):
    path = Path(path)
    settings = {} if settings is None else settings
    if path.resolve() in reading:
        raise ReadError(f"{path} includes itself")
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue

        assignment = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*(::?|\?|\+)?=\s*(.*?)\s*(?:#.*)?$", line)
        if assignment:
            name, kind, value = assignment[1], assignment[2], assignment[3]
            if kind == "?" and name in settings:
                continue
            if kind == "+" and settings.get(name):
                value = f"{settings[name]} {value}"
            settings[name] = value
            continue

        # Included files, relative to the including file as the flow's DESIGN_CONFIG makes them
        include = re.match(r"\s*include\s+(.*?)\s*(?:#.*)?$", line)
        if not include:
            raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
        names = include[1].replace("$(dir $(DESIGN_CONFIG))", f"{path.parent}/").split()
        if not names or any("$" in name for name in names):
            raise ReadError(f"{path}:{number}: cannot resolve the include '{include[1]}'")
        for name in names:
            if not Path(name).is_file():
                raise ReadError(f"{path}:{number}: the included file {name} does not exist")
            read_settings(name, settings, reading + (path.resolve(),))
    return settings


def outline_points(text):
    values = [float(value) for value in text.split()]
    if len(values) == 4:
        x0, y0, x1, y1 = values
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(values) < 6 or len(values) % 2:
        raise ReadError(f"cannot read the outline '{text}'")
    return list(zip(values[::2], values[1::2]))


# OUTLINE

def check_outline(design, settings, plan):
    xs, ys = [x for x, _ in design.die], [y for _, y in design.die]
    west, south, east, north = min(xs), min(ys), max(xs), max(ys)
    notch = (west + (east - west) / 2, south + (north - south) / 2)
    stated = settings["DIE_AREA"]
    same = sorted(outline_points(stated)) == sorted((round(x, 3), round(y, 3)) for x, y in design.die)
    report(same, "outline", f"die {east - west:.2f} x {north - south:.2f} um, "
           + ("as DIE_AREA states" if same else f"but DIE_AREA is {stated}"))
    if plan == "rect":
        rectangular = len(design.die) == 4 and len(set(xs)) == 2 and len(set(ys)) == 2
        report(rectangular, "rectangle", "four corners, no notch" if rectangular
               else f"the die has {len(design.die)} corners, so it is not a rectangle")
        return (west, south, east, north), None
    corner = [(x, y) for x, y in design.die if west < x < east and south < y < north]
    if len(design.die) == 4:
        report(True, "notch", f"rectangular die, notch taken as x > {notch[0]:.2f}, y > {notch[1]:.2f}")
    elif len(corner) == 1 and len(design.die) == 6:
        notch = corner[0]
        cut = not inside_polygon(east - 0.01, north - 0.01, design.die)
        report(cut and abs(notch[0] - (west + east) / 2) < 0.5 and abs(notch[1] - (south + north) / 2) < 0.5, "notch",
               f"L outline with its inner corner at ({notch[0]:.2f}, {notch[1]:.2f})")
    else:
        raise ReadError(f"the die outline {design.die} is neither a rectangle nor an L")
    return (west, south, east, north), notch


def check_notch_empty(design, masters, sites, bounds, notch):
    region = (notch[0], notch[1], bounds[2], bounds[3])
    placed = [name for name, component in design.components.items()
              if component.master in masters and overlap(component_box(component, masters[component.master]), region)]
    report(not placed, "notch cells", f"{len(placed)} instances in the notch" + (f": {some(placed)}" if placed else ""))
    rows = [site for site, x, y, count, step in design.rows if overlap((x, y, x + count * step, y + sites.get(site, (0, 0))[1]), region)]
    report(not rows, "notch rows", f"{len(rows)} rows reach into the notch")
    wires = [f"{net} on {layer}" for net, shapes in design.special.items() for layer, box in shapes if overlap(box, region)]
    report(not wires, "notch supply", f"{len(wires)} supply shapes in the notch" + (f": {some(set(wires))}" if wires else ""))
    if len(design.die) == 4:
        blocked = {kind if layer is None else layer for kind, layer, box in design.blockages
                   if box[0] <= region[0] + EDGE_UM and box[1] <= region[1] + EDGE_UM and box[2] >= region[2] - EDGE_UM and box[3] >= region[3] - EDGE_UM}
        missing = [name for name in ["PLACEMENT"] + ALL_LAYERS if name not in blocked]
        report(not missing, "notch blockages", "placement and every layer blocked" if not missing else f"no blockage for {', '.join(missing)}")


# UTILIZATION AND MACROS

def check_macros(design, masters, settings, core):
    macros = {name: component for name, component in design.components.items()
              if masters.get(component.master) and masters[component.master].kind.startswith("BLOCK")}
    counts = Counter(component.master for component in macros.values())
    report(counts == Counter(MACROS), "macro count", ", ".join(f"{counts.get(name, 0)} of {want} {name}" for name, want in MACROS.items())
           + ("" if set(counts) <= set(MACROS) else f", and unexpected {some(set(counts) - set(MACROS))}"))

    unplaced = [name for name, component in macros.items() if component.status not in ("FIXED", "FIRM", "PLACED")]
    report(not unplaced, "macro placement", f"{len(macros) - len(unplaced)} of {len(macros)} placed" + (f", not {some(unplaced)}" if unplaced else ""))

    turned = [f"{name} {component.orient}" for name, component in macros.items() if component.orient not in MIRRORS]
    report(not turned, "macro orientation", "mirrored only" if not turned else f"turned: {some(turned)}")

    boxes = {name: component_box(component, masters[component.master]) for name, component in macros.items()}
    outside = [name for name, box in boxes.items()
               if not all(inside_polygon(x, y, core) or on_outline(x, y, core) for x, y in corners(box))]
    report(not outside, "macros in core", f"{len(boxes) - len(outside)} of {len(boxes)} inside the core" + (f", not {some(outside)}" if outside else ""))

    clashes = [f"{one}/{other}" for one in boxes for other in boxes if one < other and overlap(boxes[one], boxes[other])]
    report(not clashes, "macro overlap", f"{len(clashes)} overlapping pairs" + (f": {some(clashes)}" if clashes else ""))

    halo = float(settings.get("MACRO_HALO", "0") or 0)
    report(halo >= HALO_UM, "halo setting", f"MACRO_HALO is {halo:g} um (at least {HALO_UM:g})")

    rings = {name: (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM) for name, box in boxes.items()}
    intruders = set()
    for name, component in design.components.items():
        master = masters.get(component.master)
        if name in macros or master is None or component.status == "UNPLACED":
            continue
        box = component_box(component, master)
        for macro, ring in rings.items():
            if overlap(box, ring):
                intruders.add(f"{plain(name)} by {macro}")
    report(not intruders, "macro keep-out", f"{len(intruders)} cells within {HALO_UM:g} um of a macro" + (f": {some(intruders)}" if intruders else ""))
    return boxes


def corners(box):
    return [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])]


def on_outline(x, y, points):
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if min(x0, x1) - EDGE_UM <= x <= max(x0, x1) + EDGE_UM and min(y0, y1) - EDGE_UM <= y <= max(y0, y1) + EDGE_UM:
            if abs((x1 - x0) * (y - y0) - (y1 - y0) * (x - x0)) <= EDGE_UM * max(abs(x1 - x0), abs(y1 - y0)):
                return True
    return False


def check_utilization(design, masters, core, macro_boxes, listed=None):
    core_area = polygon_area(core)
    kept = covered_area([(box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM) for box in macro_boxes.values()], core)
    free = core_area - kept
    cells = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master and master.kind.startswith("CORE") and not master.kind.endswith(("SPACER", "WELLTAP")):
            cells += master.width * master.height
    share = 100 * cells / free if free > 0 else 0.0
    words = (f"{share:.1f}% ({cells:.0f} um2 of cells in {free:.0f} um2: core {core_area:.0f} less {kept:.0f} of macros and halos; "
             f"target {UTILIZATION_PCT:g} +/- {UTILIZATION_ROOM_PCT:g})")
    met = abs(share - UTILIZATION_PCT) <= UTILIZATION_ROOM_PCT
    # A miss listed in the pending file is reported open and never passed. A listed item that is met
    # fails, so that its row is removed.
    if listed:
        if met:
            report(False, "utilization", f"{words}, met, but the pending file still lists {listed}")
        else:
            opened.append(listed)
            print(f"OPEN utilization: {words} (listed as {listed})")
        return
    report(met, "utilization", words)


# PINS

def pin_rules(plan, bounds, notch):
    """(pattern, side, rule) for each pin group, the rule taking the pin's box and middle."""
    west, south, east, north = bounds
    if plan == "L":
        return [
            ("rx_*", "west edge, lower half", lambda box, x, y: abs(box[0] - west) <= EDGE_UM and y < notch[1]),
            ("xi_*", "west edge, upper half", lambda box, x, y: abs(box[0] - west) <= EDGE_UM and y > notch[1]),
            ("pay_*", "south edge, west half", lambda box, x, y: abs(box[1] - south) <= EDGE_UM and x < notch[0]),
            ("desc_*", "south edge", lambda box, x, y: abs(box[1] - south) <= EDGE_UM),
            ("reg_*", "inner horizontal edge of the notch", lambda box, x, y: abs(box[3] - notch[1]) <= EDGE_UM and x > notch[0]),
            ("scan_*", "north edge of the west arm", lambda box, x, y: abs(box[3] - north) <= EDGE_UM and x < notch[0]),
        ]

    # Rectangle: sides only, as the groups may move along their edge
    centre, reach = (west + east) / 2, MIDDLE_SHARE * (east - west)
    middle = f"north edge within {reach:.2f} um of x = {centre:.2f}"
    return [
        ("xi_*", "north edge", lambda box, x, y: abs(box[3] - north) <= EDGE_UM),
        ("clk", middle, lambda box, x, y: abs(box[3] - north) <= EDGE_UM and abs(x - centre) <= reach),
        ("rst_n", middle, lambda box, x, y: abs(box[3] - north) <= EDGE_UM and abs(x - centre) <= reach),
        ("rx_*", "north edge", lambda box, x, y: abs(box[3] - north) <= EDGE_UM),
        ("desc_*", "south edge", lambda box, x, y: abs(box[1] - south) <= EDGE_UM),
        ("pay_*", "south edge", lambda box, x, y: abs(box[1] - south) <= EDGE_UM),
        ("reg_*", "east edge", lambda box, x, y: abs(box[2] - east) <= EDGE_UM),
        ("scan_*", "west edge", lambda box, x, y: abs(box[0] - west) <= EDGE_UM),
    ]


def check_pins(design, plan, rules):
    astray = []
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND") or not pin.boxes:
            continue
        box = pin.boxes[0][1]
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        touches = any(on_outline(x, y, design.die) for x, y in corners(box))
        if not touches or not (inside_polygon(*middle, design.die) or on_outline(*middle, design.die)):
            astray.append(f"{plain(name)} at ({middle[0]:.2f}, {middle[1]:.2f})")
    report(not astray, "pins on outline", f"{len(astray)} signal pins off the die outline" + (f": {some(astray)}" if astray else ""))

    # Every port of the rectangle has its side
    if plan == "rect":
        signals = [plain(name) for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")]
        loose = [name for name in signals if not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern, _, _ in rules)]
        report(not loose, "pin groups", f"{len(signals) - len(loose)} of {len(signals)} signal pins in a group with a side"
               + (f", not {some(loose)}" if loose else ""))

    for pattern, side, rule in rules:
        names = [name for name in design.pins if re.fullmatch(pattern.replace("*", ".*"), plain(name))]
        if not names:
            raise ReadError(f"the DEF has no pins {pattern}")
        wrong = []
        for name in names:
            pin = design.pins[name]
            if pin.status == "UNPLACED" or not pin.boxes:
                wrong.append(f"{plain(name)} unplaced")
                continue
            box = pin.boxes[0][1]
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if not rule(box, x, y):
                wrong.append(f"{plain(name)} at ({x:.2f}, {y:.2f})")
        report(not wrong, f"pins {pattern}", f"{len(names) - len(wrong)} of {len(names)} on the {side}" + (f", not {some(wrong)}" if wrong else ""))


# ROUTING LAYERS

def check_layers(design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report(top == SIGNAL_LAYERS[-1], "routing layer setting", f"MAX_ROUTING_LAYER is {top} (signals on M1 to {SIGNAL_LAYERS[-1]})")
    high = [name for name, net in design.nets.items()
            if net.use not in ("POWER", "GROUND") and net.layers - set(SIGNAL_LAYERS) & set(ALL_LAYERS)]
    high += [f"pin {plain(name)}" for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")
             for layer, _ in pin.boxes if layer not in SIGNAL_LAYERS]
    routed = sum(1 for net in design.nets.values() if net.layers)
    report(not high, "signal layers", f"{routed} routed nets and every pin on M1 to M7" + (f", but above M7: {some(high)}" if high else ""))


# SCAN CHAINS

def check_chains(design, masters, unstitched):
    connected = {}  # (instance, pin): net
    for name, net in design.nets.items():
        for instance, pin in net.connections:
            if (instance, pin) in connected and instance != "PIN":
                raise ReadError(f"{plain(instance)}/{pin} is on two nets, {plain(connected[instance, pin])} and {plain(name)}")
            connected[instance, pin] = name
    drivers, loads = {}, defaultdict(list)
    for name, net in design.nets.items():
        for instance, pin in net.connections:
            if instance == "PIN":
                port = design.pins.get(pin)
                if port and port.direction == "INPUT":
                    drivers[name] = ("PIN", pin)
                else:
                    loads[name].append(("PIN", pin))
                continue
            master = masters.get(design.components[instance].master) if instance in design.components else None
            if master is None:
                raise ReadError(f"net {name} reaches {instance}, which the DEF or LEF lacks")
            direction = master.pins.get(pin, ("INPUT", "SIGNAL"))[0]
            if direction == "OUTPUT":
                drivers[name] = (instance, pin)
            else:
                loads[name].append((instance, pin))

    def master_of(instance):
        return masters[design.components[instance].master]

    def signal_pins(master, direction):
        return [pin for pin, (way, use) in master.pins.items() if way == direction and use not in ("POWER", "GROUND")]

    def is_scan_flop(master):
        return "SI" in master.pins and "SE" in master.pins

    def passes(master):
        """The input and output of a buffer, inverter, delay cell or lockup latch, else None."""
        ins, outs = signal_pins(master, "INPUT"), signal_pins(master, "OUTPUT")
        if len(ins) == 1 and len(outs) == 1:
            return ins[0], outs[0]
        if master.name.startswith(("DLL", "DHL")) and "D" in ins and outs:
            return "D", outs[0]
        return None

    def clock_of(instance):
        net, seen = connected.get((instance, "CLK")), 0
        while net is not None and seen < 64:
            seen += 1
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return plain(driver[1])
            master = master_of(driver[0])
            if "GCLK" in master.pins:
                net = connected.get((driver[0], "CLK"))
            elif passes(master):
                net = connected.get((driver[0], passes(master)[0]))
            else:
                return None
        return None

    def successor(net):
        """The next scan flop or scan output behind a net, through buffers and lockup latches."""
        waiting, found, seen = [net], [], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    if plain(pin).startswith("scan_out"):
                        found.append(("PIN", plain(pin)))
                    continue
                master = master_of(instance)
                if is_scan_flop(master) and pin == "SI":
                    found.append((instance, pin))
                elif passes(master) and pin == passes(master)[0]:
                    after = connected.get((instance, passes(master)[1]))
                    if after:
                        waiting.append(after)
        return found

    def first_stage(instance, clock):
        """Whether the flop reads a flop of another clock at its D pin, through buffers only."""
        net = connected.get((instance, "D"))
        for _ in range(8):
            driver = drivers.get(net) if net else None
            if driver is None or driver[0] == "PIN":
                return False
            master = master_of(driver[0])
            if "CLK" in master.pins and "GCLK" not in master.pins:
                return clock_of(driver[0]) not in (None, clock)
            if not passes(master):
                return False
            net = connected.get((driver[0], passes(master)[0]))
        return False

    scan_ins = sorted((name for name in design.pins if plain(name).startswith("scan_in")), key=lambda name: int(re.sub(r"\D", "", plain(name)) or 0))
    if len(scan_ins) != CHAINS:
        raise ReadError(f"the DEF has {len(scan_ins)} scan_in pins, not {CHAINS}")
    starts = {name: design.pins[name].net for name in scan_ins}
    if all(not loads.get(net) for net in starts.values()):
        if unstitched:
            print(f"OPEN scan chains: not stitched yet, so the {CHAINS} chains were not traced")
            return
        report(False, "scan chains", "no scan_in pin reaches a flop (give --unstitched for a layout from before stitching)")
        return

    on_chains, finished = set(), 0
    for name in scan_ins:
        net, flops, clocks, end, problem = starts[name], [], Counter(), None, None
        while problem is None and end is None:
            found = successor(net)
            if len(found) != 1:
                problem = f"{len(found)} successors after {plain(flops[-1]) if flops else plain(name)}"
                break
            instance, pin = found[0]
            if instance == "PIN":
                end = pin
                break
            if instance in on_chains:
                problem = f"{plain(instance)} is on two chains"
                break
            on_chains.add(instance)
            flops.append(instance)
            clocks[clock_of(instance)] += 1
            net = next((connected.get((instance, out)) for out in ("QN", "Q") if connected.get((instance, out))), None)
            if net is None:
                problem = f"{plain(instance)} drives nothing"
        if problem is None:
            wanted = "reg_clk" if plain(name) == REG_CHAIN else "clk"
            mixed = set(clocks) != {wanted}
            on_sync = bool(flops) and first_stage(flops[-1], clock_of(flops[-1]))
            passed = not mixed and not on_sync and bool(flops)
            finished += passed
            words = f"{plain(name)} to {end}, {len(flops)} flops on " + ", ".join(f"{clock or 'an unknown clock'} ({count})" for clock, count in clocks.items())
            words += f" (wanted {wanted} alone)" if mixed else ""
            report(passed, f"chain {plain(name)}", words + (", ending on a synchronizer's first stage" if on_sync else ""))
        else:
            report(False, f"chain {plain(name)}", problem)
    report(finished == CHAINS, "scan chains", f"{finished} of {CHAINS} chains whole, each on its own clock")

    flops = [name for name, component in design.components.items()
             if masters.get(component.master) and re.match(r"S?DFF|SDF", component.master)]
    left = [name for name in flops if name not in on_chains and not {"SETN", "RESETN"} & set(master_of(name).pins)]
    asynchronous = [name for name in flops if {"SETN", "RESETN"} & set(master_of(name).pins)]
    report(not left, "full scan", f"{len(on_chains)} of {len(flops)} flops on chains, {len(asynchronous)} with asynchronous reset left off"
           + (f", and off the chains: {some(map(plain, left))}" if left else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", default="build/flow/place.def", help="placed or routed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="the level's flow settings, with PIN_PLAN naming its pin plan")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's)")
    parser.add_argument("--unstitched", action="store_true", help="the layout is from before scan stitching")
    parser.add_argument("--level", help="the level's name, under which a miss of the utilization target may be listed")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"), help="the file of items that stand open")
    args = parser.parse_args()
    try:
        listed = None
        if args.level and f"{args.level}_utilization" in listed_keys(args.pending):
            listed = f"{args.level}_utilization"
        settings = read_settings(args.config)
        plan = settings.get("PIN_PLAN", "L")
        if plan not in PLANS:
            raise ReadError(f"{args.config} sets PIN_PLAN to '{plan}', which is none of {', '.join(PLANS)}")
        for name in ("DIE_AREA", "CORE_AREA"):
            if name not in settings:
                raise ReadError(f"{args.config} sets no {name}")
        masters, sites = read_lef(args.lef or platform_lefs())
        design = read_def(args.def_file)
        missing = sorted({component.master for component in design.components.values()} - masters.keys())
        if missing:
            raise ReadError(f"the LEF files lack {some(missing)}")
        core = outline_points(settings["CORE_AREA"])
        bounds, notch = check_outline(design, settings, plan)
        if plan == "L":
            check_notch_empty(design, masters, sites, bounds, notch)
        macro_boxes = check_macros(design, masters, settings, core)
        check_utilization(design, masters, core, macro_boxes, listed)
        check_pins(design, plan, pin_rules(plan, bounds, notch))
        check_layers(design, settings)
        check_chains(design, masters, args.unstitched)
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL read: {error}")
        return 1
    failed = results.count(False)
    total = len(results) + len(opened)
    print(f"{'FLOORPLAN PASS' if not failed else 'FLOORPLAN FAIL'}: {len(results) - failed} of {total} items passed"
          + (f", {len(opened)} open" if opened else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
