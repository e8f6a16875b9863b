# ----------------------------------------------------------------------------
# test_clock_pairs.py : clock report on crossing register pairs
# ----------------------------------------------------------------------------

import os
import subprocess
from pathlib import Path

import pytest

ROOT  = Path(__file__).resolve().parents[3]
CASES = Path(__file__).resolve().parent / "clock_pairs"

# The neighbours' view of the phase output, as the tile's SDC gives it
PHASE_AT_CORE = "set_output_delay 0 -clock clk_core -reference_pin [get_pins core_flop/CLK] -add_delay [get_ports phase]\n"


def clock_report(build, netlist, corner="SS", constraints=""):
    sdc = build / "clock_pairs.sdc"
    sdc.write_text(f"source {CASES / 'clock_pairs.sdc'}\n{constraints}")
    environment = dict(os.environ, TOP="clock_pairs", PARTITION="none", MACROS="",
                       NETLISTS=str(CASES / netlist), SPEF_TOP=str(CASES / "clock_pairs.spef"),
                       SPEF_PARTITION="", SDC=str(sdc), CORNER=corner, CLOCK_TREE_BUILT="1",
                       REPORT_DIR=str(build))
    result = subprocess.run(["sta", "-no_init", "-exit", ROOT / "checks" / "clock_report.tcl"], cwd=ROOT,
                            capture_output=True, text=True, timeout=300, env=environment)
    (build / "output.log").write_text(result.stdout + result.stderr)
    return result


# early_flop is 137 ps ahead of half_flop at SS, but slow_flop launches the
# worst setup path and fast_flop the worst hold path into half_flop.
def test_pair_off_the_worst_paths(tmp_path):
    result = clock_report(tmp_path, "clock_pairs_bad.v")
    assert result.returncode == 1
    assert ("clk_core to clk_half: 1 of 3 register pairs over 100 ps, worst -137.2 ps "
            "from early_flop/CLK to half_flop/CLK") in result.stdout
    assert "FAIL clk_core to clk_half" in (tmp_path / "clock_report_SS.txt").read_text()
    pairs = (tmp_path / "related_paths_SS.txt").read_text().splitlines()
    assert len(pairs) == 1 + 6
    assert pairs[1].endswith("early_flop/CLK -> half_flop/CLK")


@pytest.mark.parametrize("corner", ["SS", "FF"])
def test_balanced_pairs(tmp_path, corner):
    result = clock_report(tmp_path, "clock_pairs_good.v", corner, PHASE_AT_CORE)
    assert result.returncode == 0
    assert f"clock_report: PASS at {corner}" in result.stdout
    assert "phase_flop/CLK -> core_flop/CLK" in (tmp_path / f"related_paths_{corner}.txt").read_text()


# A port has no clock pin on the tile, and an output delay without a
# reference pin leaves its check without a capture clock pin.
def test_ports_not_compared(tmp_path):
    constraints = ("set_output_delay 0 -clock clk_core -add_delay [get_ports phase]\n"
                   "set_input_delay 0 -clock clk_half -add_delay [get_ports enable]\n")
    result = clock_report(tmp_path, "clock_pairs_good.v", constraints=constraints)
    assert result.returncode == 1
    assert "phase (clk_core) not compared: its check has no capture clock pin" in result.stdout
    assert "enable (clk_half) to u_gate_half/ENA (clk_core) not compared: a port has no clock pin" in result.stdout


# An input delay given at a register's clock pin, as the tile's SDC gives its
# inputs' delays with sign-off's SDC helpers, is compared at that pin, and a
# port whose delay has no reference pin is not compared.
def test_port_at_its_reference_pin(tmp_path):
    constraints = ("source /opt/signoff/sdc.tcl\n"
                   "set_input_delay 0 {*}[at_mean_arrival clk_half] -add_delay [get_ports enable]\n")
    result = clock_report(tmp_path, "clock_pairs_good.v", constraints=constraints + PHASE_AT_CORE)
    pairs = (tmp_path / "related_paths_SS.txt").read_text()
    assert "not compared" not in result.stdout
    # The divider gate's clock pin is at the root of the tree, 179 ps ahead
    # of the reference register
    assert result.returncode == 1
    assert "worst 179.1 ps from enable@half_flop/CLK to u_gate_half/CLK" in result.stdout
    assert "enable@half_flop/CLK -> u_gate_half/CLK" in pairs
