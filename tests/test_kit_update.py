import gzip
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "kit"
SCRIPT = ROOT / "eco" / "kit_update.py"
sys.path.insert(0, str(ROOT / "eco"))

import kit_update  # noqa: E402

FACTORS = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.12, "M5": 1.12, "M6": 1.08, "M7": 1.08, "M8": 1.0}
BANNED = {
    "DFFHQNx1_ASAP7_75t_SL": "flop",
    "DHLx1_ASAP7_75t_SL": "latch",
    "ICGx1_ASAP7_75t_SL": "clock_gate",
    "XNOR2x1_ASAP7_75t_R": "xor",
    "XOR2xp5_ASAP7_75t_SL": "xor",
}


def run(platform, out):
    return subprocess.run([sys.executable, str(SCRIPT), "--platform", str(platform), "--vt", "RVT", "SLVT",
                           "--out", str(out)], capture_output=True, text=True, timeout=120)


def digest(folder):
    return {path.relative_to(folder): hashlib.sha256(path.read_bytes()).hexdigest()
            for path in sorted(folder.rglob("*")) if path.is_file()}


@pytest.fixture
def platform(tmp_path):
    copy = tmp_path / "platform"
    shutil.copytree(CASES / "platform", copy)
    return copy


# GOOD KIT

@pytest.fixture
def kit(platform, tmp_path):
    before = digest(platform)
    result = run(platform, tmp_path / "kit")
    assert result.returncode == 0, result.stderr
    assert digest(platform) == before, "the platform was changed"
    return platform, tmp_path / "kit"


def test_banned_list(kit):
    _, out = kit
    assert (out / "dont_use.txt").read_text().split() == sorted(BANNED)
    make_line = [line for line in (out / "dont_use.mk").read_text().splitlines() if line.startswith("KIT_DONT_USE")]
    assert make_line == ["KIT_DONT_USE = " + " ".join(sorted(BANNED))]
    record = json.loads((out / "kit.json").read_text())
    assert record["banned_counts"] == {"clock_gate": 1, "flop": 1, "latch": 1, "xor": 2}
    assert record["capacitance_factors"] == FACTORS
    assert len(record["inputs"]) == 8


def test_liberty_gains_only_dont_use(kit):
    platform, out = kit
    for source in sorted((platform / "lib" / "NLDM").iterdir()):
        original = source.read_text().splitlines()
        updated = (out / "lib" / source.name).read_text().splitlines()
        added = [index for index, line in enumerate(updated) if line.strip() == "dont_use : true ;"]
        assert [line for index, line in enumerate(updated) if index not in added] == original
        marked = [re.search(r"cell \((\S+)\)", updated[index - 1]).group(1) for index in added]
        vt = "SL" if "SLVT" in source.name else "R"
        assert marked == [name for name in BANNED if name.endswith("_" + vt)], source.name


def test_gzipped_liberty(platform, tmp_path):
    source = tmp_path / "cells_RVT_SS.lib.gz"
    source.write_bytes(gzip.compress((platform / "lib" / "NLDM" / "cells_RVT_SS.lib").read_bytes()))
    target = tmp_path / "out.lib.gz"
    assert kit_update.update_liberty(source, target, "R") == {"XNOR2x1_ASAP7_75t_R": "xor"}
    assert gzip.decompress(target.read_bytes()).decode().count("dont_use : true ;") == 1


def test_set_rc(kit):
    platform, out = kit
    pattern = re.compile(r"-(layer|signal|clock)\s*(\S*)\s+-resistance (\S+)(?: -capacitance (\S+))?")
    old = {match.group(2) or match.group(1): match.groups()[2:] for match in pattern.finditer((platform / "setRC.tcl").read_text())}
    new = {match.group(2) or match.group(1): match.groups()[2:] for match in pattern.finditer((out / "setRC.tcl").read_text())}
    assert old.keys() == new.keys()
    for name, (resistance, capacitance) in old.items():
        assert new[name][0] == resistance
        factor = FACTORS.get(name, 1.12)
        assert float(new[name][1]) == pytest.approx(float(capacitance) * factor, rel=1e-6)


def rule_rows(path):
    """Rows of every DIST table with the layer and kind of the table."""
    rows = []
    table = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["Metal"] and len(words) in (4, 6):
            table = (int(words[1]), "RESOVER" if words[2] == "RESOVER" else "CAP")
        elif words == ["END", "DIST"]:
            table = None
        elif table and len(words) == 4:
            rows.append((table, [float(word) for word in words]))
    return rows


def test_rules(kit):
    platform, out = kit
    old = rule_rows(platform / "rcx_patterns.rules")
    new = rule_rows(out / "rcx_patterns.rules")
    assert [table for table, _ in old] == [table for table, _ in new] and len(old) == 21
    for ((layer, kind), before), (_, after) in zip(old, new):
        factor = FACTORS[f"M{layer}"] if kind == "CAP" else 1.0
        assert after[0] == before[0] and after[3] == before[3]
        assert after[1:3] == pytest.approx([value * factor for value in before[1:3]], rel=1e-6)


# BAD INPUTS

BAD = [
    ("rules_unknown_line.rules", "rcx_patterns.rules", "line not understood: Metal 3 SIDEWAYS 4"),
    ("rules_short_row.rules", "rcx_patterns.rules", "table row of 3 columns"),
    ("rules_row_count.rules", "rcx_patterns.rules", "table row of 2 columns: END DIST"),
    ("rules_layer_count.rules", "rcx_patterns.rules", "LayerCount 9 against 8 routing layers"),
    ("cells_SLVT_no_area.lib", "lib/NLDM/cells_SLVT_TT.lib", "DFFHQNx1_ASAP7_75t_SL has no area"),
    ("cells_SLVT_statetable.lib", "lib/NLDM/cells_SLVT_SS.lib", "has a state table but no ff, latch"),
    ("cells_RVT_xnor_function.lib", "lib/NLDM/cells_RVT_SS.lib", "'(A * B)' is not XNOR"),
    ("cells_RVT_open_group.lib", "lib/NLDM/cells_RVT_SS.lib", "group(s) left open"),
    ("cells_RVT_stray.lib", "lib/NLDM/cells_RVT_TT.lib", "cells_RVT_TT.lib:51: statement not understood"),
    ("setRC_unknown.tcl", "setRC.tcl", "setRC.tcl:11: line not understood"),
]


@pytest.mark.parametrize("bad, replaces, message", BAD, ids=[case[0] for case in BAD])
def test_bad_input_fails(platform, tmp_path, bad, replaces, message):
    out = tmp_path / "kit"
    assert run(platform, out).returncode == 0
    shutil.copyfile(CASES / "bad" / bad, platform / replaces)
    result = run(platform, out)
    assert result.returncode == 1
    assert message in result.stderr
    assert not (out / "kit.json").exists(), "a failed run left the earlier kit marked complete"
    assert not (out / ".staging").exists()


def test_missing_library_fails(platform, tmp_path):
    (platform / "lib" / "NLDM" / "cells_RVT_TT.lib").unlink()
    result = run(platform, tmp_path / "kit")
    assert result.returncode == 1
    assert "cells_RVT_TT.lib: missing" in result.stderr
