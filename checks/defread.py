import glob
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class ReadError(Exception):
    pass


# LEF

@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)  # name: (direction, use)


def platform_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ReadError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    found = sorted(glob.glob(f"{home}/platforms/asap7/lef/*.lef"))
    if not found:
        raise ReadError(f"no LEF files under {home}/platforms/asap7/lef")
    return found


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        macro = site = pin = None
        skipping = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or skipping:
                skipping = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None and site is None:
                if words[0] == "MACRO" and len(words) > 1:
                    macro = Master(words[1], "", 0.0, 0.0)
                elif words[0] == "SITE" and len(words) > 1:
                    site = words[1]
                continue
            if site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", site]:
                    site = None
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    macro.pins[pin] = (words[1], macro.pins[pin][1])
                elif words[0] == "USE":
                    macro.pins[pin] = (macro.pins[pin][0], words[1])
                elif words[:2] == ["END", pin]:
                    pin = None
                continue
            if words[0] == "CLASS" and not macro.kind:
                macro.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = ("INPUT", "SIGNAL")
            elif words[:2] == ["END", macro.name]:
                if not macro.kind or not macro.width:
                    raise ReadError(f"{path}: macro {macro.name} has no CLASS or SIZE")
                masters[macro.name] = macro
                macro = None
    if not masters:
        raise ReadError("the LEF files hold no macros")
    return masters, sites


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    boxes: list  # (layer, (x0, y0, x1, y1)) in microns, placed
    status: str


@dataclass
class Net:
    name: str
    use: str
    connections: list  # (instance or "PIN", pin)
    layers: set


@dataclass
class Design:
    path: str
    units: int
    die: list  # outline points in microns
    rows: list  # (site, x, y, count, step)
    components: dict
    pins: dict
    nets: dict
    special: dict  # net: [(layer, box)]
    blockages: list  # (kind, layer or None, box)


def plain(name):
    return name.replace("\\", "")


def _statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not match:
        return None
    return [part.strip() for part in match[1].split(";") if part.strip().startswith("-")]


def _point(tokens, at, last=None):
    """A point '( x y [ext] )' at tokens[at], with '*' as the last value; returns the point and the next index."""
    if tokens[at] != "(":
        raise ReadError(f"expected a point at '{' '.join(tokens[at:at + 4])}'")
    end = tokens.index(")", at)
    values = tokens[at + 1:end]
    x = last[0] if values[0] == "*" else float(values[0])
    y = last[1] if values[1] == "*" else float(values[1])
    return (x, y), end + 1


def _transform(box, orient, origin):
    """A pin shape given relative to its placement point, turned by orient."""
    (x0, y0), (x1, y1) = box
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    corners = [turned(x0, y0), turned(x1, y1)]
    xs, ys = [origin[0] + x for x, _ in corners], [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def _components(statements, units):
    found = {}
    for statement in statements:
        tokens = TOKEN.findall(statement)
        name, master = tokens[1], tokens[2]
        status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        for at, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[at - 1] == "+":
                (x, y), after = _point(tokens, at + 1)
                orient = tokens[after]
                if orient not in ORIENTS:
                    raise ReadError(f"component {name} has an unknown orientation {orient}")
                status = token
                break
        found[name] = Component(name, master, status, x / units, y / units, orient)
    return found


def _pins(statements, units):
    found = {}
    for statement in statements:
        tokens = TOKEN.findall(statement)
        name = tokens[1]
        net, direction, use, status, shapes, origin, orient = name, "INPUT", "SIGNAL", "UNPLACED", [], None, "N"
        at = 2
        while at < len(tokens):
            token = tokens[at]
            if token == "NET":
                net = tokens[at + 1]
            elif token == "DIRECTION":
                direction = tokens[at + 1]
            elif token == "USE":
                use = tokens[at + 1]
            elif token == "LAYER":
                layer, at = tokens[at + 1], at + 2
                while tokens[at] != "(":
                    at += 1
                first, at = _point(tokens, at)
                second, at = _point(tokens, at)
                shapes.append((layer, (first, second)))
                continue
            elif token in ("PLACED", "FIXED", "COVER") and tokens[at - 1] == "+":
                origin, after = _point(tokens, at + 1)
                orient, status = tokens[after], token
            at += 1
        boxes = []
        if origin is not None:
            for layer, box in shapes:
                x0, y0, x1, y1 = _transform(box, orient, origin)
                boxes.append((layer, (x0 / units, y0 / units, x1 / units, y1 / units)))
        found[name] = Pin(name, net, direction, use, boxes, status)
    return found


def _nets(statements):
    found = {}
    for statement in statements:
        tokens = TOKEN.findall(statement)
        name, connections, layers, use = tokens[1], [], set(), "SIGNAL"
        at = 2
        while at < len(tokens) and tokens[at] == "(":
            end = tokens.index(")", at)
            connections.append((tokens[at + 1], tokens[at + 2]))
            at = end + 1
        for index in range(at, len(tokens) - 1):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                layers.add(tokens[index + 1])
            elif token == "USE":
                use = tokens[index + 1]
        found[name] = Net(name, use, connections, layers)
    return found


def _special(statements, units):
    found = {}
    for statement in statements:
        tokens = TOKEN.findall(statement)
        name, shapes, at = tokens[1], [], 2
        while at < len(tokens):
            token = tokens[at]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and at + 2 < len(tokens):
                layer = tokens[at + 1]
                if token == "SHIELD":
                    at += 1
                    layer = tokens[at + 1]
                try:
                    width = float(tokens[at + 2])
                except ValueError:
                    at += 1
                    continue
                at += 3
                while at < len(tokens) and tokens[at] == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
                    at += 3
                last, points = None, []
                while at < len(tokens) and tokens[at] not in ("NEW", "+"):
                    if tokens[at] == "(":
                        last, at = _point(tokens, at, last)
                        points.append(last)
                    else:
                        at += 1
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    half = width / 2
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    shapes.append((layer, tuple(value / units for value in box)))
                continue
            if token == "RECT":
                layer, at = tokens[at + 1], at + 2
                while tokens[at] != "(":
                    at += 1
                first, at = _point(tokens, at)
                second, at = _point(tokens, at)
                box = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
                shapes.append((layer, tuple(value / units for value in box)))
                continue
            at += 1
        found.setdefault(name, []).extend(shapes)
    return found


def _blockages(text, units):
    match = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES\b", text, re.M | re.S)
    found = []
    for statement in (match[1].split(";") if match else []):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        kind = tokens[1]
        layer = tokens[2] if kind == "LAYER" else None
        at = 0
        while "RECT" in tokens[at:]:
            at = tokens.index("RECT", at) + 1
            first, at = _point(tokens, at)
            second, at = _point(tokens, at)
            box = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
            found.append((kind, layer, tuple(value / units for value in box)))
    return found


def read_def(path, with_nets=True):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    components = _statements(text, "COMPONENTS")
    pins = _statements(text, "PINS")
    if not units or not die or components is None or pins is None or not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise ReadError(f"{path} lacks UNITS, DIEAREA, COMPONENTS, PINS or its end")
    units = int(units[1])
    tokens, points, at = TOKEN.findall(die[1]), [], 0
    while at < len(tokens):
        point, at = _point(tokens, at)
        points.append((point[0] / units, point[1] / units))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = [(site, float(x) / units, float(y) / units, int(count), float(step) / units)
            for site, x, y, count, step in re.findall(
                r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+", text, re.M)]
    nets = _statements(text, "NETS") if with_nets else []
    if nets is None:
        raise ReadError(f"{path} has no NETS section")
    nets = _nets(nets)
    special = _special(_statements(text, "SPECIALNETS") or [], units)
    return Design(str(path), units, points, rows, _components(components, units), _pins(pins, units), nets, special,
                  _blockages(text, units))


# GEOMETRY

def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def inside_polygon(x, y, points):
    crossing = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossing = not crossing
    return crossing


def covered_area(boxes, points):
    """The area of the union of boxes that lies inside the polygon, on the grid of all their edges."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])} | {x for x, _ in points})
    ys = sorted({y for box in boxes for y in (box[1], box[3])} | {y for _, y in points})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if inside_polygon(*middle, points) and any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def overlap(one, other, margin=0.0005):
    return one[0] < other[2] - margin and other[0] < one[2] - margin and one[1] < other[3] - margin and other[1] < one[3] - margin


def component_box(component, master):
    turned = component.orient in ("E", "W", "FE", "FW")
    width, height = (master.height, master.width) if turned else (master.width, master.height)
    return (component.x, component.y, component.x + width, component.y + height)
