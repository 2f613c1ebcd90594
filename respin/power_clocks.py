#!/usr/bin/env python3
"""Checks that each macro clock pin of a patched copy is driven by a clock gate on the enable that the clock serves.

The check reads the RTL text, not an elaborated design, so a gate must sit in the macro's own module.
"""
import argparse
import re
import sys
from pathlib import Path

# Clock pin of each macro and the enable that it serves
MACRO_CLOCKS = {
    "fakeram_256x64": {"clk": "ce_in"},
    "fakeram_256x128": {"clk": "ce_in"},
    "fakeregfile_64x64": {"wclk": "wen_in", "rclk": "ren_in"},
    "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"},
}
GATE = "lro_clock_gate"
KEYWORDS = {"module", "if", "else", "for", "assign", "always_ff", "always_comb", "begin", "end", "case",
            "assert", "property", "function", "return", "typedef", "localparam", "parameter"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    """Index just past the parenthesis that closes the one at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def connections(body):
    """Named port connections of an instance, as {port: expression}."""
    ports = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        end = closing(body, match.end() - 1)
        ports[match.group(1)] = " ".join(body[match.end():end - 1].split())
    return ports


def modules(text):
    """{name: (header, body)} of every module in the text."""
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        header, _, body = match.group(2).partition(");")
        found[match.group(1)] = (header, body)
    return found


def instances(body):
    """(module, instance, ports) of every instance with named connections."""
    found = []
    pattern = re.compile(r"\b(\w+)\s*(#\s*\()?")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        position = match.end()
        kind = match.group(1)
        if kind in KEYWORDS:
            continue
        rest = match.end()
        if match.group(2):
            rest = closing(body, match.end() - 1)
        named = re.match(r"\s*(\w+)\s*\(\s*\.", body[rest:])
        if not named:
            continue
        start = rest + named.end(1) + body[rest + named.end(1):].index("(")
        end = closing(body, start)
        found.append((kind, named.group(1), connections(body[start + 1:end - 1])))
        position = end


def check(source, reference=None):
    """Faults found in the copy at source, as a list of lines."""
    faults = []
    text = {path: strip_comments(path.read_text()) for path in sorted((source / "rtl").glob("*.sv"))}
    parsed = {}
    for path, content in text.items():
        for name, (header, body) in modules(content).items():
            parsed[name] = (path.name, header, body)
    has_scan_en = {name for name, (_, header, _) in parsed.items()
                   if re.search(r"\binput\b[^,;)]*\bscan_en\b", header)}

    macro_pins = 0
    for name, (file_name, _, body) in sorted(parsed.items()):
        found = instances(body)
        gates = {ports.get("gated_clk"): (instance, ports) for kind, instance, ports in found if kind == GATE}
        for kind, instance, ports in found:
            where = f"{file_name}: {name}.{instance}"
            if kind in has_scan_en and ports.get("scan_en") != "scan_en":
                faults.append(f"{where} ({kind}) has scan_en on {ports.get('scan_en')!r}, not scan_en")
            for pin, enable_pin in MACRO_CLOCKS.get(kind, {}).items():
                macro_pins += 1
                net = ports.get(pin)
                if net not in gates:
                    faults.append(f"{where} ({kind}) pin {pin} is on {net!r}, which no {GATE} drives")
                    continue
                gate, gate_ports = gates[net]
                if gate_ports.get("clk") != "clk":
                    faults.append(f"{where} pin {pin}: gate {gate} is clocked by {gate_ports.get('clk')!r}")
                if gate_ports.get("scan_en") != "scan_en":
                    faults.append(f"{where} pin {pin}: gate {gate} has scan_en on {gate_ports.get('scan_en')!r}")
                if gate_ports.get("enable") != ports.get(enable_pin):
                    faults.append(f"{where} pin {pin}: gate {gate} is enabled by {gate_ports.get('enable')!r}, "
                                  f"the macro's {enable_pin} is {ports.get(enable_pin)!r}")
    if macro_pins == 0:
        faults.append(f"no macro clock connection found under {source / 'rtl'}")

    if reference is not None:
        ours = {path.relative_to(source) for path in (source / "tb").rglob("*") if path.is_file()}
        theirs = {path.relative_to(reference) for path in (reference / "tb").rglob("*") if path.is_file()}
        if not theirs:
            faults.append(f"no testbench file under {reference / 'tb'}")
        for path in sorted(ours ^ theirs):
            faults.append(f"{path} is in only one of the two copies")
        for path in sorted(ours & theirs):
            if (source / path).read_bytes() != (reference / path).read_bytes():
                faults.append(f"{path} differs from the reference copy")
    return faults, macro_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="copy of the sources, with rtl/ and tb/")
    parser.add_argument("--reference", type=Path, help="copy whose testbench files must stay as they are")
    args = parser.parse_args()
    faults, macro_pins = check(args.source, args.reference)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {macro_pins} macro clock connections in the RTL, each from a clock gate on the enable that the clock serves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
