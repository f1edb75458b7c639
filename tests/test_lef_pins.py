# ============================================================================
#  test_lef_pins.py    Abstract pin and outline comparison
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "lef_pins"


def run(*args):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "lef_pins.py"), *map(str, args)],
                          capture_output=True, text=True)


def table(tmp_path):
    result = run("table", CASES / "small.lef")
    assert result.returncode == 0
    path = tmp_path / "small.txt"
    path.write_text(result.stdout)
    return path


def test_equal_abstract_passes(tmp_path):
    result = run("compare", table(tmp_path), CASES / "small.lef")
    assert result.returncode == 0
    assert "LEF-PINS PASS outline, 2 pins and 2 pin shapes" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = run("compare", table(tmp_path), CASES / "small_moved_pin.lef")
    assert result.returncode == 1
    assert "data_out met3 99.500 44.000" in result.stdout


def test_outline_change_fails(tmp_path):
    result = run("compare", table(tmp_path), CASES / "small_taller.lef")
    assert result.returncode == 1
    assert "outline small 100.000 81.000" in result.stdout


def test_pin_without_direction_fails(tmp_path):
    result = run("compare", table(tmp_path), CASES / "small_no_direction.lef")
    assert result.returncode == 1
    assert "has no DIRECTION" in result.stdout


def test_missing_abstract_fails(tmp_path):
    result = run("compare", table(tmp_path), CASES / "absent.lef")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_release_table_is_read():
    reference = (CASES / "release_1_2.txt").read_text().splitlines()
    assert sum(1 for line in reference if line.startswith("pin ")) == 557
