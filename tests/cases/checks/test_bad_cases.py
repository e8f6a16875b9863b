# ----------------------------------------------------------------------------
# test_bad_cases.py : each check fails on its bad input
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[3]
CASES  = Path(__file__).resolve().parent
CHECKS = ROOT / "checks"


def run(command, build, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900,
                            env=dict(os.environ, **(environment or {})))
    (build / "output.log").write_text(result.stdout + result.stderr)
    return result


def test_four_state(tmp_path):
    result = run([sys.executable, CHECKS / "four_state.py",
                  "--design", CASES / "four_state/designs/four_state_bad.json", "--build", tmp_path], tmp_path)
    assert result.returncode == 1
    assert "out_valid" in result.stdout
    assert "1 control outputs unknown after reset" in result.stdout


def test_scan_shift(tmp_path):
    result = run([sys.executable, CHECKS / "scan_shift.py",
                  "--design", CASES / "scan_shift/scan_shift_bad.json", "--build", tmp_path,
                  "--netlist", CASES / "scan_shift/scan_shift_bad.v"], tmp_path, {"THREADS": "4"})
    assert result.returncode == 1
    assert "no shift through chains 1" in result.stdout


# The same small netlist serves both flat sessions: a core clock branch of
# 60 buffers, and an 80-buffer path from clk_qtr into clk_core.
def flat_session(script, build):
    environment = {
        "TOP": "flat_bad", "PARTITION": "none", "MACROS": "",
        "NETLISTS": str(CASES / "flat/flat_bad.v"),
        "SPEF_TOP": str(CASES / "flat/flat_bad.spef"), "SPEF_PARTITION": "",
        "SDC": str(CASES / "flat/flat_bad.sdc"), "CORNER": "SS", "MODE": "func",
        "CLOCK_TREE_BUILT": "1", "REPORT_DIR": str(build), "LEVEL_REPORTS": "",
    }
    return run(["sta", "-no_init", "-exit", CHECKS / script], build, environment)


def test_clock_report(tmp_path):
    result = flat_session("clock_report.tcl", tmp_path)
    assert result.returncode == 1
    assert "clk_core insertion 1386" in result.stdout
    assert "clk_core to clk_half: arrivals differ by 1371" in result.stdout
    assert "clk_qtr to clk_core: arrivals differ by -1371" in result.stdout


def test_flat_timing(tmp_path):
    result = flat_session("flat_timing.tcl", tmp_path)
    assert result.returncode == 1
    assert "flat_timing: FAIL, func SS setup -491" in result.stdout


def test_slvt_share(tmp_path):
    result = run([sys.executable, CHECKS / "slvt_share.py",
                  f"slvt_share_bad={CASES / 'slvt_share/slvt_share_bad.v'}"], tmp_path)
    assert result.returncode == 1
    assert "40.0% SLVT cells, over 25%" in result.stdout


def test_ir_sum(tmp_path):
    result = run([sys.executable, CHECKS / "ir_sum.py",
                  f"tm_port={CASES / 'ir_sum/tm_port/report.json'}",
                  f"tm_top={CASES / 'ir_sum/tm_top/report.json'}"], tmp_path)
    assert result.returncode == 1
    assert "drop 2.07% together, over 2.0%" in result.stdout
