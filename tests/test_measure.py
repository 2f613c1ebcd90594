"""The kit update's measurement by layer (eco/measure.py table), on small hand-written SPEF files.

Two nets, each with a share on every changed layer; the new kit and the probes are written from those
shares, so a correct set passes and each planted fault must be reported.
"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "eco" / "measure.py"
sys.path.insert(0, str(ROOT / "eco"))
import kit_update  # noqa: E402

LAYERS = list(kit_update.CAP_FACTORS)
# fF of each net on each layer (M1 carries no routed wire, as on the layout)
SHARES = {"n1": {layer: (0.0 if layer == "M1" else 10.0 + i) for i, layer in enumerate(LAYERS)},
          "n2": {layer: (0.0 if layer == "M1" else 4.0 + 2 * i) for i, layer in enumerate(LAYERS)}}
LENGTHS = {layer: 100.0 * (i + 1) for i, layer in enumerate(LAYERS) if layer != "M1"}


def spef(path, caps):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "t"', "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "",
             "*NAME_MAP", "*1 n1", "*2 n2", ""]
    for index, name in ((1, "n1"), (2, "n2")):
        lines += [f"*D_NET *{index} {caps[name] / 1000:.9g}", "*CONN", "*END", ""]
    path.write_text("\n".join(lines) + "\n")


def log(path, lengths):
    lines = ["[INFO GRT-0279] Detailed route wire length by layer:", "Layer    Wire length  Percentage",
             "-" * 32]
    lines += [f"{layer}      {length:.2f}um    10%" for layer, length in lengths.items()]
    lines += ["-" * 32]
    path.write_text("\n".join(lines) + "\n")


def rc(path, factor):
    path.write_text("".join(f"set_layer_rc -layer {layer} -resistance 0.01 -capacitance {0.15 * factor(layer)}\n"
                            for layer in LAYERS))


def build(folder, new_factors=None, estimate_factor=1.0, lengths=None, bad_line=None):
    new_factors = new_factors or kit_update.CAP_FACTORS
    kits = {"old": {layer: 1.0 for layer in LAYERS}, "new": new_factors}
    for kit, factors in kits.items():
        total = {net: sum(factors[layer] * cap for layer, cap in shares.items()) for net, shares in SHARES.items()}
        spef(folder / f"{kit}.spef", total)
        scale = estimate_factor if kit == "new" else 1.0
        spef(folder / f"{kit}_estimate.spef", {net: 0.98 * scale * value for net, value in total.items()})
        log(folder / f"{kit}.log", lengths or LENGTHS)
        for layer in LAYERS:
            probe = {net: value + factors[layer] * SHARES[net][layer] for net, value in total.items()}
            spef(folder / f"probe_{kit}_{layer}.spef", probe)
    rc(folder / "old_rc.tcl", lambda layer: 1.0)
    rc(folder / "new_rc.tcl", lambda layer: kit_update.CAP_FACTORS[layer])
    if bad_line:
        path = folder / "probe_new_M3.spef"
        path.write_text(path.read_text().replace("*D_NET *2", bad_line))


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "table", "--dir", str(folder),
                           "--old-rc", str(folder / "old_rc.tcl"), "--new-rc", str(folder / "new_rc.tcl")],
                          capture_output=True, text=True)


def test_consistent_update_passes(tmp_path):
    build(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "PASS kit measure" in result.stdout
    assert any(line.startswith("M1 ") and " n/a " in line for line in result.stdout.splitlines())


def test_layer_left_unscaled_fails(tmp_path):
    factors = dict(kit_update.CAP_FACTORS, M3=1.0)
    build(tmp_path, new_factors=factors)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "M3: extracted capacitance rose by 1.0000" in result.stdout


def test_wrong_factor_on_upper_layer_fails(tmp_path):
    factors = dict(kit_update.CAP_FACTORS, M6=1.12)
    build(tmp_path, new_factors=factors)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "M6: extracted capacitance rose by 1.1200" in result.stdout


def test_estimate_drifting_from_extraction_fails(tmp_path):
    build(tmp_path, estimate_factor=1.05)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "estimate against extraction moved by +5.00%" in result.stdout


def test_different_layouts_fail(tmp_path):
    build(tmp_path)
    log(tmp_path / "new.log", dict(LENGTHS, M4=1.0))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "not the same layout" in result.stdout


def test_unparsed_net_header_fails(tmp_path):
    build(tmp_path, bad_line="*D_NET *2 lots")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "net header not understood" in result.stdout


def test_missing_probe_fails(tmp_path):
    build(tmp_path)
    (tmp_path / "probe_old_M5.spef").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "probe_old_M5.spef: missing" in result.stdout


def test_log_without_lengths_fails(tmp_path):
    build(tmp_path)
    (tmp_path / "old.log").write_text("nothing here\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no wire length by layer" in result.stdout


def test_probe_rules_scale_one_layer(tmp_path):
    rules = tmp_path / "r.rules"
    rules.write_text("\n".join([
        "Extraction Rules for OpenRCX", "DIAGMODEL ON", "LayerCount 2", "DensityRate 1 0",
        "DensityModel 0",
        "Metal 1 OVER", "WIDTH Table 1 entries: 0.018",
        "Metal 1 OVER 0", "DIST count 1 width 0.018", "0.036 0.1 0.2 0", "END DIST",
        "Metal 2 OVER", "WIDTH Table 1 entries: 0.018",
        "Metal 2 OVER 1", "DIST count 1 width 0.018", "0.036 0.3 0.4 0", "END DIST",
        "END DensityModel 0", ""]))
    lef = tmp_path / "t.lef"
    lef.write_text("LAYER M1\n TYPE ROUTING ;\n WIDTH 0.018 ;\nEND M1\nLAYER M2\n TYPE ROUTING ;\n WIDTH 0.018 ;\nEND M2\n")
    sys.path.insert(0, str(ROOT / "eco"))
    import measure
    saved = dict(kit_update.CAP_FACTORS)
    try:
        kit_update.CAP_FACTORS = {"M1": 1.12, "M2": 1.12}
        written = measure.write_probe_rules(rules, rules, lef, tmp_path / "out")
    finally:
        kit_update.CAP_FACTORS = saved
    probe = (tmp_path / "out" / "probe_old_M2.rules").read_text()
    assert "0.036 0.1 0.2 0" in probe
    assert "0.036 0.6 0.8 0" in probe
    assert kit_update.CAP_FACTORS == saved
    assert len(written) == 4
