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
def flat_session(script, build, **changes):
    environment = {
        "TOP": "flat_bad", "PARTITION": "none", "MACROS": "",
        "NETLISTS": str(CASES / "flat/flat_bad.v"),
        "SPEF_TOP": str(CASES / "flat/flat_bad.spef"), "SPEF_PARTITION": "",
        "SDC": str(CASES / "flat/flat_bad.sdc"), "CORNER": "SS", "MODE": "func",
        "CLOCK_TREE_BUILT": "1", "REPORT_DIR": str(build), "LEVEL_REPORTS": "",
    }
    environment.update(changes)
    return run(["sta", "-no_init", "-exit", CHECKS / script], build, environment)


def test_clock_report(tmp_path):
    result = flat_session("clock_report.tcl", tmp_path)
    assert result.returncode == 1
    assert "clk_core insertion 1386" in result.stdout
    assert "clk_core to clk_half: 1 of 1 register pairs over 100 ps, worst 1371" in result.stdout
    assert "clk_qtr to clk_core: 1 of 1 register pairs over 100 ps, worst -1371" in result.stdout


def test_flat_timing(tmp_path):
    result = flat_session("flat_timing.tcl", tmp_path)
    assert result.returncode == 1
    assert "flat_timing: FAIL, func SS setup -491" in result.stdout


# Constraints that the flat session can't apply must stop it
def test_flat_unmatched_constraint(tmp_path):
    sdc = tmp_path / "unmatched.sdc"
    sdc.write_text(f"source {CASES / 'flat/flat_bad.sdc'}\nset_load 10 [get_ports no_such_port]\n")
    result = flat_session("flat_timing.tcl", tmp_path, SDC=str(sdc))
    assert result.returncode == 1
    assert "constraint matches nothing" in result.stdout + result.stderr


def test_flat_unparsed_constraint(tmp_path):
    sdc = tmp_path / "unparsed.sdc"
    sdc.write_text(f"source {CASES / 'flat/flat_bad.sdc'}\nset_load 10 -no_such_option [get_ports q]\n")
    result = flat_session("flat_timing.tcl", tmp_path, SDC=str(sdc))
    assert result.returncode == 1
    assert "no_such_option" in result.stdout + result.stderr
    assert "flat_timing:" not in result.stdout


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
