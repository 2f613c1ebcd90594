#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "checks"))
from handoff_compare import LefError, read_abstract  # noqa: E402
from defread import ReadError  # noqa: E402
from floorplan_check import EDGE_UM, outline_points, pin_rules, read_settings  # noqa: E402

SUPPLIES = {"POWER", "GROUND"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")

results = []


def report(passed, item, words):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {words}")


def some(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# PORT LIST

def port_groups(macro):
    """Each bus or single port: its bit numbers and the directions of its pins."""
    groups = defaultdict(lambda: {"bits": set(), "directions": set()})
    for name, pin in macro["pins"].items():
        bit = BIT.match(name)
        group = groups[bit[1] if bit else name]
        if bit:
            group["bits"].add(int(bit[2]))
        group["directions"].add(pin["keys"].get("DIRECTION", "none"))
    return groups


def width(group):
    bits = group["bits"]
    if not bits:
        return "single"
    whole = bits == set(range(min(bits), max(bits) + 1))
    return f"[{max(bits)}:{min(bits)}]" + ("" if whole else f" with {len(bits)} bits")


def check_ports(macro, reference, reference_name):
    groups, wanted = port_groups(macro), port_groups(reference)
    missing, extra = set(wanted) - set(groups), set(groups) - set(wanted)
    words = f"{len(macro['pins'])} pins in {len(groups)} ports, the names of {reference_name}"
    if missing or extra:
        words = " and ".join(part for part in (f"{len(missing)} missing ({some(missing)})" if missing else "",
                                               f"{len(extra)} not in {reference_name} ({some(extra)})" if extra else "")
                             if part)
    report(not missing and not extra, "ports", words)

    shared = sorted(set(groups) & set(wanted))
    turned = [f"{name} {'/'.join(sorted(groups[name]['directions']))} against {'/'.join(sorted(wanted[name]['directions']))}"
              for name in shared if groups[name]["directions"] != wanted[name]["directions"]]
    report(not turned, "port directions", f"{len(shared)} ports as in {reference_name}" if not turned
           else f"{len(turned)} differ: {some(turned)}")

    resized = [f"{name} {width(groups[name])} against {width(wanted[name])}"
               for name in shared if groups[name]["bits"] != wanted[name]["bits"]]
    buses = sum(1 for name in shared if wanted[name]["bits"])
    report(not resized, "bus widths", f"{buses} buses as in {reference_name}" if not resized
           else f"{len(resized)} differ: {some(resized)}")


# OUTLINE

def covered(rects, box):
    """Area of box covered by the union of rects."""
    rects = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    rects = [r for r in rects if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({value for r in rects for value in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        reach = None
        for low, high in spans:
            if reach is None or low > reach:
                area += (right - left) * (high - low)
                reach = high
            elif high > reach:
                area += (right - left) * (high - reach)
                reach = high
    return area


def shape_box(numbers):
    xs, ys = numbers[::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def check_outline(macro, die_area):
    points = outline_points(die_area)
    xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
    if len(points) != 4 or len(xs) != 2 or len(ys) != 2:
        raise ReadError(f"DIE_AREA '{die_area}' is not a rectangle")
    box = (xs[0], ys[0], xs[1], ys[1])
    size = re.fullmatch(r"([\d.]+)\s+BY\s+([\d.]+)", macro["keys"]["SIZE"])
    origin = macro["keys"].get("ORIGIN", "0 0").split()
    found = (0.0, 0.0, float(size[1]), float(size[2])) if size and origin in (["0", "0"], ["0.0", "0.0"]) else None
    same = found is not None and all(abs(a - b) < 0.0005 for a, b in zip(found, box))
    report(same, "outline", f"SIZE {macro['keys']['SIZE']} at the origin, the rectangle of DIE_AREA {die_area}" if same
           else f"SIZE {macro['keys']['SIZE']}, ORIGIN {' '.join(origin)}, not the rectangle of DIE_AREA {die_area}")

    # write_abstract_lef blocks the occupied layers over the whole outline, so a notch shows as an
    # uncovered corner on every layer.
    area = (box[2] - box[0]) * (box[3] - box[1])
    layers = {layer: covered([shape_box(shape[1]) for shape in shapes], box) for layer, shapes in macro["obs"].items()}
    whole = sorted(layer for layer, part in layers.items() if part >= area - 1e-6)
    outside = [f"{layer} obstruction" for layer, shapes in macro["obs"].items() for shape in shapes
               if not inside(shape_box(shape[1]), box)]
    outside += [f"pin {name}" for name, pin in macro["pins"].items() for shape in pin["ports"]
                if not inside(shape_box(shape[2]), box)]
    report(bool(whole) and not outside, "outline cover",
           (f"{len(whole)} of {len(layers)} obstruction layers cover the whole rectangle" if whole
            else "no obstruction layer covers the whole rectangle")
           + (f", {len(outside)} shapes outside it ({some(outside)})" if outside else ", every shape inside it"))
    return box


def inside(shape, box):
    return (shape[0] >= box[0] - 1e-6 and shape[1] >= box[1] - 1e-6
            and shape[2] <= box[2] + 1e-6 and shape[3] <= box[3] + 1e-6)


# PIN PLAN

def check_pins(macro, plan, box):
    rules = pin_rules(plan, box, None)
    signals = [name for name, pin in macro["pins"].items() if pin["keys"].get("USE") not in SUPPLIES]
    matching = {pattern: [name for name in signals if re.fullmatch(pattern.replace("*", ".*"), name)] for pattern, _, _ in rules}
    loose = [name for name in signals if not any(name in names for names in matching.values())]
    report(not loose, "pin groups", f"{len(signals) - len(loose)} of {len(signals)} signal pins in a group with an edge"
           + (f", not {some(loose)}" if loose else ""))

    # Every shape of a pin must keep to its group's edge.
    for pattern, side, rule in rules:
        names, wrong = matching[pattern], []
        for name in names:
            shapes = [shape_box(shape[2]) for shape in macro["pins"][name]["ports"]]
            astray = [shape for shape in shapes if not rule(shape, (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)]
            if not shapes:
                wrong.append(f"{name} without a shape")
            elif astray:
                x, y = (astray[0][0] + astray[0][2]) / 2, (astray[0][1] + astray[0][3]) / 2
                wrong.append(f"{name} at ({number(x)}, {number(y)})")
        if not names:
            report(False, f"pins {pattern}", f"the abstract has no pin of the group on the {side}")
            continue
        report(not wrong, f"pins {pattern}", f"{len(names) - len(wrong)} of {len(names)} on the {side}"
               + (f", not {some(wrong)}" if wrong else f", {span(macro, names, side)}"))


def span(macro, names, side):
    """Where a group's pin centres lie along its edge."""
    axis = 0 if side.startswith(("north", "south")) else 1
    places = [(shape[2][axis] + shape[2][axis + 2]) / 2 for name in names for shape in macro["pins"][name]["ports"]]
    low, high = min(places), max(places)
    letter = "xy"[axis]
    return f"at {letter} = {number(low)} um" if high - low < 0.0005 else f"{letter} {number(low)} to {number(high)} um"


def main():
    parser = argparse.ArgumentParser(description="Hold a block's LEF abstract to a reference port list and its level's "
                                                 "outline and pin plan.")
    parser.add_argument("lef", help="the level's abstract")
    parser.add_argument("--ports-like", required=True, help="abstract whose names, directions and bus widths it must keep")
    parser.add_argument("--config", required=True, help="the level's flow settings, with DIE_AREA and PIN_PLAN")
    args = parser.parse_args()
    try:
        macro, reference = read_abstract(args.lef), read_abstract(args.ports_like)
        settings = read_settings(args.config)
        plan = settings.get("PIN_PLAN", "L")
        if plan != "rect":
            raise ReadError(f"{args.config} sets PIN_PLAN to '{plan}', and only the rectangle's plan is known here")
        if "DIE_AREA" not in settings:
            raise ReadError(f"{args.config} sets no DIE_AREA")
        print(f"abstract {args.lef} against the ports of {args.ports_like} and the plan of {args.config} "
              f"(pins within {EDGE_UM:g} um of their edge)")
        check_ports(macro, reference, "/".join(Path(args.ports_like).parts[-2:]))
        box = check_outline(macro, settings["DIE_AREA"])
        check_pins(macro, plan, box)
    except (OSError, LefError, ReadError, ValueError) as error:
        print(f"FAIL read: {error}")
        results.append(False)
    failed = results.count(False)
    print(f"{'PLAN PASS' if not failed else 'PLAN FAIL'}: {len(results) - failed} of {len(results)} items passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
