import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = "flow/check_bus_plan.py"


def run(*arguments):
    return subprocess.run([sys.executable, CHECK, *arguments], cwd=ROOT, capture_output=True, text=True)


def test_bus_plan_check_fails_on_bad_input():
    result = run("--facts", "tests/cases/bus_plan_bad/facts.json")
    assert result.returncode == 1
    assert "FAIL  payload rank 3 width" in result.stdout
    assert "FAIL  payload ranks follow west to east" in result.stdout
    assert "FAIL  status, queue within" in result.stdout
    assert "FAIL  credit, output within" in result.stdout
    assert "42 passed, 4 failed" in result.stdout


def test_bus_plan_check_passes_good_input():
    result = run("--facts", "tests/cases/bus_plan_good/facts.json")
    assert result.returncode == 0
    assert "FAIL" not in result.stdout
    assert " 0 failed" in result.stdout


def test_bus_plan_check_fails_without_a_database(tmp_path):
    result = run("--db", str(tmp_path / "missing.odb"), "--out", str(tmp_path / "facts.json"))
    assert result.returncode == 1
    assert "FAIL  databases missing" in result.stdout
