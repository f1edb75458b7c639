# ============================================================================
#  test_merge_gate_copies.py    The merged netlists of the routed equivalence
# ============================================================================
# flow/merge_gate_copies.py writes the middle netlists of the routed
# equivalence: each copy of a clock gate, and each gate of a group that
# synthesis gave one enable, test enable and clock, is merged into one gate.
# These cases check what it merges and that it stops where the proof would
# say less than it claims.

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "merge_gate_copies.py"
CASE = ROOT / "tests" / "cases" / "merge_gates"


def merge(netlist, out, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), str(out), *options],
                          capture_output=True, text=True)


def gates(text):
    return re.findall(r"^\s*sky130_fd_sc_hd__sdlclkp_4\s+(\\\S+|\w+)", text, re.MULTILINE)


def test_copies_and_groups_are_merged(tmp_path):
    out = tmp_path / "merged.v"
    run = merge(CASE / "routed.v", out, "--groups", CASE / "synth.v")
    assert run.returncode == 0, run.stderr
    text = out.read_text()
    assert [name.lstrip("\\") for name in gates(text)] == ["u_a.g[0].u_cell", "u_b"]
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.MULTILINE)
    assert sorted(assigns) == [("g1", "g0"), ("g2_copy1", "g2")]
    # The registers keep their pins: only gates go.
    assert text.count("sky130_fd_sc_hd__dfxtp_1") == 4
    assert text.startswith("// generated-by: flow/merge_gate_copies.py")


def test_copies_alone_without_groups(tmp_path):
    out = tmp_path / "merged.v"
    run = merge(CASE / "routed.v", out)
    assert run.returncode == 0, run.stderr
    assert len(gates(out.read_text())) == 3


def test_synthesized_netlist_merges_its_group(tmp_path):
    out = tmp_path / "merged.v"
    run = merge(CASE / "synth.v", out, "--groups", CASE / "synth.v")
    assert run.returncode == 0, run.stderr
    assert len(gates(out.read_text())) == 2


def test_copy_without_its_gate_fails(tmp_path):
    run = merge(CASE / "routed_lost_gate.v", tmp_path / "merged.v", "--groups", CASE / "synth.v")
    assert run.returncode == 1
    assert "u_b_copy1 goes into u_b, which the netlist lacks" in run.stderr


def test_nothing_to_merge_fails(tmp_path):
    run = merge(CASE / "synth.v", tmp_path / "merged.v")
    assert run.returncode == 1
    assert "nothing to merge" in run.stderr


def test_groups_from_a_netlist_with_copies_fail(tmp_path):
    run = merge(CASE / "routed.v", tmp_path / "merged.v", "--groups", CASE / "routed.v")
    assert run.returncode == 1
    assert "holds a copy" in run.stderr
