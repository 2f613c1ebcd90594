import json
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
ECO = ROOT / "eco"
sys.path.insert(0, str(ECO))
import nvme_patch  # noqa: E402


def run(script, *args):
    return subprocess.run([sys.executable, str(ECO / script), *map(str, args)], capture_output=True, text=True)


# LIBERTY
LIBERTY = """library (tiny) {
  cell (DFFHQNx1_T) {
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (INVx1_T) {
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
    pin (A) {
      direction : input;
    }
  }
  cell (BUFx2_T) {
    pin (Y) {
      direction : output;
      function : "A";
    }
    pin (A) {
      direction : input;
    }
  }
  cell (NAND2x1_T) {
    pin (Y) {
      direction : output;
      function : "(!A) + (!B)";
    }
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
  }
  cell (TIELOx1_T) {
    pin (L) {
      direction : output;
      function : "0";
    }
  }
}
"""

# NETLIST
# The TYPE bit reaches the candidate register through its flop's QN, an inverter and a buffer. The
# inverter also feeds another register, which is allowed because the inverter itself is not rewired.
CELLS = r"""  DFFHQNx1_T \u_parse.rx_data[293]$_DFF_P_  (.CLK(clk), .D(a), .QN(bit_n));
  INVx1_T _10_ (.A(bit_n), .Y(bit));
  BUFx2_T _11_ (.A(bit), .Y(bit_buffered));
  DFFHQNx1_T \u_parse.type_bit$_DFF_P_  (.CLK(clk), .D(bit), .QN(type_n));
  DFFHQNx1_T \u_parse.valid$_DFF_P_  (.CLK(clk), .D(b), .QN(valid_n));
  NAND2x1_T _12_ (.A(bit_buffered), .B(valid_n), .Y(start_next));
  DFFHQNx1_T \u_parse.start_qualified$_DFFE_PP_  (.CLK(clk), .D(start_next), .QN(y));
  DFFHQNx1_T \u_parse.idle$_DFF_P_  (.CLK(clk), .D(c), .QN(idle_n));
  TIELOx1_T spare_0_invx1_1 (.L(spare_0_low));
  INVx1_T spare_0_invx1 (.A(spare_0_low), .Y());
  TIELOx1_T spare_1_invx1_2 (.L(spare_1_low));
  INVx1_T spare_1_invx1 (.A(spare_1_low), .Y());
"""

# Places in um, the rewired gate beside cluster 0
PLACES = {"u_parse.rx_data[293]$_DFF_P_": (2, 2), "_10_": (4, 2), "_11_": (6, 2), "u_parse.type_bit$_DFF_P_": (8, 2),
          "u_parse.valid$_DFF_P_": (2, 6), "_12_": (12, 10), "u_parse.start_qualified$_DFFE_PP_": (14, 10),
          "u_parse.idle$_DFF_P_": (2, 20), "spare_0_invx1_1": (10, 10), "spare_0_invx1": (11, 10),
          "spare_1_invx1_2": (100, 100), "spare_1_invx1": (101, 100)}

REGISTER = "u_parse.start_qualified$_DFFE_PP_"


def netlist_text(cells):
    nets = sorted(set(re.findall(r"\.\w+\((\w+)\)", cells)) - {"clk", "a", "b", "c", "y"})
    return ("module top (clk, a, b, c, y);\n  input clk;\n  input a;\n  input b;\n  input c;\n  output y;\n"
            + "".join(f"  wire {net};\n" for net in nets) + "\n" + cells + "endmodule\n")


def places_def(places):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 200000 200000 ) ;", f"COMPONENTS {len(places)} ;"]
    for name, (x, y) in places.items():
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} CELL + PLACED ( {x * 1000} {y * 1000} ) N ;")
    return "\n".join(lines + ["END COMPONENTS", "END DESIGN"]) + "\n"


def patch(folder, force, cells=CELLS, places=None):
    (folder / "cells.lib").write_text(LIBERTY)
    (folder / "top.v").write_text(netlist_text(cells))
    (folder / "top.def").write_text(places_def(places or PLACES))
    result = run("nvme_patch.py", "--netlist", folder / "top.v", "--def", folder / "top.def",
                 "--liberty", folder / "cells.lib", "--register", "u_parse.start_qualified", "--force", *force,
                 "--out", folder / "patch.json")
    report = json.loads((folder / "patch.json").read_text()) if result.returncode == 0 else None
    return result, report


# PATCH
def test_liberty_functions_evaluate():
    assert nvme_patch.evaluate("(!A) + (!B)", {"A": 1, "B": 1}) == 0
    assert nvme_patch.evaluate("(!A) + (!B)", {"A": 1, "B": 0}) == 1
    assert nvme_patch.evaluate("(!A)", {"A": 0}) == 1
    with pytest.raises(nvme_patch.PatchError, match="reads B"):
        nvme_patch.evaluate("(A * B)", {"A": 1})


def test_forced_zero_through_qn_inverter_buffer_ties_low(tmp_path):
    result, report = patch(tmp_path, ["u_parse.rx_data[293]=0"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert report["forced"] == {"u_parse.rx_data[293]$_DFF_P_": 0}
    assert report["registers"] == [{"register": REGISTER, "d_net": "start_next", "cone_gates": 3}]
    # QN is 1 with the register at 0, the inverter makes 0 and the buffer keeps it
    [change] = report["changes"]
    assert {key: change[key] for key in ("instance", "pin", "old_net", "value", "spare", "spare_pin", "new_net",
                                         "cluster")} == {
        "instance": "_12_", "pin": "A", "old_net": "bit_buffered", "value": 0, "spare": "spare_0_invx1_1",
        "spare_pin": "L", "new_net": "spare_0_low", "cluster": 0}
    assert change["place_um"] == [12.0, 10.0]
    tcl = (tmp_path / "patch.tcl").read_text()
    assert "instance {_12_} pin {A} old_net {bit_buffered} value {0} spare {spare_0_invx1_1}" in tcl
    assert "_12_/A (NAND2x1_T): bit_buffered -> 0 from spare_0_invx1_1/L, cluster 0" in result.stdout


def test_forced_one_takes_a_free_spare_of_the_nearest_cluster(tmp_path):
    places = dict(PLACES, _12_=(95, 98))
    result, report = patch(tmp_path, ["u_parse.rx_data[293]=1"], places=places)
    assert result.returncode == 0, result.stdout + result.stderr
    [change] = report["changes"]
    assert (change["value"], change["spare"], change["spare_pin"], change["new_net"], change["cluster"]) == (
        1, "spare_1_invx1", "Y", "nvme_high_1", 1)


def test_changed_gate_driving_another_register_fails(tmp_path):
    cells = CELLS + ("  BUFx2_T _13_ (.A(start_next), .Y(copy_next));\n"
                     "  DFFHQNx1_T \\u_parse.start_copy$_DFF_P_  (.CLK(clk), .D(copy_next), .QN(copy_n));\n")
    places = dict(PLACES, _13_=(16, 10))
    places["u_parse.start_copy$_DFF_P_"] = (18, 10)
    result, _ = patch(tmp_path, ["u_parse.rx_data[293]=0"], cells=cells, places=places)
    assert result.returncode == 1
    assert "nvme patch: FAIL: _12_ also drives ['u_parse.start_copy$_DFF_P_/D']; it would need a copy" in result.stdout
    assert not (tmp_path / "patch.json").exists()


def test_changed_gate_driving_an_output_port_fails(tmp_path):
    cells = CELLS.replace(".QN(y)", ".QN(q_n)") + "  BUFx2_T _13_ (.A(start_next), .Y(y));\n"
    places = dict(PLACES, _13_=(16, 10))
    result, _ = patch(tmp_path, ["u_parse.rx_data[293]=0"], cells=cells, places=places)
    assert result.returncode == 1
    assert "nvme patch: FAIL: _12_ also drives ['port y']; it would need a copy" in result.stdout


def test_missing_forced_register_fails(tmp_path):
    result, _ = patch(tmp_path, ["u_parse.rx_data[999]=0"])
    assert result.returncode == 1
    assert "nvme patch: FAIL: register u_parse.rx_data[999]: 0 matches in the netlist" in result.stdout


def test_ambiguous_forced_register_fails(tmp_path):
    cells = CELLS + "  DFFHQNx1_T \\u_parse.rx_data[293]$_DFF_P__7  (.CLK(clk), .D(a), .QN(clone_n));\n"
    places = dict(PLACES)
    places["u_parse.rx_data[293]$_DFF_P__7"] = (2, 4)
    result, _ = patch(tmp_path, ["u_parse.rx_data[293]=0"], cells=cells, places=places)
    assert result.returncode == 1
    assert "nvme patch: FAIL: register u_parse.rx_data[293]: 2 matches in the netlist" in result.stdout


def test_forced_register_outside_the_cone_fails(tmp_path):
    result, _ = patch(tmp_path, ["u_parse.idle=0"])
    assert result.returncode == 1
    assert "nvme patch: FAIL: u_parse.start_qualified: the forced registers do not reach its D pin" in result.stdout


def test_tie_cell_in_the_cone_is_not_a_forced_value(tmp_path):
    cells = CELLS.replace(".B(valid_n)", ".B(misc_low)") + "  TIELOx1_T _20_ (.L(misc_low));\n"
    places = dict(PLACES, _20_=(12, 12))
    result, _ = patch(tmp_path, ["u_parse.idle=0"], cells=cells, places=places)
    assert result.returncode == 1, result.stdout
    assert "the forced registers do not reach its D pin" in result.stdout


def test_no_free_spare_for_a_high_constant_fails(tmp_path):
    cells = (CELLS.replace("spare_0_invx1 (.A(spare_0_low), .Y())", "spare_0_invx1 (.A(spare_0_low), .Y(spare_0_out))")
             .replace("spare_1_invx1 (.A(spare_1_low), .Y())", "spare_1_invx1 (.A(spare_1_low), .Y(spare_1_out))")
             + "  NAND2x1_T _30_ (.A(spare_0_out), .B(spare_1_out), .Y(spare_use));\n")
    places = dict(PLACES, _30_=(50, 50))
    result, _ = patch(tmp_path, ["u_parse.rx_data[293]=1"], cells=cells, places=places)
    assert result.returncode == 1
    assert "nvme patch: FAIL: no cluster has a free spare for a constant 1" in result.stdout


# ROUTED DEF
TECH_LEF = """VERSION 5.8 ;
LAYER M1
  TYPE ROUTING ;
END M1
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.014 0.009 0.014 ;
END VIA23
END LIBRARY
"""

COMPONENTS = {"u1": "INVx1_T + PLACED ( 1000 500 ) N", "u2": "INVx1_T + PLACED ( 3000 500 ) N",
              "u3": "BUFx2_T + PLACED ( 5000 500 ) FS"}

NETS = {
    "n1": """( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 500 ) ( 3000 * )
      NEW M2 ( 3000 500 ) VIA23
      NEW M3 ( 3000 500 ) ( * 1500 )
      NEW M1 ( 1000 500 ) VIA12
      NEW M1 ( 3000 500 ) VIA12""",
    "n2": """( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M1 ( 5000 700 ) VIA12
      NEW M2 ( 3100 700 ) ( 5000 * )
      NEW M1 ( 3100 700 ) via1_gen""",
    "n3": """( u3 Y ) ( PIN y ) + USE SIGNAL
      + ROUTED M1 ( 5200 500 ) ( * 900 )""",
}

SPECIALNETS = {
    "VDD": """( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 8000 0 )
      NEW M3 72 + SHAPE STRIPE ( 2000 0 ) ( 2000 4000 )
      NEW M3 72 + SHAPE STRIPE ( 6000 0 ) ( 6000 4000 )
      NEW M2 0 + SHAPE STRIPE ( 2000 500 ) VIA23""",
}


def routed_def(components=None, nets=None, specialnets=None):
    components = components or COMPONENTS
    nets = nets or NETS
    specialnets = specialnets or SPECIALNETS
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 8000 4000 ) ;",
             "VIAS 1 ;",
             "    - via1_gen + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ROWCOL 1 2  ;",
             "END VIAS", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {text} ;" for name, text in components.items()]
    lines += ["END COMPONENTS", f"SPECIALNETS {len(specialnets)} ;"]
    lines += [f"    - {name} {text} ;" for name, text in specialnets.items()]
    lines += ["END SPECIALNETS", f"NETS {len(nets)} ;"]
    lines += [f"    - {name} {text} ;" for name, text in nets.items()]
    return "\n".join(lines + ["END NETS", "END DESIGN"]) + "\n"


def masks(folder, final_text, start_text=None):
    (folder / "tech.lef").write_text(TECH_LEF)
    (folder / "start.def").write_text(start_text or routed_def())
    (folder / "final.def").write_text(final_text)
    return run("nvme_masks.py", folder / "start.def", folder / "final.def", "--lef", folder / "tech.lef")


def layer_table(stdout):
    rows = re.findall(r"^(\w+)\s+(\d+)\s+(\d+)\s+(?:changed|same)$", stdout, re.M)
    return {layer: (int(removed), int(added)) for layer, removed, added in rows}


def changed_layers(stdout):
    return {layer: counts for layer, counts in layer_table(stdout).items() if counts != (0, 0)}


# MASKS
def test_identical_layouts_keep_every_layer(tmp_path):
    result = masks(tmp_path, routed_def())
    assert result.returncode == 0, result.stdout
    assert "components: all 3 keep master, place and orientation" in result.stdout
    assert set(layer_table(result.stdout)) == {"M1", "V1", "M2", "V2", "M3"}
    assert changed_layers(result.stdout) == {}
    assert "nets with changed wiring: 0" in result.stdout


def test_wire_split_in_two_pieces_is_unchanged(tmp_path):
    pieces = "+ ROUTED M2 ( 1000 500 ) ( 2200 * )\n      NEW M2 ( 2200 500 ) ( 3000 * )"
    nets = dict(NETS, n1=NETS["n1"].replace("+ ROUTED M2 ( 1000 500 ) ( 3000 * )", pieces))
    result = masks(tmp_path, routed_def(nets=nets))
    assert result.returncode == 0, result.stdout
    assert changed_layers(result.stdout) == {}
    assert "nets with changed wiring: 0" in result.stdout


@pytest.mark.parametrize("net, statement", [("n1", "\n      NEW M1 ( 3000 500 ) VIA12"),
                                            ("n2", "\n      NEW M1 ( 3100 700 ) via1_gen")])
def test_removed_via_counts_on_its_layers(tmp_path, net, statement):
    assert statement in NETS[net]
    nets = dict(NETS, **{net: NETS[net].replace(statement, "")})
    result = masks(tmp_path, routed_def(nets=nets))
    assert result.returncode == 0, result.stdout
    assert changed_layers(result.stdout) == {"M1": (1, 0), "V1": (1, 0), "M2": (1, 0)}
    assert "nets with changed wiring: 1" in result.stdout
    assert f"  N:{net}" in result.stdout


def test_rerouted_wire_counts_removed_and_added(tmp_path):
    nets = dict(NETS, n1=NETS["n1"].replace("NEW M3 ( 3000 500 ) ( * 1500 )", "NEW M3 ( 3000 500 ) ( * 1800 )"))
    result = masks(tmp_path, routed_def(nets=nets))
    assert result.returncode == 0, result.stdout
    assert changed_layers(result.stdout) == {"M3": (1, 1)}


@pytest.mark.parametrize("statement, layers", [
    ("\n      NEW M3 72 + SHAPE STRIPE ( 6000 0 ) ( 6000 4000 )", {"M3": (1, 0)}),
    ("\n      NEW M2 0 + SHAPE STRIPE ( 2000 500 ) VIA23", {"M2": (1, 0), "V2": (1, 0), "M3": (1, 0)})],
    ids=["stripe", "via"])
def test_removed_power_shape_counts(tmp_path, statement, layers):
    assert statement in SPECIALNETS["VDD"]
    result = masks(tmp_path, routed_def(specialnets={"VDD": SPECIALNETS["VDD"].replace(statement, "")}))
    assert result.returncode == 0, result.stdout
    assert changed_layers(result.stdout) == layers
    assert "  S:VDD" in result.stdout


@pytest.mark.parametrize("name, text", [("u3", "BUFx2_T + PLACED ( 5054 500 ) FS"),
                                        ("u3", "BUFx2_T + PLACED ( 5000 500 ) N"),
                                        ("u3", "INVx1_T + PLACED ( 5000 500 ) FS")])
def test_changed_component_fails(tmp_path, name, text):
    result = masks(tmp_path, routed_def(components=dict(COMPONENTS, **{name: text})))
    assert result.returncode == 1
    assert "components: 1 changed or removed, 0 added (base layers differ)" in result.stdout
    assert f"  {name}: " in result.stdout


def test_added_component_fails(tmp_path):
    result = masks(tmp_path, routed_def(components=dict(COMPONENTS, u4="TIELOx1_T + PLACED ( 7000 500 ) N")))
    assert result.returncode == 1
    assert "components: 0 changed or removed, 1 added (base layers differ)" in result.stdout


@pytest.mark.parametrize("old, new, message", [
    ("NEW M1 ( 3000 500 ) VIA12", "NEW M1 ( 3000 500 ) VIA99", "VIA99 is no via and no keyword"),
    ("NEW M3 ( 3000 500 ) ( * 1500 )", "NEW M3 ( 3000 500 ) ( 3500 1500 )", "a diagonal wire")])
def test_unreadable_routing_fails(tmp_path, old, new, message):
    result = masks(tmp_path, routed_def(nets=dict(NETS, n1=NETS["n1"].replace(old, new))))
    assert result.returncode == 1
    assert "masks: FAIL: " in result.stdout and message in result.stdout


# CUT
def cut(folder, pins, text=None):
    (folder / "start.def").write_text(text or routed_def())
    (folder / "pins.txt").write_text(pins)
    return run("nvme_cut.py", folder / "start.def", "--pins", folder / "pins.txt", "--out", folder / "cut.def")


def net_entry(text, net):
    return re.search(r"^\s*- %s\s.*?;\s*$" % re.escape(net), text, re.S | re.M).group(0)


def test_cut_drops_the_statements_on_each_pin(tmp_path):
    result = cut(tmp_path, "# net instance pin layer box\nn1 u2 A M1 2950 450 3050 550\nn2 u3 A M1 4950 650 5050 750\n")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines() == ["cut n1 at u2/A: M1 ( 3000 500 ) VIA12",
                                          "cut n2 at u3/A: M1 ( 5000 700 ) VIA12"]
    text = (tmp_path / "cut.def").read_text()
    first = net_entry(text, "n1")
    assert "( 3000 500 ) VIA12" not in first
    for kept in ("+ ROUTED M2 ( 1000 500 ) ( 3000 * )", "NEW M2 ( 3000 500 ) VIA23", "NEW M1 ( 1000 500 ) VIA12"):
        assert kept in first
    # The first statement went, so the next one carries the ROUTED keyword
    second = net_entry(text, "n2")
    assert "VIA12" not in second and "+ ROUTED M2 ( 3100 700 ) ( 5000 * )" in second
    assert second.rstrip().endswith("via1_gen ;")
    assert net_entry(text, "n3") == net_entry(routed_def(), "n3")

    # Only the two M1 vias differ, and every cell stays
    (tmp_path / "tech.lef").write_text(TECH_LEF)
    compared = run("nvme_masks.py", tmp_path / "start.def", tmp_path / "cut.def", "--lef", tmp_path / "tech.lef")
    assert compared.returncode == 0, compared.stdout
    assert changed_layers(compared.stdout) == {"M1": (2, 0), "V1": (2, 0), "M2": (2, 0)}


@pytest.mark.parametrize("pins, message", [
    ("n1 u2 A M1 7000 3000 7100 3100\n", "net n1: no wire or via of it lies on u2/A (M1 (7000, 3000, 7100, 3100))"),
    ("n1 u2 A M4 2950 450 3050 550\n", "net n1: no wire or via of it lies on u2/A (M4"),
    ("n3 u3 Y M1 5150 450 5250 950\n", "the cut would leave the net without wires"),
    ("n9 u3 Y M1 5150 450 5250 950\n", "net n9 is not in"),
    ("n1 u2 A M1 2950 450 3050\n", "expected net instance pin layer x0 y0 x1 y1")])
def test_cut_fails_on_a_bad_pin(tmp_path, pins, message):
    result = cut(tmp_path, pins)
    assert result.returncode == 1
    assert result.stdout.startswith("nvme cut: FAIL: ") and message in result.stdout
    assert not (tmp_path / "cut.def").exists()


# DESIGN DESCRIPTION
def design_copy(folder, missing=None):
    copy = folder / "src"
    for path in ("rtl/lro_parse.sv", "rtl/caprera_lro.sv", "tb/tb_top.sv", "tb/include/frames.svh"):
        if path != missing:
            (copy / path).parent.mkdir(parents=True, exist_ok=True)
            (copy / path).write_text("\n")
    design = {"top": "caprera_lro", "files": ["rtl/lro_parse.sv", "rtl/caprera_lro.sv"], "inc": [],
              "bench": {"top": "tb_top", "files": ["tb/tb_top.sv"], "inc": ["tb/include"], "plusargs": []},
              "clocks": [{"port": "clk", "period_ns": 0.711}]}
    (copy / "design.json").write_text(json.dumps(design))
    return run("nvme_design.py", copy / "design.json", "--prefix", "build/nvme/src", "--out", folder / "out.json")


def test_design_paths_move_into_the_copy(tmp_path):
    result = design_copy(tmp_path)
    assert result.returncode == 0, result.stderr
    design = json.loads((tmp_path / "out.json").read_text())
    assert design["files"] == ["build/nvme/src/rtl/lro_parse.sv", "build/nvme/src/rtl/caprera_lro.sv"]
    assert design["inc"] == []
    assert design["bench"] == {"top": "tb_top", "files": ["build/nvme/src/tb/tb_top.sv"],
                               "inc": ["build/nvme/src/tb/include"], "plusargs": []}
    assert design["clocks"] == [{"port": "clk", "period_ns": 0.711}]


@pytest.mark.parametrize("missing, named", [("rtl/lro_parse.sv", "rtl/lro_parse.sv"), ("tb/tb_top.sv", "tb/tb_top.sv"),
                                             ("tb/include/frames.svh", "tb/include")])
def test_design_with_a_missing_file_fails(tmp_path, missing, named):
    result = design_copy(tmp_path, missing)
    assert result.returncode == 1
    assert f"nvme design: {named} is not in the patched copy" in result.stderr
    assert not (tmp_path / "out.json").exists()
