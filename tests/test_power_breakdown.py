import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "power_breakdown.py"

# LIBRARY
CELLS = {
    "BUFx2_ASAP7_75t_R": ("CORE", {"A": "INPUT", "Y": "OUTPUT"}),
    "AND2x2_ASAP7_75t_R": ("CORE", {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_R": ("CORE", {"CLK": "INPUT", "D": "INPUT", "SI": "INPUT", "SE": "INPUT", "QN": "OUTPUT"}),
    "ICGx1_ASAP7_75t_R": ("CORE", {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"}),
    "FILLERxp5_ASAP7_75t_R": ("CORE SPACER", {}),
    "fakeram_256x64": ("BLOCK", {"clk": "INPUT", "ce_in": "INPUT", "we_in": "INPUT", "addr_in[0]": "INPUT",
                                 "addr_in[1]": "INPUT", "rd_out[0]": "OUTPUT"}),
    "MYSTERY": ("BLOCK", {"A": "INPUT"}),
}

# Two clock pin energies of 1 pJ make 2 pJ a cycle, so 2 mW at the 1 GHz of the activity below.
MACRO_LIB = """library (test) {
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pf);
  /* one value per slew */
  cell (fakeram_256x64) {
    pin (clk) {
      direction : input;
      clock : true;
      internal_power () {
        rise_power (energy_template) { index_1 ("0.01, 0.1"); values ("1.0, 1.0"); }
        fall_power (energy_template) { index_1 ("0.01, 0.1"); values ( \\
          "1.0, 1.0" ); }
      }
    }
    pin (ce_in) { direction : input; }
  }
}
"""

NETLIST = r"""module top (clk, rx, scan_en);
 input clk;
 input rx;
 input scan_en;
 wire clknet_0;
 wire gated;
 wire n1;
 wire n2;
 wire n3;
 wire q;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_R \u_lookup.u_gate.u_icg  (.CLK(clknet_0),
    .ENA(q),
    .SE(scan_en),
    .GCLK(gated));
 BUFx2_ASAP7_75t_R input1 (.A(rx),
    .Y(n1));
 AND2x2_ASAP7_75t_R _001_ (.A(n1),
    .B(q),
    .Y(n2));
 BUFx2_ASAP7_75t_R _002_ (.A(q),
    .Y(n3));
 SDFHx1_ASAP7_75t_R \u_parse.hold_q$_DFF_P_  (.CLK(clknet_0),
    .D(n2),
    .SI(n1),
    .SE(scan_en),
    .QN(q));
 fakeram_256x64 \u_lookup.u_tag.u_macro  (.clk(gated),
    .ce_in(n3),
    .we_in(n2),
    .addr_in({n1, q}),
    .rd_out({}));
endmodule
"""

# instance, cell, internal, switching, leakage in mW
INSTANCES = [
    ("clkbuf_0_clk", "BUFx2_ASAP7_75t_R", 0.30, 0.20, 0.001),
    ("u_lookup.u_gate.u_icg", "ICGx1_ASAP7_75t_R", 0.05, 0.01, 0.001),
    ("input1", "BUFx2_ASAP7_75t_R", 0.02, 0.03, 0.001),
    ("_001_", "AND2x2_ASAP7_75t_R", 0.01, 0.02, 0.001),
    ("_002_", "BUFx2_ASAP7_75t_R", 0.01, 0.01, 0.001),
    ("u_parse.hold_q$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.40, 0.01, 0.002),
    ("u_lookup.u_tag.u_macro", "fakeram_256x64", 2.10, 0.05, 0.100),
    ("FILLER_0_1", "FILLERxp5_ASAP7_75t_R", 0.0, 0.0, 0.0),
]
FIXED_MW = 3.0

ACTIVITY = {
    "clk": (2e9, 0.5),
    "u_lookup.u_tag.u_macro.clk": (2e9, 0.5),
    "u_lookup.u_tag.u_macro.ce_in": (3e8, 0.25),
    "u_lookup.u_tag.u_macro.we_in": (1e8, 0.1),
}


def lef(path):
    lines = []
    for name, (kind, pins) in CELLS.items():
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", "  SIZE 0.5 BY 0.27 ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        lines += [f"END {name}", ""]
    path.write_text("\n".join(lines))
    return path


def report(folder, instances=INSTANCES, power_mw=None, activity=ACTIVITY, netlist=NETLIST, extra_line=None):
    for sub in ("power", "activity", "layout"):
        (folder / sub).mkdir(parents=True, exist_ok=True)
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage in instances:
        parts = [internal / 1e3, switching / 1e3, leakage / 1e3]
        rows.append("\t".join([name, cell] + [repr(value) for value in parts + [sum(parts)]]))
    if extra_line is not None:
        rows.insert(3, extra_line)
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    library = folder / "power" / "macro0.lib"
    library.write_text(MACRO_LIB)
    (folder / "power" / "power.tcl").write_text(f'set ::so::libs [list "{library}"]\n')
    lines = [f'set "::so::activity({name.replace("[", chr(92) + "[")})" {{{density:g} {duty:g}}}'
             for name, (density, duty) in activity.items()]
    lines.append("foreach {objects setter} [list] { }")
    (folder / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    (folder / "layout" / "final.v").write_text(netlist)

    internal = sum(row[2] for row in instances)
    switching = sum(row[3] for row in instances)
    leakage = sum(row[4] for row in instances)
    figures = {
        "power_mw": internal + switching + leakage + FIXED_MW if power_mw is None else power_mw,
        "internal_power_mw": internal, "switching_power_mw": switching, "leakage_power_mw": leakage,
        "workload_ns": 100.0,
    }
    data = {"name": "test", "checks": {"power": {
        "status": "pass",
        "items": [{"name": "total", "status": "pass", "text": "6.3 mW on the run test=workload"}],
        "figures": {name: {"value": value} for name, value in figures.items()},
    }}}
    (folder / "report.json").write_text(json.dumps(data))
    return folder


def config(folder):
    (folder / "limits.toml").write_text(f'[power]\nmacro_mw.fakeram_256x64 = {FIXED_MW}\n')
    (folder / "test.toml").write_text(f'include = "{folder / "limits.toml"}"\n')
    return folder / "test.toml"


def run(tmp_path, folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), "--level", "test", "--config", str(config(tmp_path)),
                             "--lef", str(lef(tmp_path / "cells.lef")), "--clock", "clk"], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def row(text, label):
    return next(line for line in text.splitlines() if line.lstrip().startswith(label)).split()


def test_breakdown_adds_up(tmp_path):
    code, text = run(tmp_path, report(tmp_path / "good"))
    assert code == 0, text
    assert text.splitlines()[-1].startswith("PASS power breakdown of test")
    assert row(text, "macro clock pins, tag")[-4:] == ["2.00", "0.00", "0.00", "2.00"]
    assert row(text, "other macro power")[-5:] == ["1", "0.10", "0.05", "0.10", "0.25"]
    assert row(text, "clock tree")[-5:] == ["2", "0.35", "0.21", "0.00", "0.56"]
    assert row(text, "flops")[-1] == "0.41"
    assert row(text, "logic")[-5:] == ["3", "0.04", "0.06", "0.00", "0.10"]
    assert row(text, "fixed macro power")[-1] == "3.00"
    assert row(text, "total")[-1] == "6.33"

    # The clock reaches the macro through the ICG. The AND gate feeds u_parse's flop and the macro,
    # so it goes by its driver, and the input buffer feeds both units from a port.
    assert row(text, "u_parse") == ["u_parse", "2", "1", "0", "1", "0.44", "13.3%"]
    assert row(text, "u_lookup") == ["u_lookup", "2", "1", "1", "0", "2.27", "68.3%"]
    assert row(text, "clock tree   ")[:3] == ["clock", "tree", "2"]
    assert "  not attributed                1 cells    0.051 mW" in text

    # 2 mW of clock pin with the chip enable high a quarter of the time: 1.5 mW saved
    assert row(text, "tag") == ["tag", "ce_in", "25.0%", "25.0%", "25.0%", "1", "2.00", "1.50"]
    assert row(text, "we_in") == ["we_in", "10.0%", "10.0%", "10.0%"]
    assert "power_mw 6.33 less that saving: 4.83 mW" in text


def test_total_that_does_not_add_up(tmp_path):
    code, text = run(tmp_path, report(tmp_path / "off", power_mw=6.5))
    assert code == 1
    assert "FAIL total: the table adds up to 6.327 mW, the power check gives power_mw 6.500 mW" in text


def test_unparsed_line(tmp_path):
    code, text = run(tmp_path, report(tmp_path / "bad", extra_line="u_parse.extra\tBUFx2_ASAP7_75t_R\t1e-6\tn/a\t0\t1e-6"))
    assert code == 1
    assert "FAIL read:" in text and "line 4 is not parsed" in text


def test_short_line(tmp_path):
    code, text = run(tmp_path, report(tmp_path / "short", extra_line="u_parse.extra\tBUFx2_ASAP7_75t_R\t1e-6"))
    assert code == 1 and "line 4 is not parsed" in text


def test_unclassified_instance(tmp_path):
    instances = INSTANCES + [("u_regs.odd", "MYSTERY", 0.01, 0.0, 0.0)]
    netlist = NETLIST.replace("endmodule", " MYSTERY \\u_regs.odd  (.A(q));\nendmodule")
    code, text = run(tmp_path, report(tmp_path / "odd", instances=instances, netlist=netlist))
    assert code == 1
    assert "FAIL read: instance u_regs.odd of cell MYSTERY is not classified" in text


def test_instance_missing_from_netlist(tmp_path):
    instances = INSTANCES + [("_099_", "AND2x2_ASAP7_75t_R", 0.01, 0.0, 0.0)]
    code, text = run(tmp_path, report(tmp_path / "extra", instances=instances))
    assert code == 1 and "the power table and the netlist differ: 1 instances only in the table (_099_)" in text


def test_enable_without_activity(tmp_path):
    activity = {name: value for name, value in ACTIVITY.items() if not name.endswith("ce_in")}
    code, text = run(tmp_path, report(tmp_path / "quiet", activity=activity))
    assert code == 1 and "the activity has no entry for u_lookup.u_tag.u_macro.ce_in" in text


def test_power_check_not_run(tmp_path):
    folder = report(tmp_path / "none")
    data = json.loads((folder / "report.json").read_text())
    del data["checks"]["power"]
    (folder / "report.json").write_text(json.dumps(data))
    code, text = run(tmp_path, folder)
    assert code == 1 and "the power check did not run" in text
