#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

# UPDATE
CAP_FACTORS = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.12, "M5": 1.12, "M6": 1.08, "M7": 1.08}
BANNED_SEQUENTIAL_VT = "SL"
BANNED_XOR = re.compile(r"^(XOR2|XNOR2)(xp5|x1)_ASAP7_75t_(R|L|SL)$")

# The placement estimate (set_wire_rc) stands for a mix of layers that the router has not chosen yet.
# It takes the larger factor, which overstates a net that lies wholly on M6 and M7 by under 4%.
WIRE_RC_FACTOR = max(CAP_FACTORS.values())

CORNERS = {"WC": "SS", "TC": "TT", "BC": "FF"}
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")


class KitError(Exception):
    pass


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# PLATFORM SETTINGS

def read_make_variables(path, names, substitutions):
    """Returns the platform's own value of each named variable, with the given references resolved."""
    if not path.is_file():
        raise KitError(f"{path}: missing")
    text = re.sub(r"\\\n", " ", path.read_text())
    values = {}
    for line in text.splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$", line)
        if not match or match.group(1) not in names:
            continue
        name, operator, value = match.groups()
        if operator == "+=":
            values[name] = (values.get(name, "") + " " + value).strip()
        elif operator == "?=":
            values.setdefault(name, value)
        else:
            values[name] = value
    missing = [name for name in names if name not in values]
    if missing:
        raise KitError(f"{path}: no setting for {', '.join(missing)}")
    for name, value in values.items():
        for reference, replacement in substitutions.items():
            value = value.replace(f"$({reference})", replacement)
        if "$(" in value:
            raise KitError(f"{path}: {name} holds a reference that cannot be resolved: {value}")
        values[name] = value
    return values


def routing_layers(lef_path):
    """Routing layers of the technology LEF in order, with their default widths."""
    if not lef_path.is_file():
        raise KitError(f"{lef_path}: missing")
    layers = []
    current = None
    for line in lef_path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = {"name": words[1], "routing": False, "width": None}
        elif current and words[:2] == ["TYPE", "ROUTING"]:
            if not current["routing"]:
                current["routing"] = True
                layers.append(current)
        elif current and len(words) >= 2 and words[0] == "WIDTH" and current["width"] is None:
            current["width"] = float(words[1])
        elif current and len(words) == 2 and words[0] == "END" and words[1] == current["name"]:
            current = None
    if not layers:
        raise KitError(f"{lef_path}: no routing layer")
    return [(layer["name"], layer["width"]) for layer in layers]


# LIBERTY

LIBERTY_TOKEN = re.compile(r"""
    (?:\s|\\\r?\n)*
    (?:
      (?P<comment>/\*.*?\*/)
    | (?P<close>\}(?:[ \t]*;)?)
    | (?P<name>[A-Za-z_][\w.]*)\s*
      (?:
        \((?P<args>(?:[^()"]++|"(?:[^"\\]++|\\.)*+")*+)\)(?:\s|\\\r?\n)*(?P<kind>[{;])
      | [ \t]*:[ \t]*(?P<value>"(?:[^"\\]|\\.)*"|[^;"{}\n]*?)[ \t]*(?:;|(?=\r?\n))
      )
    | (?P<end>\Z)
    )
""", re.S | re.X)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def parse_liberty(text, source):
    """Cells of one library, each with the groups and attributes that tell its function."""
    stack = []
    cells = []
    cell = None
    libraries = 0
    position = 0
    counted_to = 0
    counted_lines = 1
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise KitError(f"{source}:{line_of(text, position)}: statement not understood")
        position = match.end()
        if match.group("end") is not None:
            break
        if match.group("comment"):
            continue
        if match.group("close"):
            if not stack:
                raise KitError(f"{source}:{line_of(text, match.start('close'))}: unmatched closing brace")
            stack.pop()
            if len(stack) < 2:
                cell = None
            continue
        name = match.group("name")
        depth = len(stack)
        if match.group("kind") == "{":
            pin = None
            if depth == 0:
                if name != "library":
                    raise KitError(f"{source}:{line_of(text, match.start())}: top-level group {name} is not a library")
                libraries += 1
            elif depth == 1 and name == "cell":
                counted_lines += text.count("\n", counted_to, match.start())
                counted_to = match.start()
                cell = {"name": match.group("args").strip().strip('"'), "line": counted_lines,
                        "header_end": match.end(), "groups": set(), "attributes": {}, "pins": {}}
                cells.append(cell)
            elif depth == 2 and cell is not None:
                cell["groups"].add(name)
                if name in ("pin", "bus"):
                    pin = match.group("args").strip().strip('"')
                    cell["pins"][pin] = {}
            stack.append(pin)
            continue
        if match.group("kind") == ";" or cell is None:
            continue
        value = match.group("value").strip().strip('"')
        if depth == 2:
            cell["attributes"][name] = value
        elif depth == 3 and stack[-1] is not None:
            cell["pins"][stack[-1]][name] = value
    if stack:
        raise KitError(f"{source}: {len(stack)} group(s) left open at the end of the file")
    if libraries != 1:
        raise KitError(f"{source}: {libraries} library groups, expected one")
    if not cells:
        raise KitError(f"{source}: no cell")
    return cells


def evaluate(expression, inputs):
    """Value of a Liberty function for one input assignment (operators ! ' * & + | ^ and parentheses)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            value = not primary()
        elif token == "(":
            value = alternative()
            if take() != ")":
                raise KitError(f"function {expression!r}: unbalanced parentheses")
        elif token in ("0", "1"):
            value = token == "1"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                raise KitError(f"function {expression!r}: unknown pin {token}")
            value = inputs[token]
        else:
            raise KitError(f"function {expression!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&", "^"):
            operator = take()
            right = primary()
            value = (value and right) if operator != "^" else (value != right)
        return value

    def alternative():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = product() or value
        return value

    result = alternative()
    if position != len(tokens):
        raise KitError(f"function {expression!r}: trailing {tokens[position]!r}")
    return result


def check_xor(cell, source):
    """Confirms that a cell banned by its XOR2 or XNOR2 name computes that function."""
    outputs = [(pin, attributes) for pin, attributes in cell["pins"].items()
               if attributes.get("direction") == "output"]
    if len(outputs) != 1 or "function" not in outputs[0][1]:
        raise KitError(f"{source}:{cell['line']}: {cell['name']} has no single output with a function")
    inverted = cell["name"].startswith("XNOR2")
    for a in (False, True):
        for b in (False, True):
            if evaluate(outputs[0][1]["function"], {"A": a, "B": b}) != ((a != b) != inverted):
                raise KitError(f"{source}:{cell['line']}: {cell['name']} function "
                               f"{outputs[0][1]['function']!r} is not {'XNOR' if inverted else 'XOR'}")


def classify(cell, vt, source):
    """Kind of ban that applies to a cell, or None."""
    match = CELL_NAME.match(cell["name"])
    if not match:
        raise KitError(f"{source}:{cell['line']}: cell name {cell['name']} does not follow the kit's naming")
    if match.group(2) != vt:
        raise KitError(f"{source}:{cell['line']}: cell {cell['name']} in a {vt}VT library")
    if "area" not in cell["attributes"]:
        raise KitError(f"{source}:{cell['line']}: cell {cell['name']} has no area")
    if not cell["pins"]:
        raise KitError(f"{source}:{cell['line']}: cell {cell['name']} has no pin")
    clock_gate = "clock_gating_integrated_cell" in cell["attributes"] or match.group(1).startswith("ICG")
    if "statetable" in cell["groups"] and not (clock_gate or cell["groups"] & {"ff", "latch"}):
        raise KitError(f"{source}:{cell['line']}: cell {cell['name']} has a state table but no ff, latch "
                       "or clock gating attribute")
    if BANNED_XOR.match(cell["name"]):
        check_xor(cell, source)
        return "xor"
    if vt != BANNED_SEQUENTIAL_VT:
        return None
    if clock_gate:
        return "clock_gate"
    if cell["groups"] & {"ff", "ff_bank"}:
        return "flop"
    if cell["groups"] & {"latch", "latch_bank"}:
        return "latch"
    return None


def update_liberty(source, target, vt):
    """Writes the library with dont_use on every banned cell and returns {cell: kind}."""
    raw = source.read_bytes()
    gzipped = source.suffix == ".gz"
    try:
        text = (gzip.decompress(raw) if gzipped else raw).decode("ascii")
    except (OSError, UnicodeDecodeError) as error:
        raise KitError(f"{source}: cannot be read ({error})")
    banned = {}
    pieces = []
    last = 0
    for cell in parse_liberty(text, source):
        kind = classify(cell, vt, source)
        if kind is None:
            continue
        banned[cell["name"]] = kind
        existing = cell["attributes"].get("dont_use")
        if existing == "true":
            continue
        if existing is not None:
            raise KitError(f"{source}:{cell['line']}: cell {cell['name']} already has dont_use : {existing}")
        line_end = text.index("\n", cell["header_end"]) + 1
        indent = re.match(r"[ \t]*", text[line_end:]).group(0)
        pieces.append(text[last:line_end])
        pieces.append(f"{indent}dont_use : true ;\n")
        last = line_end
    if len(pieces) == 0:
        shutil.copyfile(source, target)
        return banned
    pieces.append(text[last:])
    data = "".join(pieces).encode("ascii")
    target.write_bytes(gzip.compress(data, compresslevel=6, mtime=0) if gzipped else data)
    return banned


# RC TABLES FOR THE ESTIMATES

def scale(value, factor):
    return f"{float(value) * factor:.6E}"


def update_set_rc(source, target):
    if not source.is_file():
        raise KitError(f"{source}: missing")
    layer_rc = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
    via_rc = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$")
    wire_rc = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
    lines = [f"# Generated by eco/kit_update.py from the platform's {source.name}, capacitance raised by the kit update"]
    table = {}
    for number, line in enumerate(source.read_text().splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#") or via_rc.match(stripped):
            lines.append(line)
            continue
        match = layer_rc.match(stripped)
        if match:
            layer, resistance, capacitance = match.groups()
            factor = CAP_FACTORS.get(layer, 1.0)
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {scale(capacitance, factor)}")
            table[layer] = {"capacitance": float(capacitance), "factor": factor}
            continue
        match = wire_rc.match(stripped)
        if match:
            kind, resistance, capacitance = match.groups()
            lines.append(f"set_wire_rc -{kind} -resistance {resistance} -capacitance {scale(capacitance, WIRE_RC_FACTOR)}")
            table[kind] = {"capacitance": float(capacitance), "factor": WIRE_RC_FACTOR}
            continue
        raise KitError(f"{source}:{number}: line not understood: {stripped}")
    missing = sorted(set(CAP_FACTORS) - set(table))
    if missing:
        raise KitError(f"{source}: no set_layer_rc for {', '.join(missing)}")
    if not {"signal", "clock"} <= set(table):
        raise KitError(f"{source}: set_wire_rc for signal and clock expected")
    target.write_text("\n".join(lines) + "\n")
    return table


# EXTRACTION RULES

def update_rules(source, target, layers):
    """Scales the capacitance columns of the rules by the factor of the wire's own layer."""
    if not source.is_file():
        raise KitError(f"{source}: missing")
    text = source.read_text().splitlines()
    out = []
    layer_count = None
    section = None
    table = None
    first_widths = {}
    scaled_rows = {}
    number = 0

    def fail(message):
        raise KitError(f"{source}:{number}: {message}")

    def number_of(word):
        try:
            return float(word)
        except ValueError:
            fail(f"not a number: {word}")

    def layer_name(index):
        if layer_count is None:
            fail("layer before LayerCount")
        if not 1 <= index <= layer_count:
            fail(f"layer {index} outside 1 to {layer_count}")
        return layers[index - 1][0]

    for number, line in enumerate(text, 1):
        words = line.split()
        joined = " ".join(words)
        if number == 1:
            if joined != "Extraction Rules for OpenRCX":
                fail("not an OpenRCX rules file")
            out.append(line)
            continue

        # Table body
        if table is not None:
            if table["count"] is None:
                match = re.fullmatch(r"DIST count (\d+) width (\S+)", joined)
                if not match:
                    fail(f"DIST count expected: {line}")
                table["count"] = table["left"] = int(match.group(1))
                if number_of(match.group(2)) not in section["widths"]:
                    fail(f"DIST width {match.group(2)} is not in the section's WIDTH table")
            elif table["left"] > 0:
                if len(words) != 4:
                    fail(f"table row of {len(words)} columns: {line}")
                values = [number_of(word) for word in words]
                if table["kind"] != "RESOVER" and table["factor"] != 1.0:
                    line = " ".join([words[0], f"{values[1] * table['factor']:.7g}",
                                     f"{values[2] * table['factor']:.7g}", words[3]])
                    scaled_rows[table["layer"]] = scaled_rows.get(table["layer"], 0) + 1
                table["left"] -= 1
            elif joined == "END DIST":
                table = None
            else:
                fail(f"END DIST expected after {table['count']} rows: {line}")
            out.append(line)
            continue

        # Headers and sections
        out.append(line)
        if not words:
            continue
        match_count = re.fullmatch(r"LayerCount (\d+)", joined)
        match_section = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)", joined)
        match_table = (re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)", joined)
                       or re.fullmatch(r"Metal (\d+) (OVER) (\d+) UNDER (\d+)", joined))
        match_widths = re.fullmatch(r"WIDTH Table (\d+) entries:(.*)", joined)
        if match_count:
            layer_count = int(match_count.group(1))
            if layer_count != len(layers):
                fail(f"LayerCount {layer_count} against {len(layers)} routing layers in the technology LEF")
        elif (re.fullmatch(r"DIAGMODEL (ON|OFF)", joined) or re.fullmatch(r"DensityRate \d+ \d+", joined)
              or re.fullmatch(r"(END )?DensityModel \d+", joined)):
            pass
        elif match_section:
            section = {"layer": layer_name(int(match_section.group(1))), "kind": match_section.group(2),
                       "widths": None}
        elif match_widths:
            if section is None or section["widths"] is not None:
                fail("WIDTH table outside a Metal section")
            widths = [number_of(word) for word in match_widths.group(2).split()]
            if len(widths) != int(match_widths.group(1)):
                fail(f"WIDTH table of {match_widths.group(1)} entries lists {len(widths)}")
            section["widths"] = widths
            if widths:
                first_widths.setdefault(section["layer"], widths[0])
        elif match_table:
            layer = layer_name(int(match_table.group(1)))
            kind = "OVERUNDER" if len(words) == 6 else match_table.group(2)
            for index in match_table.groups()[2:]:
                if int(index) > 0:
                    layer_name(int(index))
            if section is None or section["layer"] != layer or section["kind"] != kind or section["widths"] is None:
                fail(f"table {joined} outside its Metal {match_table.group(1)} {kind} section")
            # A section whose WIDTH table is empty lists its tables with no DIST block.
            if section["widths"]:
                table = {"layer": layer, "kind": kind, "factor": CAP_FACTORS.get(layer, 1.0), "count": None}
        else:
            fail(f"line not understood: {line}")
    if table is not None:
        fail("rules end inside a table")
    if layer_count is None:
        fail("no LayerCount")

    # The numbering must match the LEF's, or the factors would land on the wrong layers.
    for name, width in layers:
        if name in CAP_FACTORS and abs(first_widths.get(name, -1.0) - width) > 1e-9:
            raise KitError(f"{source}: width of {name} in the rules ({first_widths.get(name)}) is not the LEF's {width}")
    missing = sorted(set(CAP_FACTORS) - set(scaled_rows))
    if missing:
        raise KitError(f"{source}: no capacitance table for {', '.join(missing)}")
    target.write_text("\n".join(out) + "\n")
    return scaled_rows


# MAIN

def build(platform, vts, out):
    platform = Path(platform)
    settings = read_make_variables(
        platform / "config.mk",
        ["TECH_LEF", "SET_RC_TCL", "RCX_RULES"] + [f"{corner}_NLDM_LIB_FILES_T" for corner in CORNERS],
        {"PLATFORM_DIR": str(platform), "LIB_DIR": str(platform / "lib" / "NLDM")})
    layers = routing_layers(Path(settings["TECH_LEF"]))

    staging = out / ".staging"
    shutil.rmtree(staging, ignore_errors=True)
    (staging / "lib").mkdir(parents=True)
    inputs = {}

    # Liberty
    banned = {}
    per_vt = {}
    for vt_name in vts:
        vt = re.sub(r"VT$", "", vt_name)
        if vt not in ("R", "L", "SL"):
            raise KitError(f"unknown threshold voltage {vt_name}")
        for corner, corner_name in CORNERS.items():
            corner_banned = {}
            for template in settings[f"{corner}_NLDM_LIB_FILES_T"].split():
                source = Path(template.replace("PLACEHOLDER", vt))
                if not source.is_file():
                    raise KitError(f"{source}: missing")
                inputs[str(source)] = sha256(source)
                corner_banned.update(update_liberty(source, staging / "lib" / source.name, vt))
            previous = per_vt.setdefault(vt, corner_banned)
            if previous != corner_banned:
                raise KitError(f"{vt_name} {corner_name}: banned cells differ from the other corners: "
                               f"{sorted(set(previous) ^ set(corner_banned))}")
            banned.update(corner_banned)

    # RC
    set_rc = Path(settings["SET_RC_TCL"])
    rules = Path(settings["RCX_RULES"])
    for path in (platform / "config.mk", Path(settings["TECH_LEF"]), set_rc, rules):
        if path.is_file():
            inputs[str(path)] = sha256(path)
    rc_table = update_set_rc(set_rc, staging / "setRC.tcl")
    scaled_rows = update_rules(rules, staging / rules.name, layers)

    # Lists
    names = sorted(banned)
    (staging / "dont_use.txt").write_text("".join(f"{name}\n" for name in names))
    (staging / "dont_use.mk").write_text(
        "# Generated by eco/kit_update.py from the platform's Liberty\nKIT_DONT_USE = " + " ".join(names) + "\n")
    counts = {}
    for kind in banned.values():
        counts[kind] = counts.get(kind, 0) + 1
    record = {
        "generator": "eco/kit_update.py",
        "capacitance_factors": {name: CAP_FACTORS.get(name, 1.0) for name, _ in layers},
        "wire_rc_factor": WIRE_RC_FACTOR,
        "resistance": "unchanged",
        "banned_counts": dict(sorted(counts.items())),
        "banned_total": len(names),
        "libraries": len(list((staging / "lib").iterdir())),
        "set_rc": rc_table,
        "rules_rows_scaled": scaled_rows,
        "inputs": inputs,
    }
    (staging / "kit.json").write_text(json.dumps(record, indent=2) + "\n")

    # Only a complete kit replaces the old one.
    for item in sorted(staging.iterdir()):
        destination = out / item.name
        if destination.is_dir():
            shutil.rmtree(destination)
        os.replace(item, destination)
    staging.rmdir()
    return record


def main():
    parser = argparse.ArgumentParser(description="Derive the updated kit from the installed platform.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms", "asap7"))
    parser.add_argument("--vt", nargs="+", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--out", default="build/kit")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    try:
        (out / "kit.json").unlink(missing_ok=True)
        out.mkdir(parents=True, exist_ok=True)
        record = build(arguments.platform, arguments.vt, out)
    except KitError as error:
        shutil.rmtree(out / ".staging", ignore_errors=True)
        print(f"kit_update: error: {error}", file=sys.stderr)
        return 1
    counts = ", ".join(f"{count} {kind}" for kind, count in record["banned_counts"].items())
    print(f"kit_update: {record['banned_total']} banned cells ({counts}), {record['libraries']} libraries, "
          f"rules and setRC.tcl in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
