#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def die_outline(def_path):
    """The die polygon of a DEF in microns, read from its header."""
    scale = None
    with open(def_path) as lines:
        for line in lines:
            units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if units:
                scale = int(units[1])
            if re.match(r"\s*DIEAREA\b", line):
                if scale is None:
                    raise ValueError(f"{def_path} gives DIEAREA before its units")
                values = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                points = list(zip(values[::2], values[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
            if re.match(r"\s*(COMPONENTS|PINS|NETS)\b", line):
                break
    raise ValueError(f"{def_path} has no DIEAREA in its header")


def outline_rectangles(points):
    """Cut a rectilinear polygon into rectangles, one band between each pair of vertex heights."""
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    heights = sorted({y for _, y in points})
    pieces = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        pieces += [(left, low, right, high) for left, right in zip(crossings[::2], crossings[1::2])]
    return pieces


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Clip a LEF abstract's obstructions to the die outline of the layout.")
    parser.add_argument("lef", help="abstract as the layout tool wrote it")
    parser.add_argument("def_file", help="layout DEF whose DIEAREA gives the outline")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        pieces = outline_rectangles(die_outline(args.def_file))
        lines = Path(args.lef).read_text().splitlines()
    except (OSError, ValueError) as error:
        print(f"FAIL abstract: {error}")
        return 1
    if not pieces:
        print("FAIL abstract: the die outline encloses no area")
        return 1

    out, inside, before, after = [], False, 0, 0
    for line in lines:
        if re.match(r"^\s*OBS\b", line):
            inside = True
        elif inside and re.match(r"^\s*END\s*$", line):
            inside = False
        match = RECT.match(line) if inside else None
        if inside and re.match(r"^\s*POLYGON\b", line):
            print("FAIL abstract: an obstruction is a polygon, which this step does not clip")
            return 1
        if not match:
            out.append(line)
            continue
        before += 1
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        for left, bottom, right, top in pieces:
            box = (max(x0, left), max(y0, bottom), min(x1, right), min(y1, top))
            if box[0] < box[2] and box[1] < box[3]:
                out.append(f"{match[1]}RECT  " + " ".join(number(value) for value in box) + " ;")
                after += 1
    if before == 0:
        print(f"FAIL abstract: {args.lef} has no obstructions")
        return 1
    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"abstract: {before} obstruction rectangles clipped to the {len(pieces)} rectangles of the die outline, {after} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
