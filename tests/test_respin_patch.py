import difflib
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "respin"))
import power_clocks  # noqa: E402

POWER_PATCH = (ROOT / "respin" / "power.patch").read_text()


def apply(patch_text, folder):
    result = subprocess.run(["patch", "-p1", "--quiet", "--no-backup-if-mismatch", "-d", str(folder)],
                            input=patch_text, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.fixture(scope="module")
def release_1_1(tmp_path_factory):
    folder = tmp_path_factory.mktemp("nvme") / "src"
    folder.mkdir()
    for name in ("rtl", "tb", "macros", "sim"):
        shutil.copytree(ROOT / name, folder / name)
    shutil.copy(ROOT / "design.json", folder)
    apply((ROOT / "eco" / "nvme.patch").read_text(), folder)
    return folder


def respin(release_1_1, tmp_path, patch_text):
    folder = tmp_path / "src"
    shutil.copytree(release_1_1, folder)
    apply(patch_text, folder)
    return power_clocks.check(folder, release_1_1)


def changed(text, old, new, count=1, skip=0):
    """The patch text with count occurrences of old replaced, from the one after the first skip."""
    start = -1
    for _ in range(skip + 1):
        start = text.index(old, start + 1)
    return text[:start] + text[start:].replace(old, new, count)


# RELEASE 2.0
def test_power_patch_gates_every_macro_clock(release_1_1, tmp_path):
    faults, macro_pins = respin(release_1_1, tmp_path, POWER_PATCH)
    assert faults == []
    assert macro_pins == 6


def test_release_1_1_fails(release_1_1):
    faults, _ = power_clocks.check(release_1_1)
    assert len(faults) == 6
    assert all("which no lro_clock_gate drives" in fault for fault in faults)


# BAD PATCHES
def test_macro_left_on_clk_fails(release_1_1, tmp_path):
    # the reorder buffer's read clock, the second two-port macro
    bad = changed(POWER_PATCH, "+      .rclk      (read_clk),", "+      .rclk      (clk),", skip=1)
    faults, _ = respin(release_1_1, tmp_path, bad)
    assert faults == ["lro_sram_2p.sv: lro_sram_2p.u_macro (fakeregfile_128x64) pin rclk is on 'clk', "
                      "which no lro_clock_gate drives"]


def test_gate_on_another_enable_fails(release_1_1, tmp_path):
    bad = changed(POWER_PATCH, "+    .enable    (read),", "+    .enable    (1'b1),")
    faults, _ = respin(release_1_1, tmp_path, bad)
    assert len(faults) == 2
    assert all("enabled by \"1'b1\"" in fault and "ren_in is 'read'" in fault for fault in faults)


def test_scan_enable_left_open_fails(release_1_1, tmp_path):
    bad = changed(POWER_PATCH, "+      .scan_en    (scan_en),", "+      .scan_en    (),", count=2)
    faults, _ = respin(release_1_1, tmp_path, bad)
    assert faults == ["lro_lookup.sv: lro_lookup.u_tag (lro_sram_1p) has scan_en on '', not scan_en",
                      "lro_lookup.sv: lro_lookup.u_state (lro_sram_1p) has scan_en on '', not scan_en"]


def test_patch_that_edits_the_testbench_fails(release_1_1, tmp_path):
    old = (release_1_1 / "tb" / "run.sh").read_text().splitlines(keepends=True)
    new = [line.replace("timeout 120", "timeout 240") for line in old]
    hunk = "".join(difflib.unified_diff(old, new, "a/tb/run.sh", "b/tb/run.sh"))
    assert hunk
    faults, _ = respin(release_1_1, tmp_path, POWER_PATCH + hunk)
    assert faults == ["tb/run.sh differs from the reference copy"]


def test_copy_without_macros_fails(tmp_path):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "tb").mkdir()
    faults, macro_pins = power_clocks.check(tmp_path, tmp_path)
    assert macro_pins == 0
    assert faults == [f"no macro clock connection found under {tmp_path / 'rtl'}",
                      f"no testbench file under {tmp_path / 'tb'}"]
