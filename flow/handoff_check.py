#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_lef import RECT, die_outline, outline_rectangles

CORNERS = ("slow", "fast")
MODES = {"func": 0, "shift": 1}  # value of scan_en and scan_mode in each mode
SUPPLIES = {"VDD", "VSS"}

results = []


def report(passed, item, words):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {words}")


def size(path):
    value = path.stat().st_size
    for unit in ("B", "kB", "MB", "GB"):
        if value < 1000 or unit == "GB":
            return f"{value:.0f} {unit}" if unit == "B" else f"{value:.1f} {unit}"
        value /= 1000


def differ(name, found, wanted):
    missing, extra = sorted(wanted - found), sorted(found - wanted)
    words = []
    if missing:
        words.append(f"{len(missing)} missing ({', '.join(missing[:3])})")
    if extra:
        words.append(f"{len(extra)} that the netlist lacks ({', '.join(extra[:3])})")
    return f"{name}: " + " and ".join(words)


# NETLIST

def netlist_ports(path, top):
    text = path.read_text(errors="replace")
    if not re.search(rf"^\s*module\s+{top}\b", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
        raise ValueError(f"{path.name} has no whole module {top}")
    ports = set()
    for bus, msb, lsb, name in re.findall(r"^\s*(?:input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if bus:
            low, high = sorted((int(msb), int(lsb)))
            ports |= {f"{name}[{bit}]" for bit in range(low, high + 1)}
        else:
            ports.add(name)
    if not ports:
        raise ValueError(f"{path.name} declares no ports")
    return ports


# ABSTRACT

def check_lef(path, top, ports, outline):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{top}\s*$(.*?)^END\s+{top}\s*$", text, re.M | re.S)
    if not macro:
        report(False, "lef", f"{path.name} has no MACRO {top}")
        return
    body = macro[1]
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", body, re.M))
    signal = pins - SUPPLIES
    report(signal == ports and SUPPLIES <= pins, "lef pins",
           f"{len(signal)} signal pins and {', '.join(sorted(pins & SUPPLIES))}, as the netlist" if signal == ports
           else differ(path.name, signal, ports) + ("" if SUPPLIES <= pins else ", supply pins missing"))
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    rects = [tuple(float(value) for value in match.groups()[1:]) for match in
             (RECT.match(line) for line in (obstructions[1].splitlines() if obstructions else [])) if match]
    outside = 0
    for x0, y0, x1, y1 in rects:
        covered = sum(max(0.0, min(x1, right) - max(x0, left)) * max(0.0, min(y1, top_edge) - max(y0, bottom))
                      for left, bottom, right, top_edge in outline)
        outside += covered < (x1 - x0) * (y1 - y0) - 1e-6
    report(bool(rects) and not outside, "lef outline",
           f"{len(rects)} obstruction rectangles, {outside} reaching outside the die outline")


# TIMING VIEWS

def output_delays(text):
    """The shortest clock-to-output value of each output pin."""
    delays = []
    for chunk in re.split(r'\bpin\("', text)[1:]:
        if not re.search(r"direction\s*:\s*output", chunk.split("timing()")[0]):
            continue
        values = []
        for group in re.findall(r"timing_type\s*:\s*rising_edge;(.*?)\n\s{6}\}", chunk, re.S):
            table = re.search(r"cell_rise\([^)]*\)\s*\{(.*?)\}", group, re.S)
            if table:
                values += [float(value) for value in re.findall(r"-?\d+\.?\d*", table[1].split("values", 1)[-1])]
        if values:
            delays.append(min(values))
    return delays


def minimum_periods(text):
    found = re.findall(r'related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*minimum_period;\s*rise_constraint\(scalar\)\s*'
                       r'\{\s*values\("([-\d.]+)"\)', text)
    return {clock: float(value) for clock, value in found}


def check_liberty(path, top, ports):
    text = path.read_text()
    if not re.search(rf'\bcell\s*\(\s*"?{top}"?\s*\)', text):
        report(False, f"liberty {path.name}", f"no cell {top}")
        return None
    pins = set(re.findall(r'\bpin\("([^"]+)"\)', text))
    report(pins == ports, f"liberty {path.name}", f"{len(pins)} pins as the netlist" if pins == ports
           else differ(path.name, pins, ports))
    delays = output_delays(text)
    return (statistics.median(delays) if delays else None), minimum_periods(text)


# PARASITICS

def check_spef(path, top):
    with open(path) as lines:
        head = "".join(next(lines, "") for _ in range(20))
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    count = 0
    with open(path) as lines:
        for line in lines:
            count += line.startswith("*D_NET")
    passed = bool(design) and design[1] == top and count > 0
    report(passed, f"spef {path.name}", f"design {design[1] if design else 'missing'}, {count} nets")
    return count


# CONSTRAINTS

def check_sdc(path, top, mode, core_period):
    text = path.read_text()
    value = MODES[mode]
    problems = []
    words = ""
    if not re.search(rf"^current_design\s+{top}\s*$", text, re.M):
        problems.append(f"no current_design {top}")
    clocks = re.findall(r"^create_clock\s+-name\s+(\S+)", text, re.M)
    if not clocks:
        problems.append("no clock")
    for port in ("scan_en", "scan_mode"):
        if not re.search(rf"^set_case_analysis\s+{value}\s+\[get_ports\s+\{{?{port}\}}?\]", text, re.M):
            problems.append(f"{port} not held at {value}")
    if re.search(r"^\s*source\b|at_mean_arrival", text, re.M):
        problems.append("it still sources another file")
    # The core period sets clk in func mode and the crossing and reset bounds in both modes.
    if core_period is not None:
        statements = text.replace("\\\n", " ")
        period = re.search(r"^create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", statements, re.M)
        bounds = [float(bound) for bound in re.findall(r"^set_max_delay\s+-ignore_clock_latency\b.*\s([\d.]+)\s*$", statements, re.M)]
        if mode == "func" and (not period or float(period[1]) != core_period):
            problems.append(f"clk period {period[1] if period else 'missing'}, not {core_period:g} ps")
        if not bounds or any(bound != core_period for bound in bounds):
            problems.append(f"delay bounds {', '.join(f'{bound:g}' for bound in bounds) or 'missing'}, not {core_period:g} ps")
        words = f", core period {core_period:g} ps in {len(bounds)} delay bounds"
    report(not problems, f"sdc {path.name}",
           "; ".join(problems) if problems else f"{mode} mode, clocks {', '.join(clocks)}, scan_en and scan_mode at {value}{words}")


# LAYOUT

def check_gds(path, top):
    with open(path, "rb") as stream:
        start = stream.read(4)
        data = stream.read()
    name = top.encode() + (b"\0" if len(top) % 2 else b"")
    record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
    passed = start == b"\x00\x06\x00\x02" and record in data
    report(passed, f"gds {path.name}", f"structure {top} found" if passed else f"no GDS header or no structure {top}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views: present, not empty and agreeing on the ports.")
    parser.add_argument("folder", nargs="?", default="build/handoff")
    parser.add_argument("--top", default="caprera_lro")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def", help="layout DEF for the die outline")
    parser.add_argument("--core-period", type=float, help="core period in ps that a level gives the shared constraints")
    args = parser.parse_args()
    folder = Path(args.folder)
    views = [f"{args.top}{suffix}" for suffix in (".gds", ".lef", ".v")]
    views += [f"{args.top}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    views += [f"{args.top}_{mode}.sdc" for mode in MODES]
    try:
        present = True
        for name in views:
            path = folder / name
            found = path.is_file() and path.stat().st_size > 0
            present &= found
            report(found, f"view {name}", size(path) if found else "missing or empty")
        if not present:
            raise ValueError("views are missing, so they were not compared")
        ports = netlist_ports(folder / f"{args.top}.v", args.top)
        check_gds(folder / f"{args.top}.gds", args.top)
        check_lef(folder / f"{args.top}.lef", args.top, ports, outline_rectangles(die_outline(args.def_file)))
        # Written with both corners loaded, the fast view carries slow times, so every fast time must be shorter.
        views = {corner: check_liberty(folder / f"{args.top}_{corner}.lib", args.top, ports) for corner in CORNERS}
        (slow, slow_periods), (fast, fast_periods) = views["slow"], views["fast"]
        if slow is None or fast is None:
            report(False, "liberty corners", "no clock-to-output arcs to compare")
        else:
            report(fast < slow, "liberty clock-to-output", f"median {slow:.1f} ps slow, {fast:.1f} ps fast")
        clocks = sorted(slow_periods)
        report(bool(clocks) and clocks == sorted(fast_periods) and all(fast_periods[clock] < slow_periods[clock] for clock in clocks),
               "liberty minimum period", ", ".join(f"{clock} {slow_periods[clock]:.1f} ps slow, {fast_periods.get(clock, float('nan')):.1f} ps fast"
                                                  for clock in clocks) or "none given")
        nets = {corner: check_spef(folder / f"{args.top}_{corner}.spef", args.top) for corner in CORNERS}
        report(len(set(nets.values())) == 1, "spef corners", f"{' and '.join(str(count) for count in nets.values())} nets")
        for mode in MODES:
            check_sdc(folder / f"{args.top}_{mode}.sdc", args.top, mode, args.core_period)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL read: {error}")
        results.append(False)
    failed = results.count(False)
    print(f"{'HANDOFF PASS' if not failed else 'HANDOFF FAIL'}: {len(results) - failed} of {len(results)} items passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
