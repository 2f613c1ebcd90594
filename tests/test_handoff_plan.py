"""The rectangle's abstract check of the hand-off, on small hand-written LEF files."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "handoff_plan.py"

CONFIG = "export PIN_PLAN = rect\nexport DIE_AREA = 0 0 10 8\n"

# A 10 x 8 um block: (name, direction, edge, position along the edge in um)
PINS = [
    ("clk", "INPUT", "north", 5.0),
    ("rst_n", "INPUT", "north", 5.5),
    ("xi_data[0]", "INPUT", "north", 1.0),
    ("xi_data[1]", "INPUT", "north", 2.0),
    ("rx_tdata[0]", "INPUT", "north", 7.0),
    ("rx_tdata[1]", "INPUT", "north", 8.0),
    ("desc_data[0]", "OUTPUT", "south", 1.0),
    ("desc_data[1]", "OUTPUT", "south", 2.0),
    ("pay_data[0]", "OUTPUT", "south", 7.0),
    ("pay_data[1]", "OUTPUT", "south", 8.0),
    ("reg_clk", "INPUT", "east", 4.0),
    ("reg_addr[0]", "INPUT", "east", 5.0),
    ("scan_in[0]", "INPUT", "west", 2.0),
    ("scan_out[0]", "OUTPUT", "west", 3.0),
]


def rect(edge, along, width, height):
    if edge == "north":
        return f"{along - 0.012:.3f} {height - 0.084:.3f} {along + 0.012:.3f} {height:.3f}"
    if edge == "south":
        return f"{along - 0.012:.3f} 0 {along + 0.012:.3f} 0.084"
    if edge == "east":
        return f"{width - 0.084:.3f} {along - 0.012:.3f} {width:.3f} {along + 0.012:.3f}"
    return f"0 {along - 0.012:.3f} 0.084 {along + 0.012:.3f}"


def abstract(pins=PINS, size=(10.0, 8.0), obstructions=("0 0 10 8",)):
    width, height = size
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO blk", "  CLASS BLOCK ;",
             "  FOREIGN blk 0 0 ;", f"  SIZE {width:g} BY {height:g} ;"]
    for name, direction, edge, along in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", "      LAYER M5 ;",
                  f"        RECT {rect(edge, along, width, height)} ;", "    END", f"  END {name}"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;",
                  "        RECT 1 1 9 2 ;", "    END", f"  END {name}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2"):
        lines += [f"    LAYER {layer} ;"] + [f"      RECT {box} ;" for box in obstructions]
    lines += ["  END", "END blk", "END LIBRARY", ""]
    return "\n".join(lines)


# The same ports in an L of 10 x 12 um without its north-east quarter, on the L's edges
L_PINS = [(name, direction, {"north": "west", "east": "south"}.get(edge, edge), along if edge != "east" else 9.0)
          for name, direction, edge, along in PINS]
L_ABSTRACT = abstract(L_PINS, (10.0, 12.0), ("0 0 10 6", "0 6 5 12"))


def run(tmp_path, lef, reference=abstract(), config=CONFIG):
    paths = {name: tmp_path / name for name in ("block.lef", "reference.lef", "config.mk")}
    for name, text in zip(paths, (lef, reference, config)):
        if text is not None:
            paths[name].write_text(text)
    command = [sys.executable, str(SCRIPT), str(paths["block.lef"]), "--ports-like", str(paths["reference.lef"]),
               "--config", str(paths["config.mk"])]
    return subprocess.run(command, capture_output=True, text=True)


def test_rectangle_passes_against_the_l(tmp_path):
    result = run(tmp_path, abstract(), reference=L_ABSTRACT)
    assert result.returncode == 0, result.stdout
    assert "PASS outline: SIZE 10 BY 8 at the origin, the rectangle of DIE_AREA 0 0 10 8" in result.stdout
    assert "PASS pins clk: 1 of 1 on the north edge within 1.00 um of x = 5.00, at x = 5 um" in result.stdout
    assert "PASS pins reg_*: 2 of 2 on the east edge, y 4 to 5 um" in result.stdout
    assert "PLAN PASS: 14 of 14 items passed" in result.stdout


def test_l_abstract_fails(tmp_path):
    result = run(tmp_path, L_ABSTRACT)
    assert result.returncode == 1
    assert "FAIL outline: SIZE 10 BY 12" in result.stdout
    assert "FAIL outline cover: no obstruction layer covers the whole rectangle" in result.stdout
    assert "FAIL pins xi_*: 0 of 2 on the north edge" in result.stdout
    assert "FAIL pins reg_*: 0 of 2 on the east edge" in result.stdout
    assert "PLAN FAIL" in result.stdout


def test_removed_port_fails(tmp_path):
    result = run(tmp_path, abstract([pin for pin in PINS if pin[0] != "reg_addr[0]"]))
    assert result.returncode == 1
    assert "FAIL ports: 1 missing (reg_addr)" in result.stdout


def test_narrower_bus_fails(tmp_path):
    result = run(tmp_path, abstract([pin for pin in PINS if pin[0] != "pay_data[1]"]))
    assert result.returncode == 1
    assert "FAIL bus widths: 1 differ: pay_data [0:0] against [1:0]" in result.stdout


def test_direction_fails(tmp_path):
    result = run(tmp_path, abstract([(name, "OUTPUT" if name == "reg_clk" else direction, edge, along)
                                     for name, direction, edge, along in PINS]))
    assert result.returncode == 1
    assert "FAIL port directions: 1 differ: reg_clk OUTPUT against INPUT" in result.stdout


def test_pin_on_wrong_edge_fails(tmp_path):
    result = run(tmp_path, abstract([(name, direction, "north" if name == "reg_addr[0]" else edge, along)
                                     for name, direction, edge, along in PINS]))
    assert result.returncode == 1
    assert "FAIL pins reg_*: 1 of 2 on the east edge, not reg_addr[0] at (5, 7.958)" in result.stdout


def test_clock_off_the_middle_fails(tmp_path):
    result = run(tmp_path, abstract([(name, direction, edge, 3.5 if name == "clk" else along)
                                     for name, direction, edge, along in PINS]))
    assert result.returncode == 1
    assert "FAIL pins clk: 0 of 1 on the north edge within 1.00 um of x = 5.00, not clk at (3.5, 7.958)" in result.stdout


def test_open_corner_fails(tmp_path):
    result = run(tmp_path, abstract(obstructions=("0 0 10 4", "0 4 5 8")))
    assert result.returncode == 1
    assert "FAIL outline cover: no obstruction layer covers the whole rectangle" in result.stdout


def test_unknown_plan_fails(tmp_path):
    result = run(tmp_path, abstract(), config="export DIE_AREA = 0 0 10 8\n")
    assert result.returncode == 1
    assert "FAIL read:" in result.stdout and "PIN_PLAN to 'L'" in result.stdout


def test_missing_reference_fails(tmp_path):
    result = run(tmp_path, abstract(), reference=None)
    assert result.returncode == 1
    assert "FAIL read:" in result.stdout
    assert "PLAN FAIL: 0 of 1 items passed" in result.stdout
