# ============================================================================
#  test_clock_report.py    Gate and skew checks of the clock report
# ============================================================================

import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
REPORT = ROOT / "flow" / "clock_report.py"
CASE = ROOT / "tests" / "cases" / "clock_report"
GATED = CASE / "register_gates"


def report(tmp_path, replace=None, remove=None, gated=False):
    """Run the report on the measured case, with one file replaced or removed.
    A gated case has register-level gates in the write buffer, cache and
    register file, one of them with a copy."""
    folder = tmp_path / "clocks"
    shutil.copytree(CASE, folder)
    if gated:
        for source in GATED.glob("*.csv"):
            if not source.name.startswith("bad_"):
                shutil.copy(source, folder / source.name)
    if replace:
        source, target = replace
        shutil.copy(CASE / source, folder / target)
    if remove:
        (folder / remove).unlink()
    # The corners are named "slow" and "fast" here; make exports the library names that the
    # report would otherwise print in their place.
    environment = {name: value for name, value in os.environ.items() if name not in ("LIB_SLOW", "LIB_FAST")}
    run = subprocess.run([sys.executable, str(REPORT), str(folder), "--tap-plan", str(CASE / "taps.tcl"),
                          "--table", str(tmp_path / "table.rst")], capture_output=True, text=True,
                         env=environment)
    misses = [line[6:] for line in run.stdout.splitlines() if line.startswith("MISS")]
    return run, misses


def test_measured_case_passes_and_lists_24_port_gates(tmp_path):
    run, misses = report(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    assert misses == []
    table = (tmp_path / "table.rst").read_text()
    section = table[table.index("port gate of its own"):]
    assert sum(1 for line in section.splitlines() if line.startswith("u_") and ".u_gate" in line) == 24
    assert "u_cache.u_tag1.u_gate1.u_cell    u_cache.u_tag1.u_macro/clk1" in section


@pytest.mark.parametrize("source, target, expected", [
    ("bad_slow_23_gates.csv", "port_gates_slow.csv", [
        "slow: 23 port gates found, 24 expected", "the same port gates at both corners"]),
    ("bad_slow_25_gates.csv", "port_gates_slow.csv", [
        "slow: 25 port gates found, 24 expected",
        "slow: every port gate drives its own port's SRAM clock pin alone (1 not, u_cache.u_tag0.u_gate1.u_cell_1)",
        "the same port gates at both corners"]),
    ("bad_slow_setup.csv", "port_gates_slow.csv", [
        "slow: port gate enable setup slack >= 0 (worst -0.042 ns at u_bank1.u_way1_hi.u_gate1.u_cell, 1 negative)"]),
    ("bad_fast_hold.csv", "port_gates_fast.csv", [
        "fast: port gate enable hold slack >= 0 (worst -0.013 ns at u_cache.u_tag1.u_gate0.u_cell, 1 negative)"]),
    ("bad_slow_wiring.csv", "port_gates_slow.csv", [
        "slow: every port gate lies below a regional gate (1 not, u_bank0.u_way1_lo.u_gate0.u_cell)",
        "slow: every port gate drives its own port's SRAM clock pin alone "
        "(2 not, u_wbuf.u_data_hi.u_gate0.u_cell u_wbuf.u_data_hi.u_gate1.u_cell)"]),
])
def test_bad_port_gates_fail(tmp_path, source, target, expected):
    run, misses = report(tmp_path, replace=(source, target))
    assert run.returncode == 1
    assert misses == expected


def test_unread_port_gate_rows_fail(tmp_path):
    run, misses = report(tmp_path, replace=("bad_fast_unread.csv", "port_gates_fast.csv"))
    assert run.returncode == 1
    assert misses[0].startswith("fast: every port gate row is read (2 not, line 3: untimed value INF; line 24:")
    assert "fast: 22 port gates found, 24 expected" in misses


def test_missing_port_gate_section_fails(tmp_path):
    run, misses = report(tmp_path, remove="port_gates_fast.csv")
    assert run.returncode == 1
    assert misses[0].startswith("fast: port gates not measured")
    assert "fast: 0 port gates found, 24 expected" in misses
    assert "fast: port gate enable setup slack >= 0 (no port gate read, 0 negative)" in misses


# ----------------------------------------------------------------------------
#  Skew with on-chip variation
# ----------------------------------------------------------------------------

def test_measured_case_gives_the_worst_pair_and_its_common_pin(tmp_path):
    run, misses = report(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    lines = run.stdout.splitlines()
    at = lines.index("pass  slow: clk_mem skew with on-chip variation 0.220 ns <= 0.6 ns")
    assert lines[at + 1:at + 4] == [
        "      late 3.5700 ns at u_flashseq_flop_1/CLK (flashseq)",
        "      early 3.2500 ns at u_cache.u_tag0.u_macro/clk0 (cache)",
        "      common pin u_clocks.u_mux_mem.u_cell/X, late less early there 0.1000 ns"]
    table = (tmp_path / "table.rst").read_text()
    assert "clk_mem skew with on-chip variation   0.6   0.22" in table


def test_early_pin_fails_the_skew_limit(tmp_path):
    # One ramseq register 0.6 ns early: 3.57 late less 2.80 early less the
    # root mux's 0.10 is 0.67 ns; inside ramseq the pair shares the leaf
    # (credit 0.25), so 3.55 less 2.80 less 0.25 is 0.50 ns.
    run, misses = report(tmp_path, replace=("bad_slow_skew.csv", "arrivals_slow.csv"))
    assert run.returncode == 1
    assert misses == ["slow: clk_mem skew with on-chip variation 0.670 ns <= 0.6 ns"]
    row = next(line for line in run.stdout.splitlines() if line.startswith("ramseq "))
    assert row.split()[6] == "0.500"


def test_early_rck_pin_fails_the_rck_limit(tmp_path):
    run, misses = report(tmp_path, replace=("bad_slow_rck_skew.csv", "arrivals_slow.csv"))
    assert run.returncode == 1
    assert misses == ["slow: rck_ram skew with on-chip variation 0.520 ns <= 0.5 ns"]


def test_broken_tree_fails(tmp_path):
    run, misses = report(tmp_path, replace=("bad_slow_tree.csv", "tree_slow.csv"))
    assert run.returncode == 1
    assert misses[0] == ("slow: every clock tree output pin hangs from a clock port (4 not, "
                         "u_wbuf.u_data_hi.u_gate0.u_cell/GCLK u_wbuf.u_data_hi.u_gate1.u_cell/GCLK "
                         "u_wbuf.u_data_lo.u_gate0.u_cell/GCLK)")
    assert misses[1] == ("slow: every clk_mem clock pin's driver is in the clock tree (2 not, "
                         "u_wbuf_flop_0/CLK u_wbuf_flop_1/CLK)")


def test_missing_tree_fails(tmp_path):
    run, misses = report(tmp_path, remove="tree_fast.csv")
    assert run.returncode == 1
    assert misses[0].startswith("fast corner has no measurement")


# ----------------------------------------------------------------------------
#  Register-level gates
# ----------------------------------------------------------------------------

WBUF_GATE = "u_wbuf.g_entry[3].u_gate_entry.u_cell"


def test_gated_case_passes_and_counts_the_gates_by_region(tmp_path):
    run, misses = report(tmp_path, gated=True)
    assert run.returncode == 0, run.stdout + run.stderr
    assert misses == []
    lines = run.stdout.splitlines()
    at = lines.index("Register-level gates by region: gates, copies and the registers behind them")
    assert [line.split() for line in lines[at + 2:at + 6]] == [
        ["ports", "1", "0", "2"], ["cache", "1", "0", "2"], ["wbuf", "1", "1", "4"], ["all", "3", "1", "8"]]
    assert "pass  slow: 4 register-level gates found by the clock walk, 4 in the database" in lines
    assert ("pass  fast: register-level gate enable hold slack >= 0 "
            f"(worst 0.100 ns at {WBUF_GATE}, 0 negative)") in lines
    # Registers behind a register-level gate stay in their regional gate's region.
    assert "pass  clk_mem flops behind a regional gate 22 of 23 = 95.7% >= 90%" in lines
    assert "info  clk_mem flops behind a register-level gate 8 of 23 = 34.8%" in lines
    wbuf = next(line for line in lines if line.startswith("slow   wbuf "))
    assert wbuf.split()[2:4] == ["6", "4"]
    table = (tmp_path / "table.rst").read_text()
    assert "wbuf        1     1      4" in table
    assert f"slow   +0.80 {WBUF_GATE} +0.28 {WBUF_GATE}" in table


def test_case_without_register_level_gates_says_so(tmp_path):
    run, misses = report(tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    lines = run.stdout.splitlines()
    assert "pass  slow: 0 register-level gates found by the clock walk, 0 in the database" in lines
    assert ("pass  fast: register-level gate enable setup slack >= 0 "
            "(no register-level gate, none in the database, 0 negative)") in lines
    assert "The database contains no register-level gates." in (tmp_path / "table.rst").read_text()


def test_negative_enable_setup_fails(tmp_path):
    run, misses = report(tmp_path, gated=True, replace=("register_gates/bad_slow_setup.csv",
                                                        "register_gates_slow.csv"))
    assert run.returncode == 1
    assert misses == [
        f"slow: register-level gate enable setup slack >= 0 (worst -0.035 ns at {WBUF_GATE}_copy1, 1 negative)"]


def test_gate_count_apart_from_the_database_fails(tmp_path):
    run, misses = report(tmp_path, gated=True, replace=("register_gates/bad_slow_cells.csv",
                                                        "register_gate_cells_slow.csv"))
    assert run.returncode == 1
    assert misses == ["slow: 4 register-level gates found by the clock walk, 5 in the database "
                      "(1 not in both, u_regs.g_region[6].u_gate_region.u_cell)"]


def test_unread_register_gate_row_fails(tmp_path):
    run, misses = report(tmp_path, gated=True, replace=("register_gates/bad_fast_unread.csv",
                                                        "register_gates_fast.csv"))
    assert run.returncode == 1
    assert misses == [
        "fast: every register-level gate row is read (1 not, line 3: untimed value INF)",
        "fast: 3 register-level gates found by the clock walk, 4 in the database "
        "(1 not in both, u_regs.g_region[7].u_gate_region.u_cell)",
        "fast: 6 registers behind register-level gates in the gate table, 8 in the arrivals",
        "the same register-level gates at both corners"]


@pytest.mark.parametrize("gated, remove, expected", [
    (True, "register_gates_fast.csv", [
        "fast: register-level gates not measured",
        "fast: 0 register-level gates found by the clock walk, 4 in the database",
        "fast: register-level gate enable setup slack >= 0 (no register-level gate read, 0 negative)"]),
    (False, "register_gate_cells_slow.csv", [
        "slow: 0 register-level gates found by the clock walk, none counted in the database",
        "slow: register-level gate enable setup slack >= 0 (no register-level gate read, 0 negative)"]),
])
def test_missing_register_gate_section_fails(tmp_path, gated, remove, expected):
    run, misses = report(tmp_path, gated=gated, remove=remove)
    assert run.returncode == 1
    for text in expected:
        assert any(miss.startswith(text) for miss in misses), (text, misses)
