"""The congestion picture on a small hand-written stage: a 4 x 3 gcell grid, one macro and one overflow."""
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "respin" / "congestion_picture.py"

# M2 runs horizontally with 10 tracks a gcell and is one over at gcell (1, 1); M3 is half used.
GRID = """units 1000
die 0 0 4000 3000
x 0 1000 2000 3000
y 0 1000 2000
layer M1 VERTICAL
0.0/0.0 0.0/0.0 0.0/0.0 0.0/0.0
0.0/0.0 0.0/0.0 0.0/0.0 0.0/0.0
0.0/0.0 0.0/0.0 0.0/0.0 0.0/0.0
layer M2 HORIZONTAL
10.0/4.0 10.0/7.0 10.0/9.0 10.0/10.0
10.0/6.0 10.0/11.0 10.0/8.0 10.0/5.0
10.0/3.0 10.0/2.0 10.0/10.0 10.0/10.0
layer M3 VERTICAL
10.0/5.0 10.0/5.0 10.0/5.0 10.0/5.0
10.0/5.0 10.0/5.0 10.0/5.0 10.0/5.0
10.0/5.0 10.0/5.0 10.0/5.0 10.0/5.0
end
"""

DEF = """VERSION 5.8 ;
DESIGN blk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 3000 ) ;
COMPONENTS 2 ;
    - u_ram ram + FIXED ( 2000 2000 ) N ;
    - u_inv INVx1 + PLACED ( 100 100 ) N ;
END COMPONENTS
END DESIGN
"""

LEF = """VERSION 5.7 ;
MACRO ram
  SIZE 2.000 BY 1.000 ;
  CLASS BLOCK ;
  OBS
    LAYER M1 ;
      RECT 0 0 2 1 ;
    LAYER M2 ;
      RECT 0 0 2 1 ;
  END
END ram
"""

ENTRY = """violation type: Horizontal congestion
	srcs: net:a net:b
	comment: capacity:7 usage:8 congestion:1
	bbox = (1.0000, 1.0000) - (2.0000, 2.0000) on Layer -
"""

LOG = """global_route -congestion_report_file /flow/reports/congestion.rpt -verbose
Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
---------------------------------------------------------------------------------------
M2                 120            80           66.67%             1 /  0 /  1
---------------------------------------------------------------------------------------
Total              120            80           66.67%             1 /  0 /  1

global_route -end_incremental -congestion_report_file /flow/reports/congestion_post_repair_timing.rpt
"""


def stage(tmp_path, grid=GRID, first=ENTRY, last=ENTRY, log=LOG, definition=DEF):
    reports = tmp_path / "reports"
    reports.mkdir()
    files = {"grid.txt": grid, "stage.def": definition, "ram.lef": LEF, "grt.log": log,
             "reports/congestion.rpt": first, "reports/congestion_post_repair_timing.rpt": last}
    for name, text in files.items():
        if text is not None:
            (tmp_path / name).write_text(text)
    return tmp_path


def draw(folder):
    out = folder / "congestion.png"
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "grid.txt"), "--def", str(folder / "stage.def"),
                             "--lef", str(folder / "ram.lef"), "--log", str(folder / "grt.log"),
                             "--reports", str(folder / "reports"), "--label", "test stage", "-o", str(out)],
                            capture_output=True, text=True, env=dict(os.environ, QT_QPA_PLATFORM="offscreen"))
    return result, out


def test_stage_is_drawn(tmp_path):
    result, out = draw(stage(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert out.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
    assert "end of the stage: 1 tracks over capacity on 1 gcells (M2 1)" in result.stdout
    assert "first global route: 1 tracks on 1 gcells" in result.stdout


def test_stage_without_overflow_needs_no_report(tmp_path):
    grid = GRID.replace("10.0/11.0", "10.0/9.0")
    log = LOG.replace("1 /  0 /  1", "0 /  0 /  0")
    result, out = draw(stage(tmp_path, grid=grid, first=None, last=None, log=log))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "end of the stage: 0 tracks over capacity on 0 gcells (none)" in result.stdout


def test_missing_grid_fails(tmp_path):
    result, out = draw(stage(tmp_path, grid=None))
    assert result.returncode == 1
    assert "FAIL congestion picture" in result.stdout
    assert not out.exists()


def test_cut_off_grid_fails(tmp_path):
    result, _ = draw(stage(tmp_path, grid=GRID[:GRID.index("layer M3")]))
    assert result.returncode == 1
    assert "is cut off" in result.stdout


def test_short_row_fails(tmp_path):
    result, _ = draw(stage(tmp_path, grid=GRID.replace("10.0/3.0 10.0/2.0 10.0/10.0 10.0/10.0", "10.0/3.0 10.0/2.0 10.0/10.0")))
    assert result.returncode == 1
    assert "3 gcells in a row of 4" in result.stdout


def test_grid_without_capacity_fails(tmp_path):
    grid = "\n".join(line if not line[:1].isdigit() else " ".join("0.0/0.0" for _ in line.split()) for line in GRID.splitlines())
    result, _ = draw(stage(tmp_path, grid=grid + "\n"))
    assert result.returncode == 1
    assert "gives no layer any capacity" in result.stdout


def test_grid_of_another_run_fails(tmp_path):
    result, _ = draw(stage(tmp_path, last=ENTRY.replace("(1.0000, 1.0000) - (2.0000, 2.0000)", "(2.0000, 1.0000) - (3.0000, 2.0000)")))
    assert result.returncode == 1
    assert "differ on 2 gcells" in result.stdout


def test_report_with_overflow_that_the_grid_lost_passes_with_a_note(tmp_path):
    extra = ENTRY.replace("(1.0000, 1.0000) - (2.0000, 2.0000)", "(2.0000, 1.0000) - (3.0000, 2.0000)")
    result, _ = draw(stage(tmp_path, last=ENTRY + extra))
    assert result.returncode == 0, result.stdout
    assert "that the saved grid no longer has" in result.stdout


def test_first_report_against_log_fails(tmp_path):
    result, _ = draw(stage(tmp_path, log=LOG.replace("1 /  0 /  1", "1 /  0 /  3")))
    assert result.returncode == 1
    assert "congestion.rpt gives 1 tracks of overflow and the log's report 3" in result.stdout


def test_missing_report_with_overflow_fails(tmp_path):
    result, _ = draw(stage(tmp_path, last=None))
    assert result.returncode == 1
    assert "is missing, and 1 tracks of overflow are expected in it" in result.stdout


def test_unread_entry_fails(tmp_path):
    result, _ = draw(stage(tmp_path, first=ENTRY.replace("congestion:1", "congestion:one")))
    assert result.returncode == 1
    assert "an entry that is not read" in result.stdout


def test_log_without_final_report_fails(tmp_path):
    result, _ = draw(stage(tmp_path, log=LOG[:LOG.index("Final congestion report")]))
    assert result.returncode == 1
    assert "has no final congestion report" in result.stdout


def test_layout_without_macros_fails(tmp_path):
    result, _ = draw(stage(tmp_path, definition=DEF.replace("- u_ram ram", "- u_ram INVx2")))
    assert result.returncode == 1
    assert "places none of the LEF files' block macros" in result.stdout
