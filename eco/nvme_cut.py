#!/usr/bin/env python3
"""Cuts nets off cell pins in a routed DEF: the wires and vias that touch each pin are removed.

Each line of the pin file names a net, an instance and pin, and one of the pin's shapes (layer and box
in database units). Every routing statement of that net with a point inside one of those boxes on the
pin's layer, or with a via whose lower layer is the pin's layer at such a point, is dropped. The rest
of the net's wiring stays as it is, so only the pin's own layer and the vias onto it change; the
remaining branch ends open beside the pin. Exits 1 when a pin is touched by no statement, or when a
statement cannot be read.
"""
import argparse
import re
import sys


class CutError(Exception):
    pass


def read_pins(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 8:
            raise CutError(f"{path}:{number}: expected net instance pin layer x0 y0 x1 y1")
        net, instance, pin, layer = fields[:4]
        box = tuple(int(value) for value in fields[4:])
        pins.setdefault(net, []).append((instance, pin, layer, box))
    if not pins:
        raise CutError(f"{path}: no pins")
    return pins


def points_of(statement):
    points, last = [], (None, None)
    for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", statement):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        if x is None or y is None:
            raise CutError(f"a point repeats a coordinate before any is given: {statement.strip()}")
        points.append((x, y))
        last = (x, y)
    return points


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def cut_net(entry, shapes):
    """Returns the net's entry without the statements on its cut pins, and the statements dropped."""
    body = entry.rstrip()
    if not body.endswith(";"):
        raise CutError("a net entry that does not end with a semicolon")
    parts = re.split(r"(\+\s+ROUTED\b|\bNEW\b)", body[:-1])
    head, kept, dropped = parts[0], [], []
    for keyword, statement in zip(parts[1::2], parts[2::2]):
        tokens = statement.split()
        if not tokens:
            raise CutError(f"empty routing statement after {keyword}")
        layer = tokens[0]
        points = points_of(statement)
        touches = False
        for instance, pin, pin_layer, box in shapes:
            if layer != pin_layer:
                continue
            if any(inside(point, box) for point in points):
                touches = True
        (dropped if touches else kept).append((keyword, statement))
    if not kept:
        raise CutError("the cut would leave the net without wires")
    # The first statement that stays carries the ROUTED keyword
    text = head
    for index, (keyword, statement) in enumerate(kept):
        text += ("+ ROUTED" if index == 0 else "NEW") + statement
    return text.rstrip() + " ;" + entry[len(entry.rstrip()):], dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--pins", required=True, help="net instance pin layer x0 y0 x1 y1, one shape a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        pins = read_pins(args.pins)
        text = open(args.def_file).read()
        section = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
        if not section:
            raise CutError(f"{args.def_file}: no NETS section")
        body = section.group(1)
        for net, shapes in pins.items():
            match = re.search(r"^\s*-\s+%s\s.*?;\s*$" % re.escape(net), body, re.S | re.M)
            if not match:
                raise CutError(f"net {net} is not in {args.def_file}")
            entry = match.group(0)
            new_entry, dropped = cut_net(entry, shapes)
            for instance, pin, layer, box in shapes:
                if not any(layer == statement.split()[0] and any(inside(point, box) for point in points_of(statement))
                           for keyword, statement in dropped):
                    raise CutError(f"net {net}: no wire or via of it lies on {instance}/{pin} ({layer} {box})")
            body = body.replace(entry, new_entry, 1)
            for keyword, statement in dropped:
                print(f"cut {net} at {shapes[0][0]}/{shapes[0][1]}: {' '.join(statement.split())}")
        text = text[:section.start(1)] + body + text[section.end(1):]
    except (CutError, OSError) as error:
        print(f"nvme cut: FAIL: {error}")
        return 1
    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
