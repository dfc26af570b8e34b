import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
NAMES = ("lookup_full_table.hex", "lookup_consecutive_table.hex", "lookup_range_table.hex")


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, str(CASES / "gen_lookup_table.py"), "--out", str(folder)],
                   cwd=ROOT, check=True, capture_output=True)
    return folder


# The bench reads these files, so they must follow the current hashes and placement
@pytest.mark.parametrize("name", NAMES)
def test_committed_case_equals_generator_output(generated, name):
    assert (CASES / name).read_text() == (generated / name).read_text(), f"{name} is stale, run the generator"
