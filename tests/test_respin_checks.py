import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_RESULTS = ROOT / "checks" / "flow_results.py"
BANNED = ROOT / "checks" / "banned_cells.py"
SKEW = ROOT / "checks" / "macro_skew.tcl"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


# FLOW RESULTS
def congestion(total):
    return f"""[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
---------------------------------------------------------------------------------------
M2              552365        108524           19.65%             1 /  0 /  5
M6              558733        226246           40.49%             1 /  0 / {total - 5}
---------------------------------------------------------------------------------------
Total          3904937       1086120           27.81%             3 /  0 / {total}
"""


def flow_files(tmp_path, violations=0, overflow=0, grt=None, pending=""):
    (tmp_path / "drc.rpt").write_text("")
    (tmp_path / "route.log").write_text(f"[INFO DRT-0199]   Number of violations = 12.\n[INFO DRT-0199]   Number of violations = {violations}.\n")
    # Two global routes in one log: the last report counts.
    (tmp_path / "grt.log").write_text(congestion(900) + "incremental\n" + congestion(overflow) if grt is None else grt)
    (tmp_path / "timing.txt").write_text("setup WNS 7.4 ps\nsetup TNS 0.0 ps\nhold WNS 11.2 ps\n")
    (tmp_path / "pending").write_text(pending)
    return ["--drc", str(tmp_path / "drc.rpt"), "--log", str(tmp_path / "route.log"), "--grt-log", str(tmp_path / "grt.log"),
            "--timing", str(tmp_path / "timing.txt"), "--pending", str(tmp_path / "pending")]


def flow_results(arguments, *options):
    result = subprocess.run([sys.executable, str(FLOW_RESULTS), *arguments, *options], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.splitlines()


def test_release_1_0_verdict_ignores_overflow(tmp_path):
    code, lines = flow_results(flow_files(tmp_path, overflow=36))
    assert code == 0
    assert lines == ["PASS drc: 0 router violations after detailed routing", "PASS setup: setup WNS 7.4 ps at the slow corner",
                     "PASS hold: hold WNS 11.2 ps at the fast corner", "FLOW RESULTS PASS"]


def test_respin_level_passes_without_overflow(tmp_path):
    code, lines = flow_results(flow_files(tmp_path), "--level", "respin")
    assert code == 0 and "PASS overflow: 0 tracks of global-route overflow" in lines


def test_respin_level_fails_on_overflow(tmp_path):
    code, lines = flow_results(flow_files(tmp_path, overflow=36), "--level", "respin")
    assert code == 1
    assert "FAIL overflow: 36 tracks of global-route overflow" in lines and lines[-1] == "FLOW RESULTS FAIL"


def test_respin_level_lists_overflow_as_open(tmp_path):
    code, lines = flow_results(flow_files(tmp_path, overflow=2, pending="respin_overflow 2 tracks\n"), "--level", "respin")
    assert code == 0
    assert "OPEN overflow: 2 tracks of global-route overflow (listed as respin_overflow)" in lines
    assert lines[-1] == "FLOW RESULTS OPEN"


def test_respin_level_excuses_no_router_violation(tmp_path):
    arguments = flow_files(tmp_path, violations=3, pending="flow_drc 3 router violations\nrespin_drc 3\n")
    code, lines = flow_results(arguments)
    assert code == 0 and "OPEN drc: 3 router violations after detailed routing (listed as flow_drc)" in lines
    code, lines = flow_results(arguments, "--level", "respin")
    assert code == 1 and "FAIL drc: 3 router violations after detailed routing" in lines


@pytest.mark.parametrize("grt, message", [
    ("[INFO GRT-0018] Total wirelength: 776096 um\n", "no final congestion report"),
    ("[INFO GRT-0096] Final congestion report:\nTotal   1   2   3.0%   0 / 0 / x\n", "has no Total row"),
])
def test_respin_level_fails_on_an_unread_route_log(tmp_path, grt, message):
    code, lines = flow_results(flow_files(tmp_path, grt=grt), "--level", "respin")
    assert code == 1 and lines[0].startswith("FAIL read") and message in lines[0]


def test_respin_level_fails_without_the_route_log(tmp_path):
    arguments = flow_files(tmp_path)
    (tmp_path / "grt.log").unlink()
    code, lines = flow_results(arguments, "--level", "respin")
    assert code == 1 and lines[0].startswith("FAIL read")
    code, _ = flow_results(arguments)
    assert code == 0


# BANNED CELLS
def small_def(path, masters):
    lines = ["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10000 10000 ) ;",
             f"COMPONENTS {len(masters)} ;"]
    lines += [f"    - u_{index} {master} + PLACED ( 0 {270 * index} ) N ;" for index, master in enumerate(masters)]
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def banned(tmp_path, layout, listed="XOR2x1_ASAP7_75t_SL\nDFFHQNx1_ASAP7_75t_SL\n"):
    (tmp_path / "dont_use.txt").write_text(listed)
    result = subprocess.run([sys.executable, str(BANNED), str(layout), "--banned", str(tmp_path / "dont_use.txt")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_banned_cells(tmp_path):
    code, text = banned(tmp_path, small_def(tmp_path / "clean.def", ["XOR2x2_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_R"]))
    assert code == 0 and text == "PASS banned cells: 0 instances of the 2 banned masters\n"
    code, text = banned(tmp_path, small_def(tmp_path / "banned.def", ["XOR2x2_ASAP7_75t_SL", "XOR2x1_ASAP7_75t_SL"]))
    assert code == 1 and text == "FAIL banned cells: 1 instances of the 2 banned masters: u_1 (XOR2x1_ASAP7_75t_SL)\n"


@pytest.mark.parametrize("make, listed, message", [
    (lambda path: path, "XOR2x1_ASAP7_75t_SL\n", "cannot read"),
    (lambda path: small_def(path, []), "XOR2x1_ASAP7_75t_SL\n", "holds no components"),
    (lambda path: small_def(path, ["INVx1_ASAP7_75t_R"]), "\n", "lists no cell"),
])
def test_banned_cells_fail_on_bad_inputs(tmp_path, make, listed, message):
    code, text = banned(tmp_path, make(tmp_path / "bad.def"), listed)
    assert code == 1 and text.startswith("FAIL read") and message in text


# MACRO CLOCK SKEW
# One macro of each group, each read by a launching register and read out into a capturing one.
# The macros and the launching registers share one clock buffer, and the capturing registers sit
# one buffer further down, so every capture difference is that buffer's delay less than zero.
MACROS = {"u_tag": ("fakeram_256x64", ["clk"], ["addr_in[0]"], "rd_out[0]"),
          "u_state": ("fakeram_256x128", ["clk"], ["addr_in[0]"], "rd_out[0]"),
          "u_payload": ("fakeregfile_64x64", ["wclk", "rclk"], ["waddr_in[0]", "raddr_in[0]"], "rdata_out[0]"),
          "u_reorder": ("fakeregfile_128x64", ["wclk", "rclk"], ["waddr_in[0]", "raddr_in[0]"], "rdata_out[0]")}
SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "t"
*DATE "0"
*VENDOR "0"
*PROGRAM "0"
*VERSION "0"
*DESIGN_FLOW "0"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET clk_b 2
*CONN
*I u_late:Y O
*CAP
1 u_late:Y 2
*END
"""


def skew_design(path, drop=(), skip=()):
    components = [("u_root", "BUFx4_ASAP7_75t_R"), ("u_late", "BUFx4_ASAP7_75t_R")]
    nets = {"clk": [("PIN", "clk"), ("u_root", "A")], "clk_a": [("u_root", "Y"), ("u_late", "A")], "clk_b": [("u_late", "Y")]}
    for name, (master, clocks, inputs, output) in MACROS.items():
        if name in skip:
            continue
        components.append((name, master))
        nets["clk_a"] += [(name, clock) for clock in clocks]
        for index, pin in enumerate(inputs):
            components.append((f"{name}_launch_{index}", "SDFHx1_ASAP7_75t_R"))
            nets["clk_a"].append((f"{name}_launch_{index}", "CLK"))
            nets[f"{name}_in_{index}"] = [(f"{name}_launch_{index}", "QN"), (name, pin)]
        components.append((f"{name}_capture", "SDFHx1_ASAP7_75t_R"))
        nets["clk_b"].append((f"{name}_capture", "CLK"))
        nets[f"{name}_out"] = [(name, output), (f"{name}_capture", "D")]
    for net, connection in drop:
        nets[net].remove(connection)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 400000 400000 ) ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {20000 * (index % 8)} {100000 * (index // 8)} ) N ;"
              for index, (name, master) in enumerate(components)]
    lines += ["END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;", "END PINS", f"NETS {len(nets)} ;"]
    lines += [f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + " + USE SIGNAL ;"
              for name, connections in nets.items()]
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def skew(tmp_path, layout, corner="SS", spef=True):
    tool = shutil.which("openroad")
    assert tool, "openroad is not on PATH"
    (tmp_path / "clock.sdc").write_text("create_clock -name clk -period 711 [get_ports clk]\nset_propagated_clock [all_clocks]\n")
    if spef:
        (tmp_path / "t.spef").write_text(SPEF)
    macros = [master for master, *_ in MACROS.values()]
    libraries = [str(next((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_RVT_{corner}_nldm_*"))) for group in ("INVBUF", "SEQ")]
    environment = dict(os.environ, SKEW_THREADS="1", SKEW_CORNER=corner,
                       SKEW_LEFS=" ".join([str(PLATFORM / "lef/asap7_tech_1x_201209.lef"), str(PLATFORM / "lef/asap7sc7p5t_28_R_1x_220121a.lef")]
                                          + [str(PLATFORM / f"lef/{master}.lef") for master in macros]),
                       SKEW_LIBS=" ".join(libraries + [str(PLATFORM / f"lib/NLDM/{master}.lib") for master in macros]),
                       SKEW_DEF=str(layout), SKEW_SPEF=str(tmp_path / "t.spef"), SKEW_SDC=str(tmp_path / "clock.sdc"),
                       SKEW_REPORT=str(tmp_path / f"skew_{corner}.txt"))
    result = subprocess.run([tool, "-exit", str(SKEW)], capture_output=True, text=True, timeout=300, env=environment,
                            stdin=subprocess.DEVNULL, cwd=tmp_path)
    return result.returncode, result.stdout


def rows(text):
    found = {}
    for line in text.splitlines():
        words = line.rsplit(None, 7)
        if len(words) == 8 and words[2] in ("launch", "capture"):
            found[(words[0].strip(), words[1], words[2])] = [float(value) for value in words[3:]]
    return found


@pytest.mark.parametrize("corner", ["SS", "FF"])
def test_macro_skew_table(tmp_path, corner):
    code, text = skew(tmp_path, skew_design(tmp_path / "t.def"), corner)
    assert code == 0, text[-2000:]
    table = rows((tmp_path / f"skew_{corner}.txt").read_text())
    assert set(table) == {("tag", "clk", "launch"), ("tag", "clk", "capture"), ("state", "clk", "launch"), ("state", "clk", "capture"),
                          ("payload delay", "wclk", "launch"), ("payload delay", "rclk", "launch"), ("payload delay", "rclk", "capture"),
                          ("reorder buffer", "wclk", "launch"), ("reorder buffer", "rclk", "launch"), ("reorder buffer", "rclk", "capture")}
    delays = set()
    for (group, clock, side), (macros, pairs, _, worst, mean) in table.items():
        assert (macros, pairs) == (1, 1)
        if side == "launch":
            assert worst == 0 and mean == 0
        else:
            assert worst == mean < -1
            delays.add(worst)
    assert len(delays) == 1
    assert "payload delay: 1 macros, 140 pins on constants, 0 ports or macros met beside the registers" in text


@pytest.mark.parametrize("edit, message", [
    (dict(drop=[("clk_a", ("u_state", "clk"))]), "no clock arrival at u_state/clk"),
    (dict(drop=[("clk_b", ("u_tag_capture", "CLK"))]), "no clock arrival at u_tag_capture/CLK"),
    (dict(skip=["u_reorder"]), "no reorder buffer macro in the layout"),
    (dict(drop=[("u_payload_in_0", ("u_payload", "waddr_in[0]")), ("u_payload_in_1", ("u_payload", "raddr_in[0]")),
                ("u_payload_out", ("u_payload", "rdata_out[0]"))]), "no register launches into or captures from the payload delay macros"),
])
def test_macro_skew_fails(tmp_path, edit, message):
    code, text = skew(tmp_path, skew_design(tmp_path / "t.def", **edit))
    assert code == 1 and f"FAIL macro skew SS: {message}" in text, text[-2000:]


def test_macro_skew_fails_without_parasitics(tmp_path):
    code, text = skew(tmp_path, skew_design(tmp_path / "t.def"), spef=False)
    assert code == 1 and "FAIL macro skew SS: cannot read the design" in text


def test_fast_level_fails_on_overflow_listed_for_release_2_0(tmp_path):
    code, lines = flow_results(flow_files(tmp_path, overflow=2, pending="respin_overflow 2 tracks\n"), "--level", "fast")
    assert code == 1
    assert "FAIL overflow: 2 tracks of global-route overflow" in lines and lines[-1] == "FLOW RESULTS FAIL"


def test_fast_level_lists_overflow_as_open(tmp_path):
    code, lines = flow_results(flow_files(tmp_path, overflow=3, pending="fast_overflow 3 tracks\n"), "--level", "fast")
    assert code == 0
    assert "OPEN overflow: 3 tracks of global-route overflow (listed as fast_overflow)" in lines


def test_rect_level_fails_on_overflow_listed_for_release_3_0(tmp_path):
    code, lines = flow_results(flow_files(tmp_path, overflow=1, pending="fast_overflow 6 tracks\n"), "--level", "rect")
    assert code == 1
    assert any(line.startswith("FAIL") and "overflow" in line for line in lines)
