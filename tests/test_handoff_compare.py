"""The abstract comparison of the hand-off, on small hand-written LEF files."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "handoff_compare.py"

BASE = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN blk 0 0 ;
  SIZE 10.0 BY 8.0 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0100 ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.100 1.024 ;
    END
  END clk
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.900 2.000 10.000 2.024 ;
    END
  END q
  OBS
    LAYER M1 ;
      RECT 0.200 0.200 9.800 7.800 ;
    LAYER M2 ;
      RECT 0.200 0.200 9.800 7.800 ;
  END
END blk
END LIBRARY
"""


def run(tmp_path, second):
    a, b = tmp_path / "a.lef", tmp_path / "b.lef"
    a.write_text(BASE)
    b.write_text(second)
    return subprocess.run([sys.executable, str(SCRIPT), str(a), str(b)], capture_output=True, text=True)


def test_equal_abstracts_pass(tmp_path):
    result = run(tmp_path, BASE)
    assert result.returncode == 0, result.stdout
    assert "PASS abstracts: SIZE 10.0 BY 8.0, 2 pins with 2 shapes and 2 obstructions" in result.stdout


def test_antenna_change_is_a_note(tmp_path):
    result = run(tmp_path, BASE.replace("ANTENNAGATEAREA 0.0100", "ANTENNAGATEAREA 0.0200"))
    assert result.returncode == 0, result.stdout
    assert "note: antenna values differ on 1 pins" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = run(tmp_path, BASE.replace("RECT 9.900 2.000 10.000 2.024", "RECT 9.900 2.048 10.000 2.072"))
    assert result.returncode == 1
    assert "FAIL abstracts: 1 pins differ in direction, use or shapes (q)" in result.stdout


def test_changed_direction_fails(tmp_path):
    result = run(tmp_path, BASE.replace("DIRECTION OUTPUT", "DIRECTION INOUT"))
    assert result.returncode == 1


def test_missing_pin_fails(tmp_path):
    text = BASE[:BASE.index("  PIN q")] + BASE[BASE.index("  OBS"):]
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "pin q only in the first" in result.stdout


def test_outline_fails(tmp_path):
    result = run(tmp_path, BASE.replace("SIZE 10.0 BY 8.0", "SIZE 10.0 BY 8.1"))
    assert result.returncode == 1
    assert "SIZE 10.0 BY 8.0 against 10.0 BY 8.1" in result.stdout


def test_obstruction_fails(tmp_path):
    result = run(tmp_path, BASE.replace("    LAYER M2 ;\n      RECT 0.200 0.200 9.800 7.800 ;\n",
                                        "    LAYER M2 ;\n      RECT 0.200 0.200 9.800 7.800 ;\n      RECT 1 1 2 2 ;\n"))
    assert result.returncode == 1
    assert "obstructions on M2: 1 shapes against 2" in result.stdout


def test_unknown_statement_fails(tmp_path):
    result = run(tmp_path, BASE.replace("    USE SIGNAL ;\n    PORT\n      LAYER M5",
                                        "    USE SIGNAL ;\n    TAPERRULE x ;\n    PORT\n      LAYER M5"))
    assert result.returncode == 1
    assert "unknown statement in PIN q" in result.stdout


def test_cut_off_file_fails(tmp_path):
    result = run(tmp_path, BASE[:BASE.index("END blk")])
    assert result.returncode == 1
    assert "has no END" in result.stdout
