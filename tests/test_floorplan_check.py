import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_floorplan_check_fails_on_bad_input():
    result = subprocess.run(
        [sys.executable, "flow/check_floorplan.py", "--facts", "tests/cases/floorplan_bad/facts.json"],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL  macro orientation" in result.stdout
    assert "FAIL  pins on the west or east edge" in result.stdout
