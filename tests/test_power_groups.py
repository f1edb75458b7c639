# ============================================================================
#  test_power_groups.py    Checks of the power table (flow/power_groups.py)
# ============================================================================

# The small case holds one two-port SRAM, a root mux, a regional gate, a
# clock buffer, one register and two other cells. The layout tool's part is
# given by its tables in cells/, so the tool is not run. The script runs from
# a checkout of its own, so that its header does not follow this one's state.

import json
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "power_groups"
SCRIPTS = ["power_groups.py", "power_groups.tcl"]
GIT = ["git", "-c", "user.name=test", "-c", "user.email=test@localhost", "-c", "commit.gpgsign=false"]


def git(folder, *words):
    environment = {name: value for name, value in os.environ.items() if not name.startswith("GIT_")}
    subprocess.run(GIT + ["-C", str(folder), *words], env=environment, check=True, capture_output=True)


@pytest.fixture
def case(tmp_path):
    checkout = tmp_path / "checkout"
    (checkout / "flow").mkdir(parents=True)
    for name in SCRIPTS:
        shutil.copy(ROOT / "flow" / name, checkout / "flow" / name)
    (checkout / ".gitignore").write_text("__pycache__/\n")
    shutil.copytree(CASE, checkout / "case")
    git(checkout, "init", "-q")
    git(checkout, "add", "-A")
    git(checkout, "commit", "-q", "-m", "case")
    return checkout / "case"


def run(case, *extra, clean=True, **settings):
    """Run the script, after committing the case's changes unless clean is
    false."""
    if clean:
        git(case.parent, "add", "-A")
        git(case.parent, "commit", "-q", "--allow-empty", "-m", "change")
    environment = dict(os.environ, SRAM_LIBS=str(case / "sram.lib"), PYTHONDONTWRITEBYTECODE="1", **settings)
    script = case.parent / "flow" / "power_groups.py"
    given = extra or ("--cells", str(case / "cells"), "--run", "T1")
    return subprocess.run([sys.executable, str(script), str(case / "signoff"), str(case / "limits.toml"),
                           str(case.parent.parent / "out"), *given],
                          env=environment, capture_output=True, text=True, timeout=60)


def table(case, name):
    return (case.parent.parent / "out" / name).read_text()


def stamp(case, name):
    return " ".join(table(case, name).split("\n\n")[0].split())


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
    groups = table(case, "power_groups.rst")
    assert "SRAM clock pins, energy of the views     1   4.000" in groups
    assert "Register clock pins                      1   0.004" in groups
    assert "+0.0000" in groups
    # 10 pJ an edge, 2 edges at 100 MHz, access 10% and 25%
    ports = table(case, "sram_clock_pins.rst")
    assert "u_mem 64x32 0       200.00    10.00  2.000       0.200     1.800" in ports
    assert "Total                                4.000       0.700     3.300" in ports
    summary = table(case, "sram_gating.rst")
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


def test_activity_cut_before_the_closing_loop_fails(case):
    path = case / "signoff" / "activity" / "activity.tcl"
    path.write_text(path.read_text().split("foreach")[0])
    assert failed(run(case), "ends before the closing loop")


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
    assert failed(run(case, "--layout-command", "false", "--run", "T1", **views), "layout tool exited with 1")


# ----------------------------------------------------------------------------
#  Headers
# ----------------------------------------------------------------------------

def commit_of(case):
    return subprocess.run(["git", "-C", str(case.parent), "rev-parse", "--short=7", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()


def test_header_names_run_commit_and_relative_input(case):
    assert run(case).returncode == 0
    expected = f".. Generated by flow/power_groups.py from case/signoff of run T1 at commit {commit_of(case)}."
    for name in ("power_groups.rst", "sram_clock_pins.rst", "sram_gating.rst"):
        assert stamp(case, name) == expected
        assert str(case.parent) not in table(case, name)


def test_run_without_a_name_fails(case):
    assert failed(run(case, "--cells", str(case / "cells")), "give --run")


def test_changed_checkout_fails_without_the_option(case):
    script = case.parent / "flow" / "power_groups.py"
    script.write_text(script.read_text() + "\n")
    (case / "notes.txt").write_text("untracked\n")
    assert failed(run(case, clean=False), "differs from commit")
    assert not (case.parent.parent / "out" / "power_groups.rst").exists()


def test_changed_checkout_with_the_option_lists_the_files(case):
    script = case.parent / "flow" / "power_groups.py"
    script.write_text(script.read_text() + "\n")
    (case / "notes.txt").write_text("untracked\n")
    result = run(case, "--cells", str(case / "cells"), "--run", "T1", "--allow-changes", clean=False)
    assert result.returncode == 0, result.stderr
    assert stamp(case, "power_groups.rst").endswith(
        f"at commit {commit_of(case)}, with uncommitted changes to case/notes.txt, flow/power_groups.py.")


def test_input_outside_the_checkout_needs_the_build_folder(tmp_path, case):
    build = tmp_path / "elsewhere"
    shutil.copytree(case / "signoff", build / "signoff" / "top")
    outside = [sys.executable, str(case.parent / "flow" / "power_groups.py"), str(build / "signoff" / "top"),
               str(case / "limits.toml"), str(tmp_path / "out"), "--cells", str(case / "cells"), "--run", "T1"]
    environment = dict(os.environ, SRAM_LIBS=str(case / "sram.lib"), PYTHONDONTWRITEBYTECODE="1")
    result = subprocess.run(outside, env=environment, capture_output=True, text=True, timeout=60)
    assert failed(result, "lies outside the checkout")
    result = subprocess.run(outside + ["--build-dir", str(build)], env=environment, capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    assert "from build/signoff/top of run T1" in stamp(case, "power_groups.rst")


# ----------------------------------------------------------------------------
#  Register-level gates
# ----------------------------------------------------------------------------

# A gate inside the write buffer and its tree copy, each 3 uW internal and
# 2 uW of switching, and a copy of the regional gate, which stays a regional
# gate. The 16 uW are added to power_mw, so the sum must close as before.
GATES = [("u_wbuf.g_entry[3].u_gate_entry.u_cell", "3e-06\t2e-06\t1e-10\t5.0001e-06"),
         ("u_wbuf.g_entry[3].u_gate_entry.u_cell_copy1", "3e-06\t2e-06\t1e-10\t5.0001e-06"),
         ("u_clocks.u_gate_bank0.u_cell_copy1", "4e-06\t2e-06\t1e-10\t6.0001e-06")]


def add_gates(case):
    cells = case / "cells" / "clock_cells.tsv"
    instances = case / "signoff" / "power" / "instances.tsv"
    for name, power in GATES:
        cells.write_text(cells.read_text() + f"{name}\tsky130_fd_sc_hd__sdlclkp_4\t1\n")
        instances.write_text(instances.read_text() + f"{name}\tsky130_fd_sc_hd__sdlclkp_4\t{power}\n")
    set_figure(case, "power_mw", 9.1291006 + 0.0160003)
    set_figure(case, "leakage_power_mw", 0.0100009)


def test_register_level_gates_have_a_row_of_their_own(case):
    add_gates(case)
    result = run(case)
    assert result.returncode == 0, result.stderr
    groups = table(case, "power_groups.rst")
    assert "  regional gates                         2   0.020" in groups
    assert "  register-level gates                   2   0.010" in groups
    assert "Register clock pins                      1   0.004" in groups
    assert "+0.0000" in groups


def test_register_level_gates_row_is_zero_without_gates(case):
    assert run(case).returncode == 0
    assert "  register-level gates                   0   0.000     0.0" in table(case, "power_groups.rst")
