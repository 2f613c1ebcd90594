#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan_check
from defread import ReadError, component_box, platform_lefs, read_def, read_lef
from slvt_check import LIMIT_PCT, PHYSICAL

results = []


def report(passed, item, words):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {words}")


def some(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def read_banned(path):
    try:
        names = {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise ReadError(f"{path} lists no cell")
    return names


# The core is the die drawn in by the margin of the rows, which the ECO leaves as the flow made it.
def core_outline(design):
    if not design.rows:
        raise ReadError(f"{design.path} has no rows")
    xs, ys = [x for x, _ in design.die], [y for _, y in design.die]
    margin = min(y for _, _, y, _, _ in design.rows) - min(ys)
    if abs(margin - (min(x for _, x, _, _, _ in design.rows) - min(xs))) > 0.001:
        raise ReadError("the rows stand apart from the west and south edges by different margins")
    points = design.die
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    inward = 1 if twice > 0 else -1
    core = []
    for index, (x, y) in enumerate(points):
        before, after = points[index - 1], points[(index + 1) % len(points)]
        shift_x = shift_y = 0.0
        for (x0, y0), (x1, y1) in ((before, (x, y)), ((x, y), after)):
            if x0 == x1:
                shift_x = inward * margin * (-1 if y1 > y0 else 1)
            else:
                shift_y = inward * margin * (1 if x1 > x0 else -1)
        core.append((round(x + shift_x, 4), round(y + shift_y, 4)))
    return core


def macros_of(design, masters):
    return {name: component for name, component in design.components.items()
            if component.master in masters and masters[component.master].kind.startswith("BLOCK")}


def check_banned(design, banned):
    found = [f"{name} ({component.master})" for name, component in design.components.items() if component.master in banned]
    report(not found, "banned cells", f"{len(found)} instances of the {len(banned)} banned masters" + (f": {some(found)}" if found else ""))


def check_macros(design, start, masters):
    now, before = macros_of(design, masters), macros_of(start, masters)
    if not before:
        raise ReadError(f"{start.path} holds no macro")
    differ = []
    for name, was in before.items():
        component = now.get(name)
        if component is None:
            differ.append(f"{name} missing")
        elif (component.master, component.x, component.y, component.orient, component.status) != (was.master, was.x, was.y, was.orient, was.status):
            differ.append(f"{name} {component.master} at ({component.x:.3f}, {component.y:.3f}) {component.orient} {component.status}, "
                          f"was {was.master} at ({was.x:.3f}, {was.y:.3f}) {was.orient} {was.status}")
    differ += [f"{name} added" for name in now.keys() - before.keys()]
    report(not differ, "macros", f"{len(now)} macros as in the start layout" if not differ else f"{len(differ)} differ: {some(differ, 2)}")
    return {name: component_box(component, masters[component.master]) for name, component in now.items()}


def check_slvt(design):
    logic = [component.master for component in design.components.values() if not PHYSICAL.match(component.master)]
    if not logic:
        raise ReadError(f"{design.path} holds no logic cell")
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100 * slvt / len(logic)
    report(share <= LIMIT_PCT, "slvt share", f"{share:.1f}% of {len(logic)} cells, macros in (at most {LIMIT_PCT:g}%)")


def check_utilization(design, masters, macro_boxes):
    floorplan_check.results.clear()
    floorplan_check.check_utilization(design, masters, core_outline(design), macro_boxes)
    results.extend(floorplan_check.results)


def main():
    parser = argparse.ArgumentParser(description="Hold the ECO's layout to the kit update and to the targets that the sign-off command does not measure.")
    parser.add_argument("def_file", help="routed DEF after the ECO")
    parser.add_argument("--start", required=True, help="DEF of the signed-off layout that the ECO started from")
    parser.add_argument("--banned", required=True, help="the kit update's banned masters, one a line")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's)")
    args = parser.parse_args()
    try:
        banned = read_banned(args.banned)
        masters, _ = read_lef(args.lef or platform_lefs())
        design = read_def(args.def_file, with_nets=False)
        start = read_def(args.start, with_nets=False)
        missing = sorted({component.master for component in design.components.values()} - masters.keys())
        if missing:
            raise ReadError(f"the LEF files lack {some(missing)}")
        check_banned(design, banned)
        macro_boxes = check_macros(design, start, masters)
        check_slvt(design)
        check_utilization(design, masters, macro_boxes)
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL read: {error}")
        return 1
    failed = results.count(False)
    print(f"{'ECO PASS' if not failed else 'ECO FAIL'}: {len(results) - failed} of {len(results)} items passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
