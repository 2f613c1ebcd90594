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


# RELEASE 2.0 CLUSTERS
# Two clusters of the nine kinds, each flop on the tree through one buffer and in a chain, and logic
# between them.
KINDS = ["nand2x1", "nor2x1", "aoi22x1", "oai22x1", "invx1", "bufx2", "tiehix1", "tielox1", "sdfhx1"]
RESPIN_CELLS = {
    "NOR2x1_ASAP7_75t_R": ("CORE", {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "AOI22x1_ASAP7_75t_R": ("CORE", {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "B2": "INPUT", "Y": "OUTPUT"}),
    "OAI22x1_ASAP7_75t_R": ("CORE", {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "B2": "INPUT", "Y": "OUTPUT"}),
    "TIEHIx1_ASAP7_75t_R": ("CORE TIEHIGH", {"H": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_R": ("CORE", {"D": "INPUT", "SI": "INPUT", "SE": "INPUT", "CLK": "INPUT CLOCK", "QN": "OUTPUT"}),
    "ICGx1_ASAP7_75t_R": ("CORE", {"ENA": "INPUT", "SE": "INPUT", "CLK": "INPUT CLOCK", "GCLK": "OUTPUT"}),
}
MASTERS = {"nand2x1": "NAND2x1", "nor2x1": "NOR2x1", "aoi22x1": "AOI22x1", "oai22x1": "OAI22x1", "invx1": "INVx1",
           "bufx2": "BUFx2", "tiehix1": "TIEHIx1", "tielox1": "TIELOx1", "sdfhx1": "SDFHx1"}
CHAINS = """# chains
chain 0 clk 3
  u_first
  spare_0_sdfhx1
  spare_1_sdfhx1
chain 1 reg_clk 1
  u_register
"""


def respin_lef(path):
    lines = []
    for name, (kind, pins) in {**CELLS, **RESPIN_CELLS}.items():
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", "  SIZE 0.5 BY 0.27 ;"]
        for pin, direction in pins.items():
            way, _, use = direction.partition(" ")
            lines += [f"  PIN {pin}", f"    DIRECTION {way} ;", f"    USE {use or 'SIGNAL'} ;", f"  END {pin}"]
        lines += [f"END {name}", ""]
    lines += ["MACRO RAM", "  CLASS BLOCK ;", "  SIZE 10 BY 10 ;", "END RAM", ""]
    path.write_text("\n".join(lines))
    return path


def respin_layout(path, drop=(), nets_edit=None):
    components, nets = [], {"clk": [("PIN", "clk"), ("u_tree", "A")], "clk_leaf": [("u_tree", "Y"), ("u_first", "CLK")],
                                "scan_en": [("PIN", "scan_en"), ("u_first", "SE")],
                                "chain_0": [("u_first", "QN"), ("spare_0_sdfhx1", "SI")],
                                "chain_1": [("spare_0_sdfhx1", "QN"), ("spare_1_sdfhx1", "SI")],
                                "chain_2": [("spare_1_sdfhx1", "QN"), ("PIN", "scan_out[0]")]}
    for number, x in ((0, 10), (1, 40)):
        low = nets.setdefault(f"spare_{number}_low", [])
        for index, kind in enumerate(KINDS):
            name = f"spare_{number}_{kind}"
            if name in drop:
                continue
            components.append((name, f"{MASTERS[kind]}_ASAP7_75t_R", x + 0.5 * index, 10))
            pins = RESPIN_CELLS.get(f"{MASTERS[kind]}_ASAP7_75t_R", CELLS.get(f"{MASTERS[kind]}_ASAP7_75t_R"))[1]
            for pin, direction in pins.items():
                if kind == "tielox1" and pin == "L":
                    low.append((name, pin))
                elif kind == "sdfhx1":
                    if pin == "D":
                        low.append((name, pin))
                    elif pin == "CLK":
                        nets["clk_leaf"].append((name, pin))
                    elif pin == "SE":
                        nets["scan_en"].append((name, pin))
                elif direction == "INPUT":
                    low.append((name, pin))
    components += [("u_first", "SDFHx1_ASAP7_75t_R", 25, 10), ("u_tree", "BUFx2_ASAP7_75t_R", 25, 12),
                   ("u_gate", "ICGx1_ASAP7_75t_R", 26, 12), ("u_near", "BUFx2_ASAP7_75t_R", 30, 20)]
    if nets_edit:
        nets_edit(nets)
    pins = ["clk", "scan_en", "scan_out[0]"]
    lines = ["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;" for name, master, x, y in components]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    lines += [f"    - {pin} + NET {pin} + DIRECTION {'OUTPUT' if pin.startswith('scan_out') else 'INPUT'} + USE SIGNAL ;" for pin in pins]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + " + USE SIGNAL ;"
              for name, connections in nets.items()]
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def check(tmp_path, layout_path, *options, chains=CHAINS):
    (tmp_path / "chains.txt").write_text(chains)
    command = [sys.executable, str(SCRIPT), str(layout_path), "--lef", str(respin_lef(tmp_path / "respin.lef")),
               "--reach", "30", "--kinds", *KINDS, "--chains", str(tmp_path / "chains.txt"), *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_respin_clusters_pass(tmp_path):
    code, text = check(tmp_path, respin_layout(tmp_path / "respin.def"))
    assert code == 0, text
    lines = text.splitlines()
    assert "PASS cluster kinds: 2 of 2 clusters hold each of the 9 kinds (" + " ".join(KINDS) + ")" in lines
    assert "PASS spare flops: 2 spare flops, each on a chain, with D tied low and CLK on the clock tree" in lines
    assert lines[-1] == "SPARES PASS: 3 of 3 items passed"
    # a spare flop is free with its scan pins wired; positions count from scan_in
    assert ["spare_0_sdfhx1", "SDFHx1_ASAP7_75t_R", "free"] in [line.split()[-3:] for line in lines]
    assert "spare_1_sdfhx1 0 3 of 3 spare_1_tielox1 clk through 1 buffers, leaf u_tree" in [" ".join(line.split()) for line in lines]


def test_reach_fails_beyond_its_bound(tmp_path):
    def far(nets):
        nets["n1"] = [("u_near", "Y")]
    path = respin_layout(tmp_path / "respin.def", nets_edit=far)
    text = path.read_text().replace("- u_near BUFx2_ASAP7_75t_R + PLACED ( 30000 20000 )", "- u_near BUFx2_ASAP7_75t_R + PLACED ( 70000 60000 )")
    path.write_text(text)
    code, output = check(tmp_path, path)
    assert code == 1
    # u_near's centre (70.25, 60.135) against cluster 1's place (42.25, 10.135): 28.0 + 50.0 um
    assert "FAIL spare reach: 1 of 4 logic cells more than 30 um of rectilinear wire from a cluster, largest 78.0 um " \
           "(straight line 57.3 um) from u_near (BUFx2_ASAP7_75t_R) at (70.25, 60.14) to cluster 1" in output
    assert output.splitlines()[-1] == "SPARES FAIL: 2 of 3 items passed"


def test_missing_kind_fails(tmp_path):
    code, text = check(tmp_path, respin_layout(tmp_path / "respin.def", drop=("spare_1_tiehix1",)))
    assert code == 1
    assert "FAIL cluster kinds: 1 of 2 clusters hold each of the 9 kinds" in text and "cluster 1 lacks tiehix1" in text


def test_kind_with_another_master_fails(tmp_path):
    path = respin_layout(tmp_path / "respin.def")
    path.write_text(path.read_text().replace("- spare_0_bufx2 BUFx2_ASAP7_75t_R", "- spare_0_bufx2 INVx1_ASAP7_75t_R"))
    code, text = check(tmp_path, path)
    assert code == 1 and "cluster 0 lacks bufx2" in text


def test_flop_off_the_chains_fails(tmp_path):
    code, text = check(tmp_path, respin_layout(tmp_path / "respin.def"), chains=CHAINS.replace("chain 0 clk 3", "chain 0 clk 2")
                       .replace("  spare_1_sdfhx1\n", ""))
    assert code == 1
    assert "FAIL spare flops: 1 faults: spare_1_sdfhx1 is on no chain" in text


def test_flop_on_the_register_clock_chain_fails(tmp_path):
    chains = CHAINS.replace("  spare_1_sdfhx1\n", "").replace("chain 0 clk 3", "chain 0 clk 2") \
        .replace("chain 1 reg_clk 1\n  u_register", "chain 1 reg_clk 2\n  u_register\n  spare_1_sdfhx1")
    code, text = check(tmp_path, respin_layout(tmp_path / "respin.def"), chains=chains)
    assert code == 1 and "spare_1_sdfhx1 is on chain 1, which shifts on reg_clk" in text


def test_flop_without_tied_d_fails(tmp_path):
    def untie(nets):
        nets["spare_1_low"].remove(("spare_1_sdfhx1", "D"))
        nets["n1"] = [("u_near", "Y"), ("spare_1_sdfhx1", "D")]
    code, text = check(tmp_path, respin_layout(tmp_path / "respin.def", nets_edit=untie))
    assert code == 1
    assert "spare_1_sdfhx1 has D on n1, not on a tie-low cell of its cluster" in text


def test_flop_tied_by_another_cluster_fails(tmp_path):
    def cross(nets):
        nets["spare_1_low"].remove(("spare_1_sdfhx1", "D"))
        nets["spare_0_low"].append(("spare_1_sdfhx1", "D"))
    code, text = check(tmp_path, respin_layout(tmp_path / "respin.def", nets_edit=cross))
    assert code == 1 and "spare_1_sdfhx1 has D on spare_0_low" in text


@pytest.mark.parametrize("edit, message", [
    (lambda nets: (nets["clk_leaf"].remove(("spare_0_sdfhx1", "CLK")), nets["clk"].append(("spare_0_sdfhx1", "CLK"))),
     "spare_0_sdfhx1 clock: CLK on the clk port net, with no clock buffer"),
    (lambda nets: (nets["clk_leaf"].remove(("spare_0_sdfhx1", "CLK")), nets.update(gated=[("u_gate", "GCLK"), ("spare_0_sdfhx1", "CLK")]),
                   nets["clk"].append(("u_gate", "CLK"))),
     "spare_0_sdfhx1 clock: through the clock gate u_gate"),
    (lambda nets: nets["clk_leaf"].remove(("spare_0_sdfhx1", "CLK")), "spare_0_sdfhx1 clock: CLK open"),
    (lambda nets: (nets["clk_leaf"].remove(("spare_0_sdfhx1", "CLK")), nets.update(stray=[("u_near", "Y"), ("spare_0_sdfhx1", "CLK")]),
                   nets.update(near_in=[("PIN", "scan_en"), ("u_near", "A")])),
     "spare_0_sdfhx1 clock: reaches the input scan_en"),
])
def test_flop_off_the_clock_tree_fails(tmp_path, edit, message):
    code, text = check(tmp_path, respin_layout(tmp_path / "respin.def", nets_edit=edit))
    assert code == 1 and message in text, text


def test_flop_output_in_use_is_named(tmp_path):
    def take(nets):
        nets["chain_2"].append(("u_near", "A"))
    code, text = check(tmp_path, respin_layout(tmp_path / "respin.def", nets_edit=take))
    assert code == 0, text
    assert "spare_1_sdfhx1 SDFHx1_ASAP7_75t_R output QN on chain_2" in [" ".join(line.split()[-6:]) for line in text.splitlines()]


def test_release_1_0_clusters_fail_the_respin_checks(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(layout(tmp_path / "good.def")), "--lef", str(respin_lef(tmp_path / "cells.lef")),
                             "--reach", "50", "--kinds", *KINDS], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "PASS spare reach: 0 of 2 logic cells more than 50 um" in result.stdout
    assert "FAIL cluster kinds: 0 of 2 clusters hold each of the 9 kinds" in result.stdout
    assert "cluster 0 lacks nor2x1 aoi22x1 oai22x1 bufx2 tiehix1 tielox1 sdfhx1" in result.stdout


def test_unreadable_chains_fail(tmp_path):
    code, text = check(tmp_path, respin_layout(tmp_path / "respin.def"), chains="chain zero\n")
    assert code == 1 and text.startswith("FAIL read") and "cannot read 'chain zero'" in text
