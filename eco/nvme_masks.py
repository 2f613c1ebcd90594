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

    shapes = collections.defaultdict(collections.Counter)
    for name in ("NETS", "SPECIALNETS"):
        section = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not section:
            raise ReadError(f"{path}: no {name} section")
        for entry in section.group(1).split(";"):
            header = re.match(r"\s*-\s+(\S+)", entry)
            if not header:
                continue
            net = f"{name[0]}:{header.group(1)}"
            for segment in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", entry)[1:]:
                tokens = segment.split("+")[0].split()
                if not tokens:
                    continue
                layer, rest = tokens[0], tokens[1:]
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", " ".join(rest))
                names = []
                skip = False
                for token in rest:
                    if skip:
                        skip = False
                    elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                        skip = True
                    elif re.match(r"[A-Za-z_]", token) and token not in KEYWORDS:
                        names.append(token)
                geometry = " ".join(rest)
                if len(points) > 1 or "RECT" in rest or not names:
                    shapes[layer][(net, "wire", geometry)] += 1
                for via in names:
                    if via not in vias:
                        raise ReadError(f"{path}: net {header.group(1)} uses {via}, which is no via and no keyword")
                    for cut in vias[via]:
                        shapes[cut][(net, via, geometry)] += 1
    return components, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the via definitions")
    args = parser.parse_args()
    try:
        start_cells, start_shapes = read_def(args.start, args.lef)
        final_cells, final_shapes = read_def(args.final, args.lef)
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

    nets = set()
    print("layer    removed    added")
    for layer in sorted(set(start_shapes) | set(final_shapes)):
        removed = start_shapes[layer] - final_shapes[layer]
        new = final_shapes[layer] - start_shapes[layer]
        nets.update(key[0] for key in list(removed) + list(new))
        state = "changed" if removed or new else "same"
        print(f"{layer:<8} {sum(removed.values()):>7} {sum(new.values()):>8}  {state}")
    print(f"nets with changed wiring: {len(nets)}")
    for net in sorted(nets):
        print(f"  {net}")
    return status


if __name__ == "__main__":
    sys.exit(main())
