import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "respin" / "sign_off_def.py"

HEAD = "VERSION 5.8 ;\nDESIGN top ;\n"
TAIL = "COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n"


def run(tmp_path, text):
    source = tmp_path / "in.def"
    source.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), "--out", str(tmp_path / "out.def")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_soft_partial_placement_blockage_is_left_out(tmp_path):
    blockages = ("BLOCKAGES 2 ;\n    - PLACEMENT + SOFT + PARTIAL 50.000000 RECT ( 1 2 ) ( 3 4 ) ;\n"
                 "    - LAYER M2 RECT ( 5 6 ) ( 7 8 ) ;\nEND BLOCKAGES\n")
    code, output = run(tmp_path, HEAD + blockages + TAIL)
    assert code == 0 and "1 placement blockages left out, 1 kept" in output
    written = (tmp_path / "out.def").read_text()
    assert "PLACEMENT" not in written and "BLOCKAGES 1 ;\n    - LAYER M2" in written and written.endswith(TAIL)


def test_only_placement_blockages_drop_the_section(tmp_path):
    blockages = "BLOCKAGES 1 ;\n    - PLACEMENT + SOFT + PARTIAL 50.000000 RECT ( 1 2 ) ( 3 4 ) ;\nEND BLOCKAGES\n"
    code, _ = run(tmp_path, HEAD + blockages + TAIL)
    assert code == 0 and (tmp_path / "out.def").read_text() == HEAD + TAIL


def test_a_miscounted_section_fails(tmp_path):
    blockages = "BLOCKAGES 3 ;\n    - PLACEMENT RECT ( 1 2 ) ( 3 4 ) ;\nEND BLOCKAGES\n"
    code, output = run(tmp_path, HEAD + blockages + TAIL)
    assert code != 0 and "cannot read the BLOCKAGES section" in output
