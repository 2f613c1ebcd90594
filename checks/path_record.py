#!/usr/bin/env python3
"""Summary of a path record: endpoints by slack bin, unit and class, and the worst path of each class."""
import argparse
import re
import sys
from pathlib import Path

SCENES = (("func", "SS", "setup"), ("func", "SS", "hold"), ("func", "FF", "hold"),
          ("shift", "SS", "setup"), ("shift", "SS", "hold"), ("shift", "FF", "hold"))
CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}
BINS = ((None, -50), (-50, -25), (-25, 0), (0, 7), (7, 25), (25, 50), (50, None))
MARGIN = 7.0
SHIFT_PERIOD = 10000.0
UNITS = ("u_parse", "u_crc", "u_lookup", "u_session", "u_order", "u_paydelay", "u_regs",
         "u_core_reset", "u_reg_reset", "spare", "top", "port")
START_KINDS = ("port", "macro", "s1", "register")
END_KINDS = ("port", "macro", "s1", "clock_gate", "scan", "register")
NUMBER = r"-?\d+\.\d+"


class ReadError(Exception):
    pass


# CLASSES
# A class is decided by the kinds and units at both ends of an endpoint's worst path, in this order,
# so the S1 and S2 paths of the session table are kept apart from the clock gates they also reach.
# Every scan input is a chain link, whatever drives it.
def path_class(start_kind, start_unit, end_kind, end_unit):
    if end_kind == "scan":
        return "scan chain links"
    if end_kind == "s1":
        return "session loop S1"
    if start_kind == "s1" and end_unit == "u_session" and end_kind != "port":
        return "session loop S2"
    if end_kind == "clock_gate":
        return "into clock-gate enables"
    if start_kind == "macro":
        return "macro outputs"
    if end_kind == "macro":
        return "macro inputs"
    if start_kind == "port":
        return "input port to register"
    if end_kind == "port":
        return "register to output port"
    if start_unit == end_unit:
        return f"inside {end_unit}"
    return "between units"


CLASS_ORDER = ["scan chain links", "session loop S1", "session loop S2", "into clock-gate enables", "macro outputs",
               "macro inputs", "input port to register", "register to output port"] \
    + [f"inside {unit}" for unit in UNITS if unit != "port"] + ["between units"]


# ENDPOINT FILES
def read_header(path, lines, mode, corner, period):
    if not lines:
        raise ReadError(f"{path}: empty")
    match = re.fullmatch(rf"path record (\w+) (\w+) period ({NUMBER})", lines[0])
    if not match:
        raise ReadError(f"{path}:1: no header in '{lines[0]}'")
    if match.group(1) != mode or match.group(2) != corner:
        raise ReadError(f"{path}:1: holds {match.group(1)} {match.group(2)}, not {mode} {corner}")
    if abs(float(match.group(3)) - period) > 0.05:
        raise ReadError(f"{path}:1: clk period {match.group(3)} ps, not {period:g} ps")


def read_endpoints(path, mode, corner, period):
    lines = path.read_text().splitlines()
    read_header(path, lines, mode, corner, period)
    endpoints = {check: [] for check in CHECKS[corner]}
    closed = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if fields[:1] in (["layout"], ["parasitics"]) and len(fields) == 2:
            continue
        if fields[:1] == ["endpoint"] and len(fields) == 11:
            check, slack, group, role, end_kind, end_unit, end, start_kind, start_unit, start = fields[1:]
            if check not in endpoints or check in closed:
                raise ReadError(f"{path}:{number}: a {check} endpoint out of place")
            if end_kind not in END_KINDS or start_kind not in START_KINDS:
                raise ReadError(f"{path}:{number}: unknown kind in '{line}'")
            if end_unit not in UNITS or start_unit not in UNITS:
                raise ReadError(f"{path}:{number}: unknown unit in '{line}'")
            if not re.fullmatch(NUMBER, slack):
                raise ReadError(f"{path}:{number}: slack '{slack}' is no number")
            endpoints[check].append({
                "slack": float(slack), "group": group, "role": role, "end": end, "start": start,
                "key": (start_kind, start_unit, end_kind, end_unit),
                "class": path_class(start_kind, start_unit, end_kind, end_unit),
                "unit": end_unit})
            continue
        match = re.fullmatch(r"end of (\w+) endpoints (\d+)", line)
        if match and match.group(1) in endpoints and match.group(1) not in closed:
            if int(match.group(2)) != len(endpoints[match.group(1)]):
                raise ReadError(f"{path}:{number}: {match.group(2)} {match.group(1)} endpoints announced, "
                                f"{len(endpoints[match.group(1)])} read")
            closed.add(match.group(1))
            continue
        raise ReadError(f"{path}:{number}: cannot read '{line}'")
    for check, found in endpoints.items():
        if check not in closed:
            raise ReadError(f"{path}: the {check} endpoints do not end, so the file is cut short")
        if not found:
            raise ReadError(f"{path}: no {check} endpoints")
    return endpoints


# PATH FILES
# With ideal clocks a clock pin shows its time alone.
PIN_LINE = re.compile(rf"^\s+(?:(\d+)\s+({NUMBER})\s+)?(?:({NUMBER})\s+)?(?:({NUMBER})\s+)?({NUMBER}) ([\^v]) (\S+) \((\S+)\)$")
# A clock edge may show its slew ahead of its delay and time.
EVENT_LINE = re.compile(rf"^\s+(?:{NUMBER}\s+)?({NUMBER})\s+({NUMBER})\s+(?:[\^v] )?([^\s\d].*)$")
TOTAL_LINE = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
HEADER_LINE = re.compile(r"^(Startpoint: \S+.*|Endpoint: \S+.*|Path Group: .+|Path Type: (max|min)|"
                         r"\s+\(.+\)|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|-+|)$")


def read_path(path, number, lines, start, end):
    """Launch and capture clock arrival, capture margins and the data stages of one full path."""
    section = "header"
    launch = []
    capture = []
    slack = None
    for offset, line in enumerate(lines):
        where = f"{path}:{number + offset}"
        if section == "header":
            if line.startswith("Fanout"):
                section = "launch"
            elif not HEADER_LINE.match(line):
                raise ReadError(f"{where}: cannot read '{line}'")
            continue
        if re.fullmatch(r"-+|", line):
            continue
        total = TOTAL_LINE.match(line)
        if total:
            if section == "launch" and total.group(2) == "data arrival time":
                section = "capture"
            elif section == "capture" and total.group(2) == "data required time":
                section = "totals"
            elif section != "totals":
                raise ReadError(f"{where}: '{line}' out of place")
            continue
        match = SLACK_LINE.match(line)
        if match and section == "totals":
            slack = float(match.group(1))
            continue
        pin = PIN_LINE.match(line)
        event = EVENT_LINE.match(line)
        if section in ("launch", "capture") and (pin or event):
            item = ("pin", pin.groups()) if pin else ("event", event.groups())
            (launch if section == "launch" else capture).append(item)
            continue
        raise ReadError(f"{where}: cannot read '{line}'")
    if slack is None:
        raise ReadError(f"{path}:{number}: a path without its slack")

    # The data path begins at the start pin. Before it stands the launching clock pin, or for a port
    # the clock pin that its external delay refers to.
    first = next((i for i, (kind, fields) in enumerate(launch) if kind == "pin" and fields[6] == start), None)
    if first is None:
        raise ReadError(f"{path}:{number}: no stage at the start pin {start}")
    launch_clock = None
    for kind, fields in launch[:first]:
        if kind == "pin":
            launch_clock = float(fields[4])
    stages = []
    for kind, fields in launch[first:]:
        if kind != "pin":
            raise ReadError(f"{path}:{number}: '{fields[2]}' inside the data path")
        fanout, cap, slew, delay, time, edge, pin_name, cell = fields
        if fanout is not None or not stages:
            stages.append({"pin": pin_name, "cell": cell, "edge": edge, "fanout": fanout or "", "cap": cap or "",
                           "slew": slew or "", "delay": float(delay or 0), "wire": 0.0, "time": float(time)})
        else:
            stages[-1]["wire"] += float(delay or 0)
            stages[-1]["time"] = float(time)
    if launch[-1][0] != "pin" or launch[-1][1][6] != end:
        raise ReadError(f"{path}:{number}: the path does not end at {end}")

    edge_time = None
    capture_clock = None
    margins = []
    for kind, fields in capture:
        if kind == "pin":
            capture_clock = float(fields[4])
        elif fields[2].startswith("clock ") and fields[2].endswith("edge)"):
            edge_time = float(fields[1])
        elif fields[2] != "clock source latency":
            margins.append((fields[2], float(fields[0])))
    if capture_clock is not None and edge_time is not None:
        capture_clock -= edge_time
    return {"launch_clock": launch_clock, "capture_clock": capture_clock, "margins": margins,
            "stages": stages, "slack": slack}


def read_paths(path, mode, corner, period):
    lines = path.read_text().splitlines()
    read_header(path, lines, mode, corner, period)
    paths = {}
    closed = set()
    index = 1
    while index < len(lines):
        line = lines[index]
        fields = line.split()
        if fields[:1] == ["path"] and len(fields) == 9:
            check, start_kind, start_unit, end_kind, end_unit, slack, start, end = fields[1:]
            stop = next((i for i in range(index + 1, len(lines)) if lines[i] == "end of path"), None)
            if stop is None:
                raise ReadError(f"{path}:{index + 1}: the path does not end, so the file is cut short")
            record = read_path(path, index + 2, lines[index + 1:stop], start, end)
            if abs(record["slack"] - float(slack)) > 0.015:
                raise ReadError(f"{path}:{index + 1}: the full path gives {record['slack']} ps, the record {slack}")
            record.update({"start": start, "end": end})
            paths[(check, start_kind, start_unit, end_kind, end_unit)] = record
            index = stop + 1
            continue
        match = re.fullmatch(r"end of (\w+) paths (\d+)", line)
        if match and match.group(1) in CHECKS[corner]:
            count = sum(1 for key in paths if key[0] == match.group(1))
            if int(match.group(2)) != count:
                raise ReadError(f"{path}:{index + 1}: {match.group(2)} {match.group(1)} paths announced, {count} read")
            closed.add(match.group(1))
            index += 1
            continue
        raise ReadError(f"{path}:{index + 1}: cannot read '{line}'")
    for check in CHECKS[corner]:
        if check not in closed:
            raise ReadError(f"{path}: the {check} paths do not end, so the file is cut short")
    return paths


def paths_checks(paths):
    return {key[0] for key in paths}


# TABLES
def bin_label(low, high):
    if low is None:
        return f"< {high}"
    if high is None:
        return f">= {low}"
    return f"{low} .. {high}"


def in_bin(slack, low, high):
    return (low is None or slack >= low) and (high is None or slack < high)


def stage_table(record):
    rows = [f"      {'pin':<64} {'cell':<22} {'fanout':>6} {'cap fF':>7} {'slew ps':>8} {'cell ps':>8} "
            f"{'wire ps':>8} {'time ps':>8}"]
    for stage in record["stages"]:
        rows.append(f"      {stage['edge']} {stage['pin']:<62} {stage['cell']:<22} {stage['fanout']:>6} {stage['cap']:>7} "
                    f"{stage['slew']:>8} {stage['delay']:8.2f} {stage['wire']:8.2f} {stage['time']:8.2f}")
    return rows


def scene_report(mode, corner, check, endpoints, paths):
    slacks = [endpoint["slack"] for endpoint in endpoints]
    negative = [slack for slack in slacks if slack < 0]
    lines = [f"{mode.upper()} MODE, {check.upper()} AT {corner}",
             f"  {len(slacks)} endpoints, worst {min(slacks):.2f} ps, {sum(1 for s in slacks if s < MARGIN)} under "
             f"+{MARGIN:g} ps, {len(negative)} negative, total negative slack {sum(negative):.1f} ps", ""]

    lines.append(f"  {'slack bin, ps':<16} {'endpoints':>9}")
    for low, high in BINS:
        lines.append(f"  {bin_label(low, high):<16} {sum(1 for s in slacks if in_bin(s, low, high)):>9}")
    lines.append("")

    lines.append(f"  {'unit':<14} {'endpoints':>9} {'under +7':>9} {'negative':>9} {'worst ps':>9}")
    for unit in UNITS:
        found = [e["slack"] for e in endpoints if e["unit"] == unit]
        if found:
            lines.append(f"  {unit:<14} {len(found):>9} {sum(1 for s in found if s < MARGIN):>9} "
                         f"{sum(1 for s in found if s < 0):>9} {min(found):>9.2f}")
    lines.append("")

    lines.append(f"  {'class':<26} {'endpoints':>9} {'under +7':>9} {'negative':>9} {'worst ps':>9}  worst endpoint")
    worst_of = {}
    for name in CLASS_ORDER:
        found = [e for e in endpoints if e["class"] == name]
        if not found:
            continue
        worst = min(found, key=lambda e: e["slack"])
        worst_of[name] = worst
        lines.append(f"  {name:<26} {len(found):>9} {sum(1 for e in found if e['slack'] < MARGIN):>9} "
                     f"{sum(1 for e in found if e['slack'] < 0):>9} {worst['slack']:>9.2f}  {worst['end']}")
    left = {e["class"] for e in endpoints} - set(CLASS_ORDER)
    if left:
        raise ReadError(f"{mode} {corner} {check}: endpoints of no listed class: {sorted(left)}")
    lines.append("")

    lines.append("  worst path of each class")
    for name, worst in worst_of.items():
        key = (check,) + worst["key"]
        record = paths.get(key)
        if record is None or record["end"] != worst["end"] or abs(record["slack"] - worst["slack"]) > 0.015:
            raise ReadError(f"{mode} {corner} {check}: no full path for the worst {name} endpoint {worst['end']}")
        lines.append(f"    {name}: {worst['slack']:.2f} ps, {worst['start']} to {worst['end']}")
        clocks = []
        if record["launch_clock"] is not None:
            clocks.append(f"launch clock {record['launch_clock']:.2f} ps")
        if record["capture_clock"] is not None:
            clocks.append(f"capture clock {record['capture_clock']:.2f} ps")
        clocks += [f"{text} {value:.2f} ps" for text, value in record["margins"]]
        lines.append("      " + ", ".join(clocks))
        lines += stage_table(record)
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder with the endpoint and path files of the four sessions")
    parser.add_argument("--period", type=float, required=True, help="clk period in ps that every session must show")
    parser.add_argument("--out", type=Path, help="summary file, besides standard output")
    args = parser.parse_args()

    try:
        records = {}
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                stem = args.folder / f"{mode}_{corner}"
                for suffix in ("endpoints", "paths"):
                    if not Path(f"{stem}_{suffix}.txt").is_file():
                        raise ReadError(f"{stem}_{suffix}.txt: missing")
                # Shift runs clk at 100 MHz and keeps the core period as the bound of its crossings and resets.
                clock_period = args.period if mode == "func" else SHIFT_PERIOD
                endpoints = read_endpoints(Path(f"{stem}_endpoints.txt"), mode, corner, clock_period)
                paths = read_paths(Path(f"{stem}_paths.txt"), mode, corner, clock_period)
                if mode == "shift" and "setup" in paths_checks(paths):
                    bounds = {value for record in paths.values() for text, value in record["margins"]
                              if text == "max_delay"}
                    if bounds != {args.period}:
                        raise ReadError(f"{stem}_paths.txt: maximum delays of {sorted(bounds)} ps, not {args.period:g}")
                records[(mode, corner)] = (endpoints, paths)

        lines = [f"path record of {args.folder}, clk period {args.period:g} ps", ""]
        lines.append(f"  {'mode':<6} {'corner':<6} {'check':<6} {'endpoints':>9} {'worst ps':>9} {'under +7':>9} "
                     f"{'negative':>9} {'TNS ps':>10}")
        for mode, corner, check in SCENES:
            slacks = [e["slack"] for e in records[(mode, corner)][0][check]]
            lines.append(f"  {mode:<6} {corner:<6} {check:<6} {len(slacks):>9} {min(slacks):>9.2f} "
                         f"{sum(1 for s in slacks if s < MARGIN):>9} {sum(1 for s in slacks if s < 0):>9} "
                         f"{sum(s for s in slacks if s < 0):>10.1f}")
        lines.append("")
        for mode, corner, check in SCENES:
            endpoints, paths = records[(mode, corner)]
            lines += scene_report(mode, corner, check, endpoints[check], paths)
    except (ReadError, OSError) as error:
        print(f"FAIL path record: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
