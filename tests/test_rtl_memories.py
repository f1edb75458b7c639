# ============================================================================
#  test_rtl_memories.py    The RTL reads without memory cells
# ============================================================================
# The RTL holds no memory of its own: the SRAMs are macros and every other
# store is registers. A reader that meets an array written on several
# clocks and read at a variable index keeps it as a memory cell ($mem_v2),
# which no cell library holds, so equivalence and mutant runs on the RTL
# cannot use it (release 2.2's first candidate, run S17). This reads the
# RTL with Yosys's SystemVerilog reader and fails on any memory cell left
# after memory mapping.

import json
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "rtl_read"


def memories(files, top, tmp_path):
    """Memory cells that a read of files keeps, as 'module/name' strings."""
    yosys = shutil.which("yosys")
    if yosys is None:
        pytest.fail("yosys is not on PATH; the RTL memory test cannot run")
    listing = tmp_path / "memories.txt"
    script = (f"read_slang --top {top} --single-unit --ignore-assertions "
              f"{' '.join(str(name) for name in files)} {CASE / 'cells.v'}; "
              f"hierarchy -top {top}; proc -norom; flatten; memory_collect; memory_map; "
              f"tee -q -o {listing} select -list t:$mem_v2")
    run = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True, cwd=tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    assert listing.exists(), "the read wrote no list of memory cells"
    return [line.strip() for line in listing.read_text().splitlines() if line.strip()]


def test_rtl_reads_without_memory_cells(tmp_path):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    assert memories(files, design["top"], tmp_path) == []


def test_array_written_on_several_clocks_is_reported(tmp_path):
    found = memories([CASE / "multi_clock_array.sv"], "multi_clock_array", tmp_path)
    assert found == ["multi_clock_array/store_q"]
