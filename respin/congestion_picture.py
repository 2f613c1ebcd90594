#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from handoff_lef import die_outline, outline_rectangles

# Fill colour and legend text of each bin of usage over capacity
BINS = [(0x203a8c, "below 60%"), (0x2f7fd0, "60 to 80%"), (0x2fb36b, "80 to 90%"), (0xe0d030, "90 to 100%"),
        (0xf08c20, "100% (full)"), (0xe02020, "over 100%")]
OUTLINE = 0xffffff
MACRO = 0xb8b8b8
FINAL_MARK = 0xffffff
FIRST_MARK = 0xff40ff
TEXT = 0xffffff
DIRECTIONS = ("HORIZONTAL", "VERTICAL")
MARK = 0.02  # side of a mark, as a share of the die's width


class InputError(Exception):
    pass


# GCELL GRID

def read_grid(path):
    """The gcell grid of the stage: units, die box and grid lines in DBU, and the rows of capacity and usage
    of every routing layer that has capacity."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path} is cut off (no end line)")
    head = {}
    for line in lines[:4]:
        key, _, values = line.partition(" ")
        head[key] = values.split()
    if set(head) != {"units", "die", "x", "y"}:
        raise InputError(f"{path} does not begin with units, die, x and y")
    units = int(head["units"][0])
    xs = [int(value) for value in head["x"]]
    ys = [int(value) for value in head["y"]]
    die = [int(value) for value in head["die"]]
    layers = {}
    index = 4
    while lines[index] != "end":
        words = lines[index].split()
        if len(words) != 3 or words[0] != "layer" or words[2] not in DIRECTIONS + ("NONE",):
            raise InputError(f"{path}:{index + 1}: expected a layer line, found {lines[index][:60]!r}")
        rows = []
        for number in range(index + 1, index + 1 + len(ys)):
            cells = lines[number].split() if number < len(lines) else []
            if len(cells) != len(xs):
                raise InputError(f"{path}:{number + 1}: {len(cells)} gcells in a row of {len(xs)}")
            try:
                row = [tuple(float(value) for value in cell.split("/")) for cell in cells]
            except ValueError:
                row = []
            if len(row) != len(cells) or any(len(cell) != 2 for cell in row):
                raise InputError(f"{path}:{number + 1}: a gcell that is not capacity/usage")
            rows.append(row)
        layers[words[1]] = (words[2], rows)
        index += 1 + len(ys)
    used = {name: layer for name, layer in layers.items() if any(c > 0 for row in layer[1] for c, _ in row)}
    if not used:
        raise InputError(f"{path} gives no layer any capacity, so the router saved no congestion")
    return units, die, xs, ys, used


def overflow_edges(layers):
    """Gcells over capacity on some layer: (direction, i, j) to tracks over, and tracks over by layer."""
    edges, by_layer = {}, {}
    for name, (direction, rows) in layers.items():
        for j, row in enumerate(rows):
            for i, (capacity, usage) in enumerate(row):
                if usage > capacity:
                    key = (direction, i, j)
                    edges[key] = edges.get(key, 0) + usage - capacity
                    by_layer[name] = by_layer.get(name, 0) + usage - capacity
    return edges, by_layer


def bin_of(ratio):
    if ratio > 1 + 1e-9:
        return 5
    if ratio > 1 - 1e-9:
        return 4
    return next(number for number, bound in enumerate((0.6, 0.8, 0.9, 1.0)) if ratio < bound)


# ROUTER LOG AND CONGESTION REPORTS

def read_log(path):
    """The report of the stage's last full global route, the last report that the stage wrote, and the
    total overflow that the log gives for that full route."""
    text = Path(path).read_text(errors="replace")
    tables = list(re.finditer(r"Final congestion report", text))
    if not tables:
        raise InputError(f"{path} has no final congestion report of a global route")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", text[tables[-1].end():], re.M)
    if not total:
        raise InputError(f"{path}: the last congestion report has no Total row")
    named = [(match.start(), match[1]) for match in re.finditer(r"^global_route\b.*-congestion_report_file\s+(\S+)", text, re.M)]
    first = [name for place, name in named if place < tables[-1].start()]
    if not first:
        raise InputError(f"{path} names no congestion report file for its last full route")
    return first[-1], named[-1][1], int(total[3])


def read_report(path, xs, ys, units, expected):
    """Entries of a congestion report as (direction, i, j) to tracks over. A report that was not written
    stands for no overflow only where the log or the grid gives none."""
    if not path.exists():
        if expected == 0:
            return {}
        raise InputError(f"{path} is missing, and {expected:g} tracks of overflow are expected in it")
    text = path.read_text(errors="replace")
    entries = {}
    blocks = re.split(r"^violation type:", text, flags=re.M)
    if blocks[0].strip():
        raise InputError(f"{path} begins with text that is no violation")
    columns = {round(value / units, 4): i for i, value in enumerate(xs)}
    rows = {round(value / units, 4): j for j, value in enumerate(ys)}
    for block in blocks[1:]:
        match = re.match(r"\s*(Horizontal|Vertical) congestion\s*\n\s*srcs:.*?\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
                         r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+\s*$", block)
        if not match:
            raise InputError(f"{path}: an entry that is not read: {block.strip()[:80]!r}")
        x, y = round(float(match[5]), 4), round(float(match[6]), 4)
        if x not in columns or y not in rows:
            raise InputError(f"{path}: gcell at ({x}, {y}) um is not on the grid")
        key = (match[1].upper(), columns[x], rows[y])
        entries[key] = entries.get(key, 0) + int(match[4])
    return entries


# LAYOUT

def macro_views(lefs):
    """Size and obstructed layers of each block macro in the LEF files."""
    views = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, block, size, blocked, in_obs = words[1], False, None, set(), False
            elif name is None:
                continue
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["OBS"]:
                in_obs = True
            elif in_obs and words[:1] == ["LAYER"]:
                blocked.add(words[1])
            elif in_obs and words == ["END"]:
                in_obs = False
            elif words[:2] == ["END", name]:
                if block and size:
                    views[name] = (size, blocked)
                name = None
    if not views:
        raise InputError("the LEF files give no block macro")
    return views


def macro_boxes(def_path, views):
    """Box in um and obstructed layers of every placed block macro of a DEF."""
    text = Path(def_path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise InputError(f"{def_path} has no units or no COMPONENTS section")
    scale = int(units[1])
    boxes = []
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section[1], re.M):
        if master not in views:
            continue
        place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            raise InputError(f"{def_path}: macro {name} is not placed")
        (width, height), blocked = views[master]
        if place[3] in {"E", "W", "FE", "FW"}:
            width, height = height, width
        x, y = int(place[1]) / scale, int(place[2]) / scale
        boxes.append(((x, y, x + width, y + height), blocked))
    if not boxes:
        raise InputError(f"{def_path} places none of the LEF files' block macros")
    return boxes


def heat(layers, direction, centres, inside, macros):
    """Highest usage over capacity of the direction's layers in each gcell inside the die. A layer that a
    macro obstructs is left out over it, because its tracks there count as used whatever the wires do."""
    nx, ny = len(centres[0]), len(centres[1])
    worst = [[None] * nx for _ in range(ny)]
    for name, (layer_direction, rows) in layers.items():
        if layer_direction != direction:
            continue
        covered = set()
        for (x0, y0, x1, y1), blocked in macros:
            if name in blocked:
                covered |= {(i, j) for i, x in enumerate(centres[0]) if x0 < x < x1 for j, y in enumerate(centres[1]) if y0 < y < y1}
        for j, row in enumerate(rows):
            for i, (capacity, usage) in enumerate(row):
                if capacity <= 0 or not inside[j][i] or (i, j) in covered:
                    continue
                ratio = usage / capacity
                if worst[j][i] is None or ratio > worst[j][i]:
                    worst[j][i] = ratio
    return worst


# PICTURE

def draw(args, pieces, macros, x_edges, y_edges, maps, names, final, first, out):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    bin_layers = [layout.layer(10 + number, 0) for number in range(len(BINS))]
    outline_layer, macro_layer = layout.layer(20, 0), layout.layer(21, 0)
    final_layer, first_layer = layout.layer(30, 0), layout.layer(31, 0)
    text_layer, cover_layer = layout.layer(40, 0), layout.layer(41, 0)
    width, height = x_edges[-1] - x_edges[0], y_edges[-1] - y_edges[0]
    gap = 0.08 * width
    outline = db.Region()
    for left, bottom, right, top_edge in pieces:
        outline.insert(db.DBox(left, bottom, right, top_edge).to_itype(layout.dbu))
    outline.merge()
    mark = MARK * width
    half, border, stroke = mark / 2, 0.18 * mark, 0.12 * mark

    # The viewer marks the origin of every text with a dot, so a box in the background colour hides it.
    def write(text, x, y, size):
        top.shapes(text_layer).insert(db.DText(text, db.DTrans(db.DVector(x, y)), size, -1))
        top.shapes(cover_layer).insert(db.DBox(x - 0.08 * size, y - 0.08 * size, x + 0.08 * size, y + 0.08 * size))

    # ONE PANEL A DIRECTION
    for panel, direction in enumerate(DIRECTIONS):
        shift = db.DVector(panel * (width + gap), 0)
        for j, row in enumerate(maps[direction]):
            i = 0
            while i < len(row):
                if row[i] is None:
                    i += 1
                    continue
                number, start = bin_of(row[i]), i
                while i < len(row) and row[i] is not None and bin_of(row[i]) == number:
                    i += 1
                top.shapes(bin_layers[number]).insert(db.DBox(x_edges[start], y_edges[j], x_edges[i], y_edges[j + 1]).moved(shift))
        top.shapes(outline_layer).insert(outline.moved(shift.to_itype(layout.dbu)))
        for (x0, y0, x1, y1), _ in macros:
            top.shapes(macro_layer).insert(db.DBox(x0, y0, x1, y1).moved(shift))
        for edge_direction, i, j in final:
            if edge_direction == direction:
                middle = db.DPoint((x_edges[i] + x_edges[i + 1]) / 2, (y_edges[j] + y_edges[j + 1]) / 2) + shift
                square = db.DPolygon(db.DBox(middle.x - half, middle.y - half, middle.x + half, middle.y + half))
                square.insert_hole(db.DBox(middle.x - half + border, middle.y - half + border, middle.x + half - border, middle.y + half - border))
                top.shapes(final_layer).insert(square)
        for edge_direction, i, j in first:
            if edge_direction == direction:
                middle = db.DPoint((x_edges[i] + x_edges[i + 1]) / 2, (y_edges[j] + y_edges[j + 1]) / 2) + shift
                for sign in (1, -1):
                    top.shapes(first_layer).insert(db.DPath([middle + db.DVector(-0.7 * half, -0.7 * half * sign),
                                                             middle + db.DVector(0.7 * half, 0.7 * half * sign)], stroke))
        caption = f"{direction.lower()} layers {' '.join(names[direction])}"
        write(caption, shift.x, 1.03 * height, 0.033 * width)

    # TITLE AND LEGEND
    size = 0.03 * width
    write("Global-route usage over capacity per gcell, worst layer of each direction", 0, 1.27 * height, size)
    write(f"Run: {args.label}", 0, 1.19 * height, 0.85 * size)
    write("Usage counts blocked tracks and the layer adjustment as used. Layers that a macro obstructs are left out over it.",
          0, 1.12 * height, 0.7 * size)
    column = (2 * width + gap) / len(BINS)
    for number, (_, words) in enumerate(BINS):
        x = number * column
        top.shapes(bin_layers[number]).insert(db.DBox(x, -0.10 * height, x + 0.05 * width, -0.05 * height))
        write(words, x + 0.06 * width, -0.095 * height, 0.75 * size)
    marks = [(final_layer, f"squares: gcell edges over capacity in the routes that the stage leaves, {sum(final.values()):g} tracks on {len(final)} gcells"),
             (first_layer, f"crosses: overflow of the stage's first global route ({args.first_name}), {sum(first.values()):g} tracks on {len(first)} gcells")]
    for line, (layer, words) in enumerate(marks):
        y = -height * (0.19 + 0.075 * line)
        if layer == final_layer:
            square = db.DPolygon(db.DBox(0, y, mark, y + mark))
            square.insert_hole(db.DBox(border, y + border, mark - border, y + mark - border))
            top.shapes(layer).insert(square)
        else:
            for sign in (1, -1):
                middle = db.DPoint(half, y + half)
                top.shapes(layer).insert(db.DPath([middle + db.DVector(-0.7 * half, -0.7 * half * sign),
                                                   middle + db.DVector(0.7 * half, 0.7 * half * sign)], stroke))
        write(words, 1.6 * mark, y + 0.1 * mark, 0.75 * size)

    view = lay.LayoutView()
    for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("apply-text-trans", "true"), ("text-font", "2"), ("text-color", f"#{TEXT:06x}")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layer, colour, False, 1) for layer, (colour, _) in zip(bin_layers, BINS)]
    styles += [(outline_layer, OUTLINE, True, 2), (macro_layer, MACRO, True, 2), (final_layer, FINAL_MARK, False, 1),
               (first_layer, FIRST_MARK, False, 1), (text_layer, TEXT, True, 1), (cover_layer, 0x000000, False, 1)]
    for layer, colour, hollow, line_width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer = layout.get_info(layer).layer
        properties.source_datatype = 0
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = db.DBox(-0.02 * width, -0.34 * height, 2 * width + gap + 0.02 * width, 1.36 * height)
    view.zoom_box(frame)
    view.save_image(str(out), args.width, int(args.width * frame.height() / frame.width()))


def main():
    parser = argparse.ArgumentParser(description="Draw the global route's usage over capacity per gcell with its overflow marked.")
    parser.add_argument("grid", help="gcell grid of the stage, as respin/congestion_grid.tcl writes it")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the stage, for the outline and the macros")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that hold the macros")
    parser.add_argument("--log", required=True, help="log of the global route stage")
    parser.add_argument("--reports", required=True, help="folder of the stage's congestion reports")
    parser.add_argument("--label", required=True, help="name of the run, printed in the title")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    out = Path(args.output)
    try:
        units, die, xs, ys, layers = read_grid(args.grid)
        final, by_layer = overflow_edges(layers)
        first_name, last_name, first_total = read_log(args.log)
        args.first_name = Path(first_name).name
        first = read_report(Path(args.reports) / Path(first_name).name, xs, ys, units, first_total)
        if sum(first.values()) != first_total:
            raise InputError(f"{args.first_name} gives {sum(first.values())} tracks of overflow and the log's report {first_total}")
        last = read_report(Path(args.reports) / Path(last_name).name, xs, ys, units, sum(final.values()))
        # The stage routes once more after its last report, so the saved grid may have lost some of the
        # report's overflow; an edge over capacity in the grid that the report lacks is another run.
        if last != final:
            if not set(final.items()) <= set(last.items()):
                differ = len(set(last.items()) ^ set(final.items()))
                raise InputError(f"the grid and {Path(last_name).name}, the stage's last report, differ on {differ} gcells, "
                                 "so they are not of one run")
            print(f"note: {Path(last_name).name} has {sum(last.values()) - sum(final.values())} tracks of overflow that "
                  "the saved grid no longer has, since the stage routed again after writing it")
        pieces = outline_rectangles(die_outline(args.def_file))
        macros = macro_boxes(args.def_file, macro_views(args.lef))
        x_edges = [value / units for value in xs] + [die[2] / units]
        y_edges = [value / units for value in ys] + [die[3] / units]
        centres = ([(a + b) / 2 for a, b in zip(x_edges, x_edges[1:])], [(a + b) / 2 for a, b in zip(y_edges, y_edges[1:])])
        inside = [[any(left < x < right and bottom < y < top for left, bottom, right, top in pieces) for x in centres[0]]
                  for y in centres[1]]
        names = {direction: [name for name, (layer_direction, _) in layers.items() if layer_direction == direction]
                 for direction in DIRECTIONS}
        maps = {direction: heat(layers, direction, centres, inside, macros) for direction in DIRECTIONS}
        if out.exists():
            out.unlink()
        draw(args, pieces, macros, x_edges, y_edges, maps, names, final, first, out)
        if not out.is_file() or out.stat().st_size == 0:
            raise InputError(f"no picture was written to {out}")
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"FAIL congestion picture: {error}")
        return 1
    layers_text = ", ".join(f"{name} {tracks:g}" for name, tracks in sorted(by_layer.items())) or "none"
    print(f"congestion picture: {out} of {args.label}")
    print(f"  end of the stage: {sum(final.values()):g} tracks over capacity on {len(final)} gcells ({layers_text}) "
          "in the saved grid")
    print(f"  first global route: {first_total} tracks on {len(first)} gcells, as in {args.first_name} and the log")
    return 0


if __name__ == "__main__":
    sys.exit(main())
