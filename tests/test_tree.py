# ============================================================================
#  test_tree.py    Checks of the clock tree planner (flow/tree.py)
# ============================================================================

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
TREE = ROOT / "flow" / "tree.py"
CASES = ROOT / "tests" / "cases" / "tree"

# Leaf weight, leaf span, fanout, gate fanout, macro weight and clearance
WIDE = ["24", "160", "8", "4", "4", "25"]
DEEP = ["6", "60", "3", "2", "4", "25"]


def plan(sinks, arguments, folder):
    output = folder / "plan.tcl"
    run = subprocess.run([sys.executable, str(TREE), str(sinks), str(output)] + arguments,
                         capture_output=True, text=True)
    return run, output.read_text() if output.exists() else ""


def levels_of(text):
    """Levels of a plan as (kind, [(buffer, [loads])])."""
    levels = []
    for line in text.splitlines():
        level = re.match(r"^    \{(\w+) \{$", line)
        entry = re.match(r"^        \{(\S+) \{\S+ \S+\} \{([^}]*)\}\}$", line)
        if level:
            levels.append((level.group(1), []))
        elif entry:
            levels[-1][1].append((entry.group(1), entry.group(2).split()))
    return levels


def sink_kinds(path):
    kinds = {}
    for line in path.read_text().splitlines():
        word = line.split()
        if word and word[0] == "sink":
            kinds[word[1]] = word[4]
    return kinds


# ----------------------------------------------------------------------------
#  Trees without port gates
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name, arguments", [("wide", WIDE), ("deep", DEEP)])
def test_plan_without_port_gates_is_unchanged(tmp_path, name, arguments):
    run, text = plan(CASES / "plain.txt", arguments, tmp_path)
    assert run.returncode == 0, run.stderr
    reference = (CASES / f"plain_{name}.tcl").read_text().split("\n", 1)[1]
    assert text == reference
    assert "port gates" not in run.stdout


# ----------------------------------------------------------------------------
#  Port gates above the leaves
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("arguments, above", [(WIDE, "root"), (DEEP, "mid1")])
def test_port_gates_hang_on_the_level_above_the_leaves(tmp_path, arguments, above):
    sinks = CASES / "port_gates.txt"
    kinds = sink_kinds(sinks)
    gates = {index for index, kind in kinds.items() if kind == "port_gate"}
    run, text = plan(sinks, arguments, tmp_path)
    assert run.returncode == 0, run.stderr
    assert f"{len(gates)} port gates on {above}" in run.stdout
    levels = levels_of(text)
    assert levels[0][0] == "leaf" and levels[1][0] == above

    leaf_loads = [load for _, loads in levels[0][1] for load in loads]
    assert sorted(leaf_loads, key=int) == sorted((index for index in kinds if index not in gates), key=int)

    # Above the leaves a number is a sink, and only port gates are sinks there.
    numbers = [load for _, level in levels[1:] for _, loads in level for load in loads if load.isdigit()]
    assert sorted(numbers) == sorted(gates)
    assert not any(load.isdigit() for _, level in levels[2:] for _, loads in level for load in loads)

    # Every buffer of a level is a load of the level above it, once.
    for (_, lower), (_, upper) in zip(levels, levels[1:]):
        names = sorted(load for _, loads in upper for load in loads if not load.isdigit())
        assert names == sorted(buffer for buffer, _ in lower)


def test_port_gates_within_the_gate_fanout_stay_on_the_gate(tmp_path):
    run, text = plan(CASES / "few.txt", WIDE, tmp_path)
    assert run.returncode == 0, run.stderr
    assert "2 port gates on the regional gate" in run.stdout
    levels = levels_of(text)
    assert [kind for kind, _ in levels] == ["leaf"]
    assert not {"40", "41"} & {load for _, loads in levels[0][1] for load in loads}


def test_port_gates_count_against_the_gate_fanout(tmp_path):
    # Two leaves fit a gate fanout of 3, two leaves and two port gates do not.
    run, text = plan(CASES / "few.txt", WIDE[:3] + ["3"] + WIDE[4:], tmp_path)
    assert run.returncode == 0, run.stderr
    levels = levels_of(text)
    assert [kind for kind, _ in levels] == ["leaf", "root"]
    assert sorted(levels[1][1][0][1]) == ["40", "41", "wbuf_leaf_0", "wbuf_leaf_1"]


def test_unknown_sink_kind_fails(tmp_path):
    run, _ = plan(CASES / "unknown_kind.txt", WIDE, tmp_path)
    assert run.returncode != 0
    assert "unknown kind gate" in run.stderr


# ----------------------------------------------------------------------------
#  Far port gates
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("arguments", [WIDE, DEEP])
def test_far_port_gates_take_a_top_buffer_each(tmp_path, arguments):
    sinks = CASES / "far_port_gates.txt"
    far = {index for index, kind in sink_kinds(sinks).items() if kind == "far_port_gate"}
    run, text = plan(sinks, arguments, tmp_path)
    assert run.returncode == 0, run.stderr
    assert f"{len(far)} far port gates on buffers of their own" in run.stdout
    levels = levels_of(text)
    top_kind, top = levels[-1]
    assert top_kind == "root"
    own = [loads for buffer, loads in top if "_far_" in buffer]
    assert sorted(load for loads in own for load in loads) == sorted(far)
    assert all(len(loads) == 1 for loads in own)
    assert not any(load in far for _, level in levels for buffer, loads in level
                   if "_far_" not in buffer for load in loads)


# ----------------------------------------------------------------------------
#  Span of the mid levels
# ----------------------------------------------------------------------------

def mid_spans(text, sinks):
    """Largest side of the box around each mid buffer's loads."""
    places = {}
    for line in sinks.read_text().splitlines():
        word = line.split()
        if word and word[0] == "sink":
            places[word[1]] = (float(word[2]), float(word[3]))
    for name, x, y in re.findall(r"\{(\S+) \{(\S+) (\S+)\} \{", text):
        places[name] = (float(x), float(y))
    spans = {}
    for kind, level in levels_of(text):
        if not kind.startswith("mid"):
            continue
        for buffer, loads in level:
            xs = [places[load][0] for load in loads]
            ys = [places[load][1] for load in loads]
            spans[buffer] = max(max(xs) - min(xs), max(ys) - min(ys))
    return spans


@pytest.mark.parametrize("name, arguments", [("wide", WIDE), ("deep", DEEP)])
def test_plan_with_a_wide_mid_span_is_unchanged(tmp_path, name, arguments):
    run, text = plan(CASES / "plain.txt", arguments + ["100000"], tmp_path)
    assert run.returncode == 0, run.stderr
    assert text == (CASES / f"plain_{name}.tcl").read_text().split("\n", 1)[1]


def test_cache_mids_of_run_s13_are_held_to_the_span(tmp_path):
    sinks = CASES / "cache_s13.txt"
    run, text = plan(sinks, WIDE, tmp_path)
    assert run.returncode == 0, run.stderr
    assert max(mid_spans(text, sinks).values()) > 700
    run, text = plan(sinks, WIDE + ["400"], tmp_path)
    assert run.returncode == 0, run.stderr
    spans = mid_spans(text, sinks)
    assert max(spans.values()) <= 400
    levels = levels_of(text)
    assert [kind for kind, _ in levels] == ["leaf", "mid1", "root"]
    gates = [index for index, kind in sink_kinds(sinks).items() if kind == "port_gate"]
    assert sorted(load for _, loads in levels[1][1] for load in loads) == \
        sorted([buffer for buffer, _ in levels[0][1]] + gates)
