#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from defread import ReadError, inside_polygon, read_def
from floorplan_check import outline_points, read_settings

PITCH_UM = 50.0
PAD_UM = 20.0
LAYER = "M9"
BELOW = "M8"
EDGE_ROOM_UM = 5.0
RAILS = ("VDD", "VSS")
HEADING = "# POWER SOURCES"


def bumps(outline, origin):
    xs, ys = [x for x, _ in outline], [y for _, y in outline]
    points = []
    y = min(ys) + origin[1]
    while y < max(ys):
        x = min(xs) + origin[0]
        while x < max(xs):
            room = [(x + dx, y + dy) for dx in (-EDGE_ROOM_UM, EDGE_ROOM_UM) for dy in (-EDGE_ROOM_UM, EDGE_ROOM_UM)]
            if all(inside_polygon(px, py, outline) for px, py in room):
                points.append((x, y))
            x += PITCH_UM
        y += PITCH_UM
    return points


def centroid(outline):
    pairs = list(zip(outline, outline[1:] + outline[:1]))
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in pairs)
    return tuple(sum((a[axis] + b[axis]) * (a[0] * b[1] - b[0] * a[1]) for a, b in pairs) / (3 * twice) for axis in (0, 1))


def lattice(outline):
    """Bumps of both rails, the second rail half a pitch off in x and y. The offset is the one, on a 1 um step,
    that gives the rail with fewer bumps the most, so that neither rail is starved by the notch, and then the
    one that centres the bumps on the outline."""
    middle = centroid(outline)
    best = None
    for step_x in range(int(PITCH_UM)):
        for step_y in range(int(PITCH_UM)):
            first = (EDGE_ROOM_UM + step_x, EDGE_ROOM_UM + step_y)
            second = tuple(EDGE_ROOM_UM + (value - EDGE_ROOM_UM + PITCH_UM / 2) % PITCH_UM for value in first)
            rails = (bumps(outline, first), bumps(outline, second))
            every = rails[0] + rails[1]
            spread = sum(abs(sum(point[axis] for point in every) / max(len(every), 1) - middle[axis]) for axis in (0, 1))
            score = (min(map(len, rails)), len(every), -round(spread, 3))
            if best is None or score > best[0]:
                best = (score, rails)
    return dict(zip(RAILS, best[1]))


def under_pads(points, shapes, net):
    """Each bump is a square pad tied to every strap of its rail that it covers. The points are the crossings of
    the rail's top straps with those below, wholly under the pad, since the solver has its nodes at their vias.
    The pad can reach past the outline, where it finds no strap."""
    tops = [box for layer, box in shapes if layer == LAYER]
    belows = [box for layer, box in shapes if layer == BELOW]
    if not tops or not belows:
        raise ReadError(f"the DEF has no {LAYER} or no {BELOW} shapes on {net}")
    crossings = set()
    for top in tops:
        for below in belows:
            x0, y0, x1, y1 = max(top[0], below[0]), max(top[1], below[1]), min(top[2], below[2]), min(top[3], below[3])
            if x0 < x1 and y0 < y1:
                crossings.add((round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3), round(x1 - x0, 3), round(y1 - y0, 3)))
    pads = []
    for x, y in points:
        half = PAD_UM / 2
        under = sorted((cx, cy) for cx, cy, width, height in crossings
                       if abs(cx - x) + width / 2 <= half and abs(cy - y) + height / 2 <= half)
        if not under:
            raise ReadError(f"no crossing of {LAYER} and {BELOW} straps of {net} lies under the {PAD_UM:g} um pad at ({x:.2f}, {y:.2f})")
        pads.append(under)
    return pads


def main():
    parser = argparse.ArgumentParser(description="Write the bump feed points of each rail into the sign-off configuration.")
    parser.add_argument("--def", dest="def_file", help="routed DEF whose outline and straps the points follow")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"), help="flow settings with DIE_AREA")
    parser.add_argument("--toml", action="append", help="configuration to write; default the block's and the ECO's, "
                        "which share the grid")
    args = parser.parse_args()
    try:
        design = read_def(args.def_file, with_nets=False) if args.def_file else None
        outline = design.die if design else outline_points(read_settings(args.config)["DIE_AREA"])
        lines, count = [], 0
        for net, points in lattice(outline).items():
            pads = under_pads(points, design.special.get(net, []), net) if design else [[point] for point in points]
            count += sum(map(len, pads))
            rows = ",\n".join("    " + ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in pad) for pad in pads)
            lines.append(f"sources.{net} = [\n{rows},\n]")
    except (ReadError, OSError, KeyError, ValueError) as error:
        print(f"bump_sources: {error}")
        return 1

    source = f"the straps of {args.def_file}" if design else f"DIE_AREA in {Path(args.config).resolve().relative_to(ROOT)}, not yet on the straps"
    section = "\n".join([
        HEADING,
        f"# Generated by signoff/bump_sources.py from {source}. One bump of each rail every {PITCH_UM:g} um,",
        f"# the rails half a pitch apart. A line holds one bump, a {PAD_UM:g} um pad fed at the crossings of its rail's",
        f"# {LAYER} and {BELOW} straps under it. Run it again after the outline or the grid changes.",
        "[power]",
        *lines,
    ])
    paths = [Path(name) for name in args.toml or [ROOT / "signoff/caprera_lro.toml", ROOT / "signoff/caprera_lro_eco.toml"]]
    heads = []
    for path in paths:
        try:
            text = path.read_text()
        except OSError as error:
            print(f"bump_sources: cannot read {path}: {error.strerror}")
            return 1
        if HEADING not in text:
            print(f"bump_sources: {path.name} has no '{HEADING}' section")
            return 1
        heads.append(text.split(HEADING)[0].rstrip("\n"))
    for path, head in zip(paths, heads):
        path.write_text(f"{head}\n\n{section}\n")
        print(f"bump_sources: {count} points written to {path.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
