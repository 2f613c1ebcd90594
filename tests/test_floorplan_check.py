import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "checks" / "floorplan_check.py"
sys.path.insert(0, str(ROOT / "checks"))
from defread import ReadError  # noqa: E402
from floorplan_check import read_settings  # noqa: E402

# A small rectangle with the block's 18 macros, one scan flop a chain and every pin group. Sizes
# in um, the DEF in nm.
WIDTH, HEIGHT, MARGIN = 160.0, 60.0, 2.16
MACRO_TYPES = ["fakeram_256x64"] * 4 + ["fakeram_256x128"] * 4 + ["fakeregfile_64x64"] * 8 + ["fakeregfile_128x64"] * 2
MACRO_UM, MACRO_Y = 4.0, 44.0
FLOP = (1.0, 0.27)
BLOCK_HEIGHT = 38.0


def core_free_area():
    core = (WIDTH - 2 * MARGIN) * (HEIGHT - 2 * MARGIN)
    return core - len(MACRO_TYPES) * (MACRO_UM + 4) ** 2  # halos kept apart, all inside the core


def block_width(share=0.63):
    """The one large standard cell that brings the cells to a share of the free area, 63% by default."""
    return (share * core_free_area() - 16 * FLOP[0] * FLOP[1]) / BLOCK_HEIGHT


def write_lef(path, share=0.63):
    lines = ["VERSION 5.8 ;"]
    for name in sorted(set(MACRO_TYPES)):
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", f"  SIZE {MACRO_UM} BY {MACRO_UM} ;", f"END {name}"]
    lines += ["MACRO BLOCK_CORE", "  CLASS CORE ;", f"  SIZE {block_width(share):.4f} BY {BLOCK_HEIGHT} ;", "END BLOCK_CORE"]
    lines += ["MACRO SDFH_TEST", "  CLASS CORE ;", f"  SIZE {FLOP[0]} BY {FLOP[1]} ;"]
    for pin, direction in [("CLK", "INPUT"), ("D", "INPUT"), ("SI", "INPUT"), ("SE", "INPUT"), ("QN", "OUTPUT")]:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
    lines += ["END SDFH_TEST", "END LIBRARY", ""]
    path.write_text("\n".join(lines))
    return path


def pin_groups():
    """(name, edge, position along the edge in um, direction) of every signal pin of the rectangle."""
    pins = [("clk", "north", 80.0, "INPUT"), ("rst_n", "north", 84.0, "INPUT")]
    pins += [(f"xi_data[{index}]", "north", 10.0 + 2 * index, "INPUT") for index in range(4)]
    pins += [(f"rx_tdata[{index}]", "north", 110.0 + 2 * index, "INPUT") for index in range(4)]
    pins += [(f"desc_data[{index}]", "south", 10.0 + 2 * index, "OUTPUT") for index in range(4)]
    pins += [(f"pay_data[{index}]", "south", 110.0 + 2 * index, "OUTPUT") for index in range(4)]
    pins += [("reg_clk", "east", 10.0, "INPUT"), ("reg_rst_n", "east", 12.0, "INPUT"), ("reg_addr[0]", "east", 14.0, "INPUT")]
    pins += [(f"scan_in[{index}]", "west", 4.0 + index, "INPUT") for index in range(16)]
    pins += [(f"scan_out[{index}]", "west", 21.0 + index, "OUTPUT") for index in range(16)]
    return pins


def pin_statement(name, edge, along, direction):
    """A pin 0.05 um wide and 0.2 um deep, touching its edge from inside."""
    nm = lambda value: round(value * 1000)  # noqa: E731
    box, origin, layer = {
        "north": ("( -25 -200 ) ( 25 0 )", (along, HEIGHT), "M5"),
        "south": ("( -25 0 ) ( 25 200 )", (along, 0.0), "M5"),
        "east": ("( -200 -25 ) ( 0 25 )", (WIDTH, along), "M4"),
        "west": ("( 0 -25 ) ( 200 25 )", (0.0, along), "M4"),
    }[edge]
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + LAYER {layer} {box} + PLACED ( {nm(origin[0])} {nm(origin[1])} ) N ;")


def write_def(path, die="( 0 0 ) ( 160000 60000 )", moves=None):
    pins = [(name, *(moves or {}).get(name, (edge, along)), direction) for name, edge, along, direction in pin_groups()]
    components = [f"    - u_macro_{index} {master} + PLACED ( {round((4.5 + 8.5 * index) * 1000)} {round(MACRO_Y * 1000)} ) N ;"
                  for index, master in enumerate(MACRO_TYPES)]
    components.append("    - u_block BLOCK_CORE + PLACED ( 5000 3000 ) N ;")
    components += [f"    - u_flop_{index} SDFH_TEST + PLACED ( {5000 + 3000 * index} 52000 ) N ;" for index in range(16)]
    nets = []
    for index in range(16):
        clock = "reg_clk" if index == 15 else "clk"
        nets += [f"    - scan_in[{index}] ( PIN scan_in[{index}] ) ( u_flop_{index} SI ) ;",
                 f"    - scan_out[{index}] ( u_flop_{index} QN ) ( PIN scan_out[{index}] ) ;"]
        nets.append(f"    - {clock}_{index} ( PIN {clock} ) ( u_flop_{index} CLK ) ;")
    text = ["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA {die} ;",
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            f"PINS {len(pins)} ;", *(pin_statement(*pin) for pin in pins), "END PINS",
            f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    path.write_text("\n".join(text))
    return path


def write_configs(tmp_path, plan="PIN_PLAN = rect", die_area=f"0 0 {WIDTH} {HEIGHT}"):
    """A rectangle's settings that take the halo and routing layers from an included base."""
    (tmp_path / "base").mkdir(exist_ok=True)
    (tmp_path / "rect").mkdir(exist_ok=True)
    (tmp_path / "base" / "config.mk").write_text(
        "export MACRO_HALO = 1.0\nexport MAX_ROUTING_LAYER = M7\n"
        "export DIE_AREA = 0 0 268.92 0 268.92 89.64 134.46 89.64 134.46 179.28 0 179.28\n")
    (tmp_path / "rect" / "config.mk").write_text(
        "include $(dir $(DESIGN_CONFIG))../base/config.mk\n\n# FLOORPLAN\n"
        f"export {plan}\nexport DIE_AREA = {die_area}\n"
        f"export CORE_AREA = {MARGIN} {MARGIN} {WIDTH - MARGIN} {HEIGHT - MARGIN}\nexport MACRO_HALO = 2.0\n")
    return tmp_path / "rect" / "config.mk"


def run(tmp_path, layout, config, share=0.63, extra=()):
    result = subprocess.run([sys.executable, str(CHECK), str(layout), "--config", str(config),
                             "--lef", str(write_lef(tmp_path / "t.lef", share)), *extra],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.splitlines()


def items(lines, verdict):
    return {line.split(":")[0].split(" ", 1)[1] for line in lines if line.startswith(verdict + " ")}


# RECTANGLE PLAN
def test_good_rectangle_passes(tmp_path):
    code, lines = run(tmp_path, write_def(tmp_path / "good.def"), write_configs(tmp_path))
    assert code == 0, "\n".join(lines)
    assert lines[-1] == "FLOORPLAN PASS: 40 of 40 items passed"
    assert "PASS rectangle: four corners, no notch" in lines
    assert "PASS pins clk: 1 of 1 on the north edge within 16.00 um of x = 80.00" in lines
    assert "PASS pins reg_*: 3 of 3 on the east edge" in lines
    assert not any(line.startswith(("PASS notch", "FAIL notch")) for line in lines)


@pytest.mark.parametrize("name, moved, item", [
    ("reg_addr[0]", ("north", 40.0), "pins reg_*"),
    ("scan_in[3]", ("south", 60.0), "pins scan_*"),
    ("xi_data[1]", ("west", 50.0), "pins xi_*"),
    ("pay_data[0]", ("east", 30.0), "pins pay_*"),
])
def test_pin_on_the_wrong_edge_fails(tmp_path, name, moved, item):
    code, lines = run(tmp_path, write_def(tmp_path / "moved.def", moves={name: moved}), write_configs(tmp_path))
    assert code == 1 and items(lines, "FAIL") == {item}
    assert any(line.startswith(f"FAIL {item}") and name in line for line in lines)


@pytest.mark.parametrize("name, along", [("clk", 20.0), ("rst_n", 100.0)])
def test_clock_and_reset_off_the_middle_fail(tmp_path, name, along):
    code, lines = run(tmp_path, write_def(tmp_path / "corner.def", moves={name: ("north", along)}), write_configs(tmp_path))
    assert code == 1 and items(lines, "FAIL") == {f"pins {name}"}
    assert f"FAIL pins {name}: 0 of 1 on the north edge within 16.00 um of x = 80.00, not {name} at ({along:.2f}, 59.90)" in lines


def test_pin_outside_every_group_fails(tmp_path):
    layout = write_def(tmp_path / "stray.def")
    layout.write_text(layout.read_text().replace("reg_addr[0]", "test_mode"))
    code, lines = run(tmp_path, layout, write_configs(tmp_path))
    assert code == 1 and "FAIL pin groups: 52 of 53 signal pins in a group with a side, not test_mode" in lines


L_DIE = "( 0 0 ) ( 160000 0 ) ( 160000 50000 ) ( 140000 50000 ) ( 140000 60000 ) ( 0 60000 )"


def test_l_die_against_the_rectangle_fails(tmp_path):
    code, lines = run(tmp_path, write_def(tmp_path / "l.def", die=L_DIE), write_configs(tmp_path))
    assert code == 1
    assert f"FAIL outline: die 160.00 x 60.00 um, but DIE_AREA is 0 0 {WIDTH} {HEIGHT}" in lines
    assert "FAIL rectangle: the die has 6 corners, so it is not a rectangle" in lines


def test_notched_die_fails_even_as_die_area_states(tmp_path):
    config = write_configs(tmp_path, die_area="0 0 160 0 160 50 140 50 140 60 0 60")
    code, lines = run(tmp_path, write_def(tmp_path / "l.def", die=L_DIE), config)
    assert code == 1 and items(lines, "FAIL") == {"rectangle"}
    assert "PASS outline: die 160.00 x 60.00 um, as DIE_AREA states" in lines


def test_unknown_pin_plan_fails(tmp_path):
    code, lines = run(tmp_path, write_def(tmp_path / "good.def"), write_configs(tmp_path, plan="PIN_PLAN = ring"))
    assert code == 1 and lines == [f"FAIL read: {tmp_path}/rect/config.mk sets PIN_PLAN to 'ring', which is none of L, rect"]


# SETTINGS
def test_include_resolves_beside_the_including_file(tmp_path):
    settings = read_settings(write_configs(tmp_path))
    assert settings["MAX_ROUTING_LAYER"] == "M7"  # from the included file
    assert settings["MACRO_HALO"] == "2.0"  # set again after the include
    assert settings["DIE_AREA"] == f"0 0 {WIDTH} {HEIGHT}"
    assert settings["PIN_PLAN"] == "rect"


def test_nested_includes_and_assignment_kinds(tmp_path):
    for folder in ("one", "two", "three"):
        (tmp_path / folder).mkdir()
    (tmp_path / "one" / "config.mk").write_text("A = 1\nB := 1\nC ?= 1\nD = x\n")
    (tmp_path / "two" / "config.mk").write_text("include $(dir $(DESIGN_CONFIG))../one/config.mk\nB = 2\nC ?= 2\nD += y\n")
    (tmp_path / "three" / "config.mk").write_text(
        "include $(dir $(DESIGN_CONFIG))../two/config.mk  # the level below\noverride export A = 3\n")
    assert read_settings(tmp_path / "three" / "config.mk") == {"A": "3", "B": "2", "C": "1", "D": "x y"}


def test_release_3_0_reads_through_its_include(monkeypatch):
    monkeypatch.chdir(ROOT)
    respin, fast = read_settings("respin/config.mk"), read_settings("fast/config.mk")
    assert {name: value for name, value in fast.items() if respin.get(name) != value} == {
        "HOLD_SLACK_MARGIN": "9", "RESPIN_DIR": "$(abspath $(dir $(DESIGN_CONFIG))../respin)"}
    assert "PIN_PLAN" not in fast and fast["MAX_ROUTING_LAYER"] == "M7"


@pytest.mark.parametrize("text, message", [
    ("include $(dir $(DESIGN_CONFIG))../gone/config.mk\n", "the included file"),
    ("include $(LEVEL_DIR)/config.mk\n", "cannot resolve the include"),
    ("ifeq ($(PIN_PLAN),rect)\nA = 1\nendif\n", "cannot read 'ifeq ($(PIN_PLAN),rect)'"),
    ("include $(dir $(DESIGN_CONFIG))config.mk\n", "includes itself"),
])
def test_unread_settings_fail(tmp_path, text, message):
    config = tmp_path / "config.mk"
    config.write_text(text)
    with pytest.raises(ReadError, match=re.escape(message)):
        read_settings(config)


def test_missing_include_fails_the_check(tmp_path):
    config = write_configs(tmp_path)
    (tmp_path / "base" / "config.mk").unlink()
    code, lines = run(tmp_path, write_def(tmp_path / "good.def"), config)
    assert code == 1 and len(lines) == 1
    assert lines[0].startswith("FAIL read:") and "the included file" in lines[0] and "base/config.mk does not exist" in lines[0]


# UTILIZATION LISTED AS OPEN
def pending_file(tmp_path, rows):
    path = tmp_path / "pending"
    path.write_text("# LAYOUT\n" + "".join(f"{row}  reason\n" for row in rows))
    return path


def test_utilization_miss_fails_unless_listed(tmp_path):
    layout, config = write_def(tmp_path / "full.def"), write_configs(tmp_path)
    code, lines = run(tmp_path, layout, config, 0.655, ["--level", "rect", "--pending", str(pending_file(tmp_path, []))])
    assert code == 1 and "utilization" in items(lines, "FAIL")
    code, lines = run(tmp_path, layout, config, 0.655, ["--level", "rect", "--pending", str(pending_file(tmp_path, ["rect_utilization"]))])
    assert code == 0, "\n".join(lines)
    assert any(line.startswith("OPEN utilization: 65.5%") and line.endswith("(listed as rect_utilization)") for line in lines)
    assert lines[-1] == "FLOORPLAN PASS: 39 of 40 items passed, 1 open"


def test_utilization_listed_for_another_level_still_fails(tmp_path):
    code, lines = run(tmp_path, write_def(tmp_path / "full.def"), write_configs(tmp_path), 0.655,
                      ["--level", "fast", "--pending", str(pending_file(tmp_path, ["rect_utilization"]))])
    assert code == 1 and "utilization" in items(lines, "FAIL")


def test_utilization_listed_but_met_fails(tmp_path):
    code, lines = run(tmp_path, write_def(tmp_path / "good.def"), write_configs(tmp_path), 0.63,
                      ["--level", "rect", "--pending", str(pending_file(tmp_path, ["rect_utilization"]))])
    assert code == 1
    assert any(line.startswith("FAIL utilization: 63.0%") and "still lists rect_utilization" in line for line in lines)
