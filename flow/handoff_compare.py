#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: outline, pins and obstructions must be equal.

The kit-update ECO changes cells and wires inside the block, never its outline, pins or the layers
that it blocks, so the abstract of the ECO's database must equal that of the signed-off database.
A statement that this script does not know fails the comparison rather than being skipped.
"""
import argparse
import re
import sys
from pathlib import Path

# Statements inside a MACRO whose values do not describe outline, pins or obstructions. Antenna
# areas follow the gates and wires behind a pin, which an ECO may change; they are listed as notes.
MACRO_KEYS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"}
PIN_KEYS = {"DIRECTION", "USE", "SHAPE", "PROPERTY"}
ANTENNA = re.compile(r"^ANTENNA\w+$")
HEADER_KEYS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "DATABASE", "END",
               "PROPERTYDEFINITIONS", "MANUFACTURINGGRID"}


class LefError(ValueError):
    pass


def shape(words, where):
    """A RECT or POLYGON statement as a tuple of rounded coordinates."""
    kind = words[0]
    values = [w for w in words[1:] if w != ";"]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        numbers = tuple(round(float(v), 4) for v in values)
    except ValueError:
        raise LefError(f"{where}: {kind} with a value that is not a number: {' '.join(words)}")
    if kind == "RECT" and len(numbers) != 4 or kind == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2):
        raise LefError(f"{where}: {kind} with {len(numbers)} coordinates")
    return (kind, numbers)


def read_abstract(path):
    """The block of a LEF file: its macro statements, pins and obstructions."""
    statements = []
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append((number, line.split()))

    macro = None
    index = 0

    def where(number):
        return f"{path}:{number}"

    while index < len(statements):
        number, words = statements[index]
        index += 1
        if words[0] == "MACRO":
            if macro is not None:
                raise LefError(f"{where(number)}: a second MACRO; an abstract holds one block")
            macro = {"name": words[1], "keys": {}, "pins": {}, "obs": {}, "antenna": {}}
            continue
        if macro is None or "done" in macro:
            if words[0] in HEADER_KEYS or words[0] in {"SITE", "LAYER"}:
                continue
            if words[0] == "PROPERTY" or re.match(r"^(STRING|INTEGER|REAL)$", words[0]):
                continue
            raise LefError(f"{where(number)}: unknown statement outside the block: {' '.join(words)}")
        if words[0] == "END" and words[1:2] == [macro["name"]]:
            macro["done"] = True
            continue
        if words[0] in MACRO_KEYS:
            macro["keys"][words[0]] = " ".join(w for w in words[1:] if w != ";")
            continue
        if words[0] == "PIN":
            name = words[1]
            pin = {"keys": {}, "ports": []}
            macro["pins"][name] = pin
            layer = None
            while True:
                if index >= len(statements):
                    raise LefError(f"{where(number)}: PIN {name} has no END")
                number, words = statements[index]
                index += 1
                if words[0] == "END" and words[1:2] == [name]:
                    break
                if words[0] in PIN_KEYS:
                    pin["keys"][words[0]] = " ".join(w for w in words[1:] if w != ";")
                elif ANTENNA.match(words[0]):
                    macro["antenna"].setdefault(name, []).append(" ".join(words))
                elif words[0] == "PORT":
                    layer = None
                elif words[0] == "END":
                    layer = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in {"RECT", "POLYGON"}:
                    if layer is None:
                        raise LefError(f"{where(number)}: PIN {name} has a shape before its LAYER")
                    pin["ports"].append((layer,) + shape(words, where(number)))
                else:
                    raise LefError(f"{where(number)}: unknown statement in PIN {name}: {' '.join(words)}")
            continue
        if words[0] == "OBS":
            layer = None
            while True:
                if index >= len(statements):
                    raise LefError(f"{where(number)}: OBS has no END")
                number, words = statements[index]
                index += 1
                if words[0] == "END":
                    break
                if words[0] == "LAYER":
                    layer = words[1]
                    macro["obs"].setdefault(layer, [])
                elif words[0] in {"RECT", "POLYGON"}:
                    if layer is None:
                        raise LefError(f"{where(number)}: obstruction shape before its LAYER")
                    macro["obs"][layer].append(shape(words, where(number)))
                else:
                    raise LefError(f"{where(number)}: unknown statement in OBS: {' '.join(words)}")
            continue
        raise LefError(f"{where(number)}: unknown statement in MACRO {macro['name']}: {' '.join(words)}")

    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if "done" not in macro:
        raise LefError(f"{path}: MACRO {macro['name']} has no END")
    if "SIZE" not in macro["keys"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    return macro


def compare(first, second):
    """Lines that say where two abstracts differ; empty when outline, pins and obstructions agree."""
    faults = []
    if first["name"] != second["name"]:
        faults.append(f"block name {first['name']} against {second['name']}")
    for key in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY"):
        a, b = first["keys"].get(key), second["keys"].get(key)
        if a != b:
            faults.append(f"{key} {a} against {b}")
    names_a, names_b = set(first["pins"]), set(second["pins"])
    for name in sorted(names_a - names_b)[:5]:
        faults.append(f"pin {name} only in the first")
    for name in sorted(names_b - names_a)[:5]:
        faults.append(f"pin {name} only in the second")
    moved = [name for name in sorted(names_a & names_b)
             if first["pins"][name]["keys"] != second["pins"][name]["keys"]
             or sorted(first["pins"][name]["ports"]) != sorted(second["pins"][name]["ports"])]
    if moved:
        faults.append(f"{len(moved)} pins differ in direction, use or shapes ({', '.join(moved[:5])})")
    for layer in sorted(set(first["obs"]) | set(second["obs"])):
        a, b = sorted(first["obs"].get(layer, [])), sorted(second["obs"].get(layer, []))
        if a != b:
            faults.append(f"obstructions on {layer}: {len(a)} shapes against {len(b)}, not the same")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare two LEF abstracts: outline, pins and obstructions equal.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first, second = read_abstract(args.first), read_abstract(args.second)
    except (OSError, LefError) as error:
        print(f"FAIL abstracts: {error}")
        return 1
    faults = compare(first, second)
    shapes = sum(len(pin["ports"]) for pin in first["pins"].values())
    obstructions = sum(len(v) for v in first["obs"].values())
    for fault in faults:
        print(f"FAIL abstracts: {fault}")
    antenna = sorted(n for n in set(first["antenna"]) | set(second["antenna"])
                     if first["antenna"].get(n) != second["antenna"].get(n))
    if antenna:
        print(f"note: antenna values differ on {len(antenna)} pins (not judged: they follow the gates behind a pin)")
    if faults:
        return 1
    print(f"PASS abstracts: SIZE {first['keys']['SIZE']}, {len(first['pins'])} pins with {shapes} shapes "
          f"and {obstructions} obstructions on {len(first['obs'])} layers are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
