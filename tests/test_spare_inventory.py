import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "spare_inventory.py"

# LIBRARY
# Every standard cell is 0.5 x 0.27 um, so a cell placed at (x, y) has its centre at (x + 0.25, y + 0.135).
CELLS = {
    "NAND2x1_ASAP7_75t_R": ("CORE", {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "INVx1_ASAP7_75t_R": ("CORE", {"A": "INPUT", "Y": "OUTPUT"}),
    "BUFx2_ASAP7_75t_R": ("CORE", {"A": "INPUT", "Y": "OUTPUT"}),
    "TIELOx1_ASAP7_75t_R": ("CORE TIELOW", {"L": "OUTPUT"}),
    "FILLERxp5_ASAP7_75t_R": ("CORE SPACER", {}),
    "DECAPx1_ASAP7_75t_R": ("CORE SPACER", {}),
    "TAPCELL_ASAP7_75t_R": ("CORE WELLTAP", {}),
}

# LAYOUT, in um
SPARES = [
    ("spare_0_tie", "TIELOx1_ASAP7_75t_R", 9, 10),
    ("spare_0_nand2x1", "NAND2x1_ASAP7_75t_R", 10, 10),
    ("spare_0_invx1", "INVx1_ASAP7_75t_R", 11, 10),
    ("spare_0_nand2x1_7", "TIELOx1_ASAP7_75t_R", 10, 10.27),
    ("spare_1_tie", "TIELOx1_ASAP7_75t_R", 49, 10),
    ("spare_1_nand2x1", "NAND2x1_ASAP7_75t_R", 50, 10),
    ("spare_1_invx1", "INVx1_ASAP7_75t_R", 51, 10),
]
OTHERS = [
    ("u_near", "BUFx2_ASAP7_75t_R", 12, 10),
    ("u_far", "BUFx2_ASAP7_75t_R", 29, 39.865),
    ("FILLER_1", "FILLERxp5_ASAP7_75t_R", 95, 95),
    ("DECAP_1", "DECAPx1_ASAP7_75t_R", 90, 5),
    ("TAP_1", "TAPCELL_ASAP7_75t_R", 0.5, 95),
    ("u_ram", "RAM", 70, 70),
]
NETS = {
    "spare_0_low": [("spare_0_tie", "L"), ("spare_0_nand2x1", "A"), ("spare_0_invx1", "A")],
    "net7": [("spare_0_nand2x1_7", "L"), ("spare_0_nand2x1", "B")],
    "spare_1_low": [("spare_1_tie", "L"), ("spare_1_nand2x1", "A"), ("spare_1_nand2x1", "B"), ("spare_1_invx1", "A")],
    "n1": [("u_near", "Y"), ("u_far", "A")],
}


def lef(path):
    lines = []
    for name, (kind, pins) in CELLS.items():
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", "  SIZE 0.5 BY 0.27 ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        lines += [f"END {name}", ""]
    lines += ["MACRO RAM", "  CLASS BLOCK ;", "  SIZE 10 BY 10 ;", "END RAM", ""]
    path.write_text("\n".join(lines))
    return path


def layout(path, units=2000, components=None, nets=None):
    components = SPARES + OTHERS if components is None else components
    nets = NETS if nets is None else nets
    lines = ["VERSION 5.8 ;", "DESIGN t ;", f"UNITS DISTANCE MICRONS {units} ;",
             f"DIEAREA ( 0 0 ) ( {100 * units} {100 * units} ) ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {round(x * units)} {round(y * units)} ) N ;")
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", f"NETS {len(nets)} ;"]
    for name, connections in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def run(tmp_path, *defs):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, defs), "--lef", str(lef(tmp_path / "cells.lef"))],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_clusters_and_distance(tmp_path):
    code, text = run(tmp_path, layout(tmp_path / "good.def"))
    assert code == 0, text
    lines = text.splitlines()
    assert lines[1] == "units 2000 per um"
    assert lines[4].split() == ["0", "10.25", "10.20", "spare_0_invx1", "INVx1_ASAP7_75t_R", "free"]
    assert lines[5].split() == ["spare_0_nand2x1", "NAND2x1_ASAP7_75t_R", "free"]
    assert lines[6].split() == ["ties", "(2)", "TIELOx1_ASAP7_75t_R", "free"]
    assert lines[7].split()[:3] == ["1", "50.25", "10.13"]
    assert "TIELOx1_ASAP7_75t_R 3" in [" ".join(line.split()) for line in lines]
    # u_far is 19 um east and 29.80 um north of cluster 0; fill, decap, tap and the macro lie farther
    assert "logic cells 2, rectilinear distance from the cell centre to the nearest cluster centre" in lines
    largest = next(line for line in lines if "largest" in line)
    assert largest.startswith("  largest 48.8 um (straight line 35.3 um): u_far (BUFx2_ASAP7_75t_R) at (29.25, 40.00)")
    assert largest.endswith("nearest cluster 0 at (10.25, 10.20)")
    assert "  within 15 um: 1 cells (50.0%)" in lines
    assert lines[-1].split() == ["40-50", "1", "50.0%"]


def test_units_taken_from_the_file(tmp_path):
    _, coarse = run(tmp_path, layout(tmp_path / "coarse.def", units=1000))
    _, fine = run(tmp_path, layout(tmp_path / "fine.def", units=2000))
    assert coarse.splitlines()[2:] == fine.splitlines()[2:]


def test_used_cells_are_named(tmp_path):
    nets = {
        "spare_0_low": [("spare_0_tie", "L"), ("spare_0_nand2x1", "A")],
        "net7": [("spare_0_nand2x1_7", "L"), ("u_far", "A")],
        "n1": [("u_near", "Y"), ("spare_0_nand2x1", "B")],
        "spare_1_low": [("spare_1_tie", "L"), ("spare_1_nand2x1", "A"), ("spare_1_invx1", "A")],
        "dangling": [("spare_1_nand2x1", "B")],
        "n2": [("spare_1_invx1", "Y"), ("u_near", "A")],
    }
    code, text = run(tmp_path, layout(tmp_path / "used.def", nets=nets))
    assert code == 0, text
    states = [" ".join(line[26:].split()) for line in text.splitlines()[4:10]]
    assert states == [
        "spare_0_invx1 INVx1_ASAP7_75t_R input A open",
        "spare_0_nand2x1 NAND2x1_ASAP7_75t_R input B on n1",
        "ties (2) TIELOx1_ASAP7_75t_R 1 in use",
        "spare_1_invx1 INVx1_ASAP7_75t_R output Y on n2",
        "spare_1_nand2x1 NAND2x1_ASAP7_75t_R input B on dangling",
        "ties (1) TIELOx1_ASAP7_75t_R free",
    ]


def test_out_writes_the_tables(tmp_path):
    first, second = layout(tmp_path / "first.def"), layout(tmp_path / "second.def", units=1000)
    out = tmp_path / "spares" / "inventory.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(first), str(second), "--lef", str(lef(tmp_path / "cells.lef")),
                             "--out", str(out)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout
    assert "largest distance 48.8 um from u_far" in result.stdout
    tables = out.read_text()
    assert tables.count("layout ") == 2 and f"layout {second}" in tables


def truncated(path):
    text = layout(path).read_text()
    path.write_text(text[:len(text) // 2])
    return path


def bad_coordinate(path):
    text = layout(path).read_text()
    path.write_text(text.replace("( 20000 20000 ) N", "( 20000 2x000 ) N"))
    return path


def no_units(path):
    text = layout(path).read_text()
    path.write_text(text.replace("UNITS DISTANCE MICRONS 2000 ;\n", ""))
    return path


@pytest.mark.parametrize("make, message", [
    (lambda path: layout(path, components=OTHERS, nets={"n1": NETS["n1"]}), "no spare cells"),
    (lambda path: layout(path, components=SPARES + [("u_odd", "ODDCELL", 5, 5)]), "the LEF files lack ODDCELL"),
    (lambda path: layout(path, components=SPARES), "no placed logic cells"),
    (truncated, "lacks UNITS"),
    (bad_coordinate, "FAIL read"),
    (no_units, "lacks UNITS"),
    (lambda path: path, "cannot read"),
])
def test_bad_inputs_fail(tmp_path, make, message):
    code, text = run(tmp_path, make(tmp_path / "bad.def"))
    assert code == 1
    assert text.startswith("FAIL read") and message in text
