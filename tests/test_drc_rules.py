# ==============================================================================
# test_drc_rules.py    Failed DRC rules of sign-off reports
# ==============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "drc_rules"
SCRIPT = ROOT / "scripts" / "drc_rules.py"


def run(case):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / case)],
                          capture_output=True, text=True)


def test_open_check_gives_its_rules():
    result = run("open.json")
    assert result.returncode == 0
    assert result.stdout.split() == ["V1.S.2"]


def test_clean_check_gives_no_rule():
    result = run("pass.json")
    assert result.returncode == 0
    assert result.stdout.strip() == ""


@pytest.mark.parametrize("case", ["bad_error.json", "bad_no_deck.json",
                                  "bad_open_no_rule.json", "bad_no_drc.json"])
def test_bad_reports_fail(case):
    assert run(case).returncode != 0
