#!/usr/bin/env python3
"""Compares two routed DEFs of one design: cells, and wires and vias layer by layer.

Prints the nets whose wiring differs, each layer (metal, or cut for a via) with its count of added and
removed shapes, and whether every component keeps its master, place and orientation. Exits 1 when a
component differs (a base-layer change), or when a file cannot be read.
"""
import argparse
import collections
import re
import sys


KEYWORDS = {"RECT", "TAPER", "VIRTUAL"}


class ReadError(Exception):
    pass


def via_layers(lef_paths, def_text):
    """Layers of each via, from the technology LEF and the DEF's VIAS section."""
    layers = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
            layers[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            found = re.findall(r"\+\s+RECT\s+(\S+)", entry)
            found += re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            flat = []
            for item in found:
                flat.extend(item if isinstance(item, tuple) else [item])
            layers[name.group(1)] = sorted(set(flat))
    return layers


def read_def(path, lef_paths):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    vias = via_layers(lef_paths, text)

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ReadError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))

    nets = {}
    for name in ("NETS", "SPECIALNETS"):
        section = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not section:
            raise ReadError(f"{path}: no {name} section")
        for entry in section.group(1).split(";"):
            header = re.match(r"\s*-\s+(\S+)", entry)
            if header:
                nets[f"{name[0]}:{header.group(1)}"] = entry
    return components, nets, vias


def shapes_of(entry, vias, path):
    """The net's wires as merged intervals, its vias and its patches, by layer."""
    shapes = collections.defaultdict(set)
    intervals = collections.defaultdict(list)
    for segment in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", entry)[1:]:
        # A special wire's "+ SHAPE" and "+ STYLE" belong to it, and only other attributes are cut off
        tokens = re.sub(r"\+\s+(?=(?:SHAPE|STYLE)\b)", "", segment).split("+")[0].split()
        if not tokens:
            continue
        layer, rest = tokens[0], tokens[1:]
        style = " ".join(token for token in rest[:1] if re.match(r"^\d+$", token))
        points, last = [], (None, None)
        for x, y, extension in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(\s+[-\d]+)?\s*\)", " ".join(rest)):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y, extension.strip()))
            last = (x, y)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", " ".join(rest))
        if rect and points:
            x, y = points[-1][:2]
            dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
            shapes[layer].add(("rect", x + dx0, y + dy0, x + dx1, y + dy1))
        taper = "TAPER" in rest
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if y0 == y1:
                intervals[(layer, "h", y0, style, taper, e0, e1)].append((min(x0, x1), max(x0, x1)))
            elif x0 == x1:
                intervals[(layer, "v", x0, style, taper, e0, e1)].append((min(y0, y1), max(y0, y1)))
            else:
                raise ReadError(f"{path}: a diagonal wire {segment.strip()}")
        names, skip = [], False
        for token in rest:
            if skip:
                skip = False
            elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                skip = True
            elif re.match(r"[A-Za-z_]", token) and token not in KEYWORDS:
                names.append(token)
        for via in names:
            if via not in vias:
                raise ReadError(f"{path}: {via} is no via and no keyword")
            if not points:
                raise ReadError(f"{path}: via {via} without a point")
            for cut in vias[via]:
                shapes[cut].add(("via", via) + points[-1][:2])
    # Collinear pieces that touch or overlap are one wire, however the writer split them
    for (layer, axis, offset, style, taper, e0, e1), pieces in intervals.items():
        pieces.sort()
        merged = [list(pieces[0])]
        for low, high in pieces[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            shapes[layer].add(("wire", axis, offset, low, high, style, taper))
    return shapes


def start_vias_layers(vias):
    return {layer for layers in vias.values() for layer in layers if re.match(r"^[MV]\d+$", layer)}


def layer_order(name):
    match = re.match(r"^([MV])(\d+)$", name)
    return (int(match.group(2)) * 2 + (1 if match.group(1) == "V" else 0)) if match else 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the via definitions")
    args = parser.parse_args()
    try:
        start_cells, start_nets, start_vias = read_def(args.start, args.lef)
        final_cells, final_nets, final_vias = read_def(args.final, args.lef)
    except ReadError as error:
        print(f"masks: FAIL: {error}")
        return 1

    status = 0
    moved = [name for name in start_cells if final_cells.get(name) != start_cells[name]]
    added = [name for name in final_cells if name not in start_cells]
    if moved or added:
        status = 1
        print(f"components: {len(moved)} changed or removed, {len(added)} added (base layers differ)")
        for name in (moved + added)[:20]:
            print(f"  {name}: {start_cells.get(name)} -> {final_cells.get(name)}")
    else:
        print(f"components: all {len(start_cells)} keep master, place and orientation")

    removed = collections.defaultdict(int)
    added = collections.defaultdict(int)
    changed = []
    try:
        for net in sorted(set(start_nets) | set(final_nets)):
            if start_nets.get(net) == final_nets.get(net):
                continue
            before = shapes_of(start_nets.get(net, ""), start_vias, args.start)
            after = shapes_of(final_nets.get(net, ""), final_vias, args.final)
            differs = False
            for layer in set(before) | set(after):
                gone = len(before[layer] - after[layer])
                new = len(after[layer] - before[layer])
                removed[layer] += gone
                added[layer] += new
                differs = differs or gone or new
            if differs:
                changed.append(net)
    except ReadError as error:
        print(f"masks: FAIL: {error}")
        return 1
    layers = sorted(set(start_vias_layers(start_vias)) | set(removed) | set(added), key=layer_order)
    print("layer    removed    added")
    for layer in layers:
        state = "changed" if removed[layer] or added[layer] else "same"
        print(f"{layer:<8} {removed[layer]:>7} {added[layer]:>8}  {state}")
    print(f"nets with changed wiring: {len(changed)}")
    for net in changed:
        print(f"  {net}")
    return status


if __name__ == "__main__":
    sys.exit(main())
