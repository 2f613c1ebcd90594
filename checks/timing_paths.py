#!/usr/bin/env python3
"""Tables for a run record: the flow's last timing against sign-off's, and sign-off's worst paths."""
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}
PATHS = 5


class ReadError(Exception):
    pass


# FLOW REPORT

def flow_slacks(path):
    """Worst slack and endpoint per mode, corner and check from the flow's mode report."""
    found = {}
    section = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^## (\w+) (\w+) (setup|hold)$", line)
        if match:
            section = match.groups()
            continue
        if section is None or not line.strip() or line.startswith(("Startpoint", "---")):
            continue
        match = re.match(r"^(\S+).*\s(\S+) \(\S+\)\s+(-?\d+\.\d+)$", line)
        if not match:
            raise ReadError(f"{path}: cannot read the line '{line}'")
        slack = float(match.group(3))
        if section not in found or slack < found[section][0]:
            found[section] = (slack, match.group(2))
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                if (mode, corner, check) not in found:
                    raise ReadError(f"{path}: no {check} paths of mode {mode} at the {corner} corner")
    return found


# SIGN-OFF REPORTS

def signoff_paths(path):
    """Paths of a sign-off timing report: start, end, group, slack and the data stages."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", Path(path).read_text()):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.MULTILINE)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        group = re.search(r"^Path Group: (.+)$", block, re.MULTILINE)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.MULTILINE)
        if not (start and end and group and slack):
            raise ReadError(f"{path}: a path without start, end, group or slack")
        launch = block.split("data arrival time")[0]
        stages = []
        data = False
        for line in launch.splitlines():
            stage = re.match(r"^\s+(?:\d+\s+\S+\s+)?\S+\s+(-?\d+\.\d+)\s+-?\d+\.\d+ [\^v] (\S+) \((\S+)\)$", line)
            if not stage:
                continue
            pin = stage.group(2)
            # The data path begins at the launching register's output or at the input port.
            if not data and (pin == start.group(1) or (pin.startswith(start.group(1) + "/") and not pin.endswith("/CLK"))):
                data = True
            if data:
                stages.append((float(stage.group(1)), pin, stage.group(3)))
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1)), "stages": stages})
    if not paths:
        raise ReadError(f"{path}: no paths")
    return paths


def unit(name):
    head = name.split("/")[0].split(".")[0]
    return head if head.startswith("u_") else None


def units_crossed(item):
    """The design units in the order that the path meets them, from its registers and data cells."""
    order = []
    names = [item["start"]] + [pin for _, pin, _ in item["stages"]] + [item["end"]]
    for name in names:
        found = unit(name)
        if found and found not in order:
            order.append(found)
    return " > ".join(order) or "ports and top-level cells"


def largest_stages(item, count=2):
    data = sorted(item["stages"], reverse=True)
    return ", ".join(f"{cell} {delay * 1000:.1f}" for delay, _, cell in data[:count])


# TABLES

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def correlation(flow, figures):
    rows = []
    for mode in MODES:
        for corner, signoff_corner in CORNERS.items():
            row = [mode, f"{corner} / {signoff_corner}"]
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{signoff_corner}_ns"
                if key not in figures:
                    raise ReadError(f"sign-off report has no figure {key}")
                flow_slack = flow[(mode, corner, check)][0]
                signoff_slack = figures[key] * 1000
                row += [f"{flow_slack:.1f}", f"{signoff_slack:.1f}", f"{signoff_slack - flow_slack:+.1f}"]
            row.append(flow[(mode, corner, "hold")][1])
            rows.append(row)
    header = ["mode", "corner", "setup flow", "setup sign-off", "diff", "hold flow", "hold sign-off", "diff",
              "worst hold endpoint in the flow"]
    return rst_table(header, rows)


def worst_paths(signoff, figures, clock):
    out = []
    for mode in MODES:
        for check, report in CHECKS.items():
            corner = min(("SS", "FF"), key=lambda name: figures[f"{check}_slack_{mode}_{name}_ns"])
            paths = [item for item in signoff_paths(signoff / "timing" / mode / corner / report) if item["group"] == clock]
            paths.sort(key=lambda item: item["slack"])
            rows = [[f"{item['slack'] * 1000:.1f}", item["start"], item["end"], units_crossed(item), largest_stages(item)]
                    for item in paths[:PATHS]]
            if not rows:
                raise ReadError(f"{mode} {corner} {report}: no path of clock {clock}")
            out.append(f"{check.capitalize()}, mode {mode}, corner {corner}, clock {clock} (slack and stage delays in ps):\n")
            out.append(rst_table(["slack", "start", "end", "units crossed", "largest stages"], rows) + "\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow/route_modes.txt", help="the flow's mode report of the routed database")
    parser.add_argument("--signoff", default="build/signoff/caprera_lro", help="output folder of a sign-off run")
    parser.add_argument("--clock", default="clk", help="path group of the worst paths")
    args = parser.parse_args()
    try:
        signoff = Path(args.signoff)
        figures = json.loads((signoff / "report.json").read_text())["figures"]
        print("Flow against sign-off (worst slack in ps):\n")
        print(correlation(flow_slacks(args.flow), figures) + "\n")
        print(worst_paths(signoff, figures, args.clock))
    except (OSError, KeyError, ValueError, ReadError) as error:
        print(f"timing_paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
