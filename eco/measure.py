#!/usr/bin/env python3
"""Measures the kit update's capacitance rise on a routed layout, layer by layer.

The extractor adds up, for each wire, values from the tables of the wire's own layer. Extracting once
more with one layer's tables doubled therefore adds exactly that layer's share of the extracted
capacitance. For each kit (old: the platform's rules; new: the updated kit's) there is one plain
extraction and one such probe for every layer that the update changes.

    measure.py rules --old OLD.rules --new NEW.rules --lef TECH.lef --out DIR   writes DIR/probe_{old,new}_LAYER.rules
    measure.py table --dir DIR --old-rc OLD/setRC.tcl --new-rc NEW/setRC.tcl [--out FILE]

The table step reads DIR/{old,new}.spef, DIR/{old,new}_estimate.spef, DIR/{old,new}.log and
DIR/probe_{old,new}_LAYER.spef. It fails when a file is missing or a line is not understood, when a
layer's extracted capacitance rises by other than the kit update's factor (within 0.2%), and when the
estimate against extraction moves by more than the spread of the factors allows.
"""
import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_update  # noqa: E402

KITS = ("old", "new")
FACTOR_TOLERANCE = 0.002
# A layer without routed wire is read only within the SPEF's rounding, summed over all nets.
NOISE_FF = 1.0
# What the probes, one a layer, leave unresolved stays under this share of the total.
REST_SHARE = 0.005
# An estimate that took one factor for all layers would set a net's rise off its extraction's, which
# mixes the factors, by up to the spread between the largest and the smallest factor.
ESTIMATE_SPREAD = max(kit_update.CAP_FACTORS.values()) / min(kit_update.CAP_FACTORS.values()) - 1


class MeasureError(Exception):
    pass


# PROBE RULES

def write_probe_rules(old_rules, new_rules, lef, out):
    out.mkdir(parents=True, exist_ok=True)
    saved = kit_update.CAP_FACTORS
    written = []
    try:
        layers = kit_update.routing_layers(Path(lef))
        for kit, rules in (("old", old_rules), ("new", new_rules)):
            for layer in saved:
                kit_update.CAP_FACTORS = {layer: 2.0}
                target = out / f"probe_{kit}_{layer}.rules"
                kit_update.update_rules(Path(rules), target, layers)
                written.append(target)
    except kit_update.KitError as error:
        raise MeasureError(str(error)) from error
    finally:
        kit_update.CAP_FACTORS = saved
    return written


# SPEF

def spef_nets(path):
    """Total capacitance in fF of each net of a SPEF, by net name."""
    if not path.is_file():
        raise MeasureError(f"{path}: missing")
    names = {}
    nets = {}
    unit = None
    in_map = False
    for number, line in enumerate(path.open(), 1):
        if line.startswith("*C_UNIT"):
            words = line.split()
            scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper()) if len(words) == 3 else None
            if scale is None:
                raise MeasureError(f"{path}:{number}: capacitance unit not understood: {line.strip()}")
            unit = float(words[1]) * scale
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
            words = line.split()
            if len(words) != 2:
                raise MeasureError(f"{path}:{number}: name map line not understood: {line.strip()}")
            names[words[0]] = words[1]
        elif line.startswith("*D_NET"):
            in_map = False
            words = line.split()
            if len(words) != 3 or unit is None:
                raise MeasureError(f"{path}:{number}: net header not understood: {line.strip()}")
            try:
                value = float(words[2]) * unit
            except ValueError:
                raise MeasureError(f"{path}:{number}: net header not understood: {line.strip()}") from None
            nets[names.get(words[1], words[1])] = value
        elif line.startswith("*PORTS"):
            in_map = False
    if not nets:
        raise MeasureError(f"{path}: no *D_NET")
    return nets


# LENGTHS AND RC TABLES

def routed_lengths(log):
    """Routed length in um by layer, from the session's wire length report."""
    if not log.is_file():
        raise MeasureError(f"{log}: missing")
    lengths = {}
    reading = False
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if "Detailed route wire length by layer" in line:
            reading = True
            lengths = {}
            continue
        if not reading:
            continue
        words = line.split()
        if not words or words[0] == "Layer" or set(line.strip()) == {"-"}:
            if lengths and set(line.strip()) == {"-"}:
                reading = False
            continue
        match = re.fullmatch(r"(M\d)\s+([\d.]+)um\s+\d+%", line.strip())
        if not match:
            raise MeasureError(f"{log}:{number}: wire length line not understood: {line.strip()}")
        lengths[match.group(1)] = float(match.group(2))
    if not lengths:
        raise MeasureError(f"{log}: no wire length by layer")
    return lengths


def layer_rc(path):
    """Capacitance per um of each layer in the RC tables (the cells' unit, fF)."""
    if not path.is_file():
        raise MeasureError(f"{path}: missing")
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)\s*$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if not found:
        raise MeasureError(f"{path}: no set_layer_rc")
    return found


# TABLE

def measure(folder, old_rc, new_rc):
    lines = []
    failures = []
    totals = {kit: spef_nets(folder / f"{kit}.spef") for kit in KITS}
    total = {kit: sum(totals[kit].values()) for kit in KITS}
    lengths = {kit: routed_lengths(folder / f"{kit}.log") for kit in KITS}
    if lengths["old"] != lengths["new"]:
        failures.append("the two sessions report different routed lengths: not the same layout")
    rc = {"old": layer_rc(old_rc), "new": layer_rc(new_rc)}

    lines.append("Extracted capacitance by layer (fF, all signal and clock nets), from one extraction per kit and")
    lines.append("one with each layer's tables doubled; c/um is that share over the layer's routed length.")
    lines.append("")
    header = (f"{'layer':5} {'length um':>10} {'old fF':>10} {'new fF':>10} {'rise':>7} {'factor':>7}"
              f" {'old c/um':>9} {'new c/um':>9} {'est/ext old':>11} {'est/ext new':>11}")
    lines.append(header)
    lines.append("-" * len(header))
    share = {kit: {} for kit in KITS}
    for layer, factor in kit_update.CAP_FACTORS.items():
        for kit in KITS:
            probe = sum(spef_nets(folder / f"probe_{kit}_{layer}.spef").values())
            share[kit][layer] = probe - total[kit]
        old, new = share["old"][layer], share["new"][layer]
        length = lengths["old"].get(layer, 0.0)
        if length == 0 and abs(old) < NOISE_FF and abs(new) < NOISE_FF:
            # No routed wire: what the probe reads is the SPEF's rounding, not a share of the layer.
            lines.append(f"{layer:5} {length:10.0f} {old:10.1f} {new:10.1f} {'n/a':>7} {factor:7.3f}")
            continue
        if old <= 0:
            failures.append(f"{layer}: {length:.0f} um routed but no extracted capacitance")
            lines.append(f"{layer:5} {length:10.0f} {old:10.1f} {new:10.1f} {'-':>7} {factor:7.3f}")
            continue
        rise = new / old
        if abs(rise - factor) > FACTOR_TOLERANCE:
            failures.append(f"{layer}: extracted capacitance rose by {rise:.4f}, not by the kit update's {factor}")
        per_um = {kit: share[kit][layer] / length if length else 0.0 for kit in KITS}
        ratio = {kit: rc[kit].get(layer, 0.0) / per_um[kit] if per_um[kit] else 0.0 for kit in KITS}
        lines.append(f"{layer:5} {length:10.0f} {old:10.1f} {new:10.1f} {rise:7.4f} {factor:7.3f}"
                     f" {per_um['old']:9.4f} {per_um['new']:9.4f} {ratio['old']:11.3f} {ratio['new']:11.3f}")
    rest = {kit: total[kit] - sum(share[kit].values()) for kit in KITS}
    expected = sum(kit_update.CAP_FACTORS[layer] * share["old"][layer] for layer in share["old"]) / sum(share["old"].values())
    lines.append(f"{'rest':5} {'':>10} {rest['old']:10.1f} {rest['new']:10.1f}")
    lines.append(f"{'all':5} {sum(lengths['old'].values()):10.0f} {total['old']:10.1f} {total['new']:10.1f}"
                 f" {total['new'] / total['old']:7.4f} {expected:7.4f}")
    if abs(rest["old"]) > REST_SHARE * total["old"]:
        failures.append(f"the probes leave {rest['old']:.1f} fF of {total['old']:.1f} unresolved (over {100 * REST_SHARE}%)")
    if abs(total["new"] / total["old"] - expected) > FACTOR_TOLERANCE:
        failures.append(f"the total rose by {total['new'] / total['old']:.4f}, not by the layers' mix {expected:.4f}")
    lines.append("")
    lines.append("rest: the total less the layers' shares, which one probe a layer does not resolve; 'all' is set")
    lines.append("against the mix of the factors weighted by the old shares. n/a: no routed wire on the layer.")
    lines.append("est/ext: the RC tables' value per um (set_layer_rc) over the extracted share per um.")

    # Estimate against extraction
    lines.append("")
    lines.append("Placement estimate of the same layout against its extraction (nets in both, fF):")
    lines.append("")
    ratios = {}
    header = f"{'kit':4} {'nets':>6} {'estimate':>10} {'extracted':>10} {'ratio':>7} {'median':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    for kit in KITS:
        estimate = spef_nets(folder / f"{kit}_estimate.spef")
        common = sorted(set(estimate) & set(totals[kit]))
        if not common:
            raise MeasureError(f"{kit}: no net in both the estimate and the extraction")
        est = sum(estimate[name] for name in common)
        ext = sum(totals[kit][name] for name in common)
        per_net = [estimate[name] / totals[kit][name] for name in common if totals[kit][name] > 0.1]
        ratios[kit] = est / ext
        lines.append(f"{kit:4} {len(common):6d} {est:10.1f} {ext:10.1f} {est / ext:7.4f} {statistics.median(per_net):7.4f}")
    change = ratios["new"] / ratios["old"] - 1
    lines.append("")
    lines.append(f"The ratio moved by {100 * change:+.2f}% (allowed: {100 * ESTIMATE_SPREAD:.2f}% either way, the spread of the factors).")
    if abs(change) > ESTIMATE_SPREAD:
        failures.append(f"estimate against extraction moved by {100 * change:+.2f}%")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    rules = sub.add_parser("rules")
    rules.add_argument("--old", required=True, type=Path)
    rules.add_argument("--new", required=True, type=Path)
    rules.add_argument("--lef", required=True, type=Path, help="the technology LEF, for the layers' order")
    rules.add_argument("--out", required=True, type=Path)
    table = sub.add_parser("table")
    table.add_argument("--dir", required=True, type=Path)
    table.add_argument("--old-rc", required=True, type=Path)
    table.add_argument("--new-rc", required=True, type=Path)
    table.add_argument("--out", type=Path)
    args = parser.parse_args()
    try:
        if args.step == "rules":
            for path in write_probe_rules(args.old, args.new, args.lef, args.out):
                print(path)
            return 0
        lines, failures = measure(args.dir, args.old_rc, args.new_rc)
    except MeasureError as error:
        print(f"FAIL kit measure: {error}")
        return 1
    lines += [""] + [f"FAIL {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} kit measure: {len(failures)} failure(s)")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
