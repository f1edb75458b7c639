# ============================================================================
#  test_power_groups.py    Checks of the power table (flow/power_groups.py)
# ============================================================================

# The small case holds one two-port SRAM, a root mux, a regional gate, a
# clock buffer, one register and two other cells. The layout tool's part is
# given by its tables in cells/, so the tool is not run.

import json
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "power_groups"
SCRIPT = ROOT / "flow" / "power_groups.py"


@pytest.fixture
def case(tmp_path):
    shutil.copytree(CASE, tmp_path / "case")
    return tmp_path / "case"


def run(case, *extra, **settings):
    environment = dict(os.environ, SRAM_LIBS=str(case / "sram.lib"), **settings)
    return subprocess.run([sys.executable, str(SCRIPT), str(case / "signoff"), str(case / "limits.toml"),
                           str(case / "out"), *(extra or ("--cells", str(case / "cells")))],
                          env=environment, capture_output=True, text=True, timeout=60)


def failed(result, words):
    lines = result.stderr.strip().splitlines()
    return result.returncode != 0 and len(lines) == 1 and words in lines[0]


def set_figure(case, name, value):
    path = case / "signoff" / "report.json"
    report = json.loads(path.read_text())
    if value is None:
        del report["figures"][name]
    else:
        report["figures"][name] = value
    path.write_text(json.dumps(report))


def test_case_closes_and_gives_the_expected_saving(case):
    result = run(case)
    assert result.returncode == 0, result.stderr
    groups = (case / "out" / "power_groups.rst").read_text()
    assert "SRAM clock pins, energy of the views     1   4.000" in groups
    assert "Register clock pins                      1   0.004" in groups
    assert "+0.0000" in groups
    # 10 pJ an edge, 2 edges at 100 MHz, access 10% and 25%
    ports = (case / "out" / "sram_clock_pins.rst").read_text()
    assert "u_mem 64x32 0       200.00    10.00  2.000       0.200     1.800" in ports
    assert "Total                                4.000       0.700     3.300" in ports
    summary = (case / "out" / "sram_gating.rst").read_text()
    assert "Expected power_mw before the port gates 5.829" in summary


@pytest.mark.parametrize("part", ["layout/final.odb", "parasitics/tt_025C_1v80.spef",
                                  "activity/activity.tcl", "power/instances.tsv", "report.json"])
def test_missing_input_fails(case, part):
    (case / "signoff" / part).unlink()
    assert failed(run(case), "missing input")


def test_missing_layout_table_fails(case):
    (case / "cells" / "registers.tsv").unlink()
    assert failed(run(case), "missing input")


def test_unparsed_activity_line_fails(case):
    path = case / "signoff" / "activity" / "activity.tcl"
    lines = path.read_text().splitlines()
    lines.insert(3, "set ::so::activity(clkbuf_leaf_0.A) 1.8e+08")
    path.write_text("\n".join(lines) + "\n")
    assert failed(run(case), "activity.tcl:4: line not understood")


def test_activity_after_the_closing_loop_fails(case):
    path = case / "signoff" / "activity" / "activity.tcl"
    path.write_text(path.read_text() + 'set "::so::activity(clkbuf_leaf_0.A)" {1.8e+08 0.45}\n')
    assert failed(run(case), "value after the closing loop")


@pytest.mark.parametrize("offset, closes", [(0.05, True), (-0.09, True), (0.15, False), (-0.2, False)])
def test_sum_must_close_on_power_mw(case, offset, closes):
    set_figure(case, "power_mw", 9.1291006 + offset)
    result = run(case)
    if closes:
        assert result.returncode == 0, result.stderr
    else:
        assert failed(result, "from power_mw")


@pytest.mark.parametrize("figure", ["power_mw", "macro_power_mw", "workload_ns", "period_clk_mem_ns"])
def test_missing_report_figure_fails(case, figure):
    set_figure(case, figure, None)
    assert failed(run(case), f"no figure {figure}")


def test_sram_power_beyond_its_clock_pins_fails(case):
    path = case / "signoff" / "power" / "instances.tsv"
    path.write_text(path.read_text().replace("test_sram_32x64_8\t0.004\t", "test_sram_32x64_8\t0.0042\t"))
    assert failed(run(case), "is not its clock pins'")


def test_macro_without_a_limits_figure_fails(case):
    path = case / "limits.toml"
    path.write_text(path.read_text().replace("test_sram_32x64_8 = 5.0", "other_sram = 5.0"))
    assert failed(run(case), "no [power.macro_mw] figure")


def test_bad_instance_line_fails(case):
    path = case / "signoff" / "power" / "instances.tsv"
    path.write_text(path.read_text() + "u_ctrl._08_\tsky130_fd_sc_hd__inv_1\t1e-06\tnan?\t1e-10\t1e-06\n")
    assert failed(run(case), "is not a number")


def test_without_the_layout_tool_or_its_tables_fails(case):
    assert failed(run(case, "--run", "case"), "give --layout-command or --cells")


def test_layout_tool_that_fails_is_reported(case):
    views = {name: "unused" for name in ("POWER_LIB", "TECH_LEF", "SC_LEF", "SRAM_LEFS")}
    assert failed(run(case, "--layout-command", "false", **views), "layout tool exited with 1")
