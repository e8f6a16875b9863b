# ----------------------------------------------------------------------------
# test_check_floorplan.py : every floorplan check fails on the bad case
# ----------------------------------------------------------------------------

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "floorplan_bad"

EXPECTED = {
    "layers_tm_port": "routes M2-M7",
    "layers_tm_top": "routes M2-M9",
    "dont_use": "the list bars SDFHx1_ASAP7_75t_R",
    "channels": "channel 20.00 um",
    "utilisation": "26.3%",
    "keepouts": "cells within 10 um of the pin edge",
    "pin_sides": "ing_valid on the north edge",
    "macro_orientation": "has its pins on the west",
}

CHAIN_FAULTS = [
    "chain 0 holds 1001 flip-flops",
    "chain 1 mixes clk_core and clk_reg",
    "chain 2 ends on u_regs/u_request_sync/stage1_reg",
]


@pytest.fixture(scope="module")
def verdicts(tmp_path_factory):
    database = tmp_path_factory.mktemp("floorplan_bad") / "bad.odb"
    environment = dict(os.environ, OUTPUT=str(database))
    subprocess.run(["openroad", "-exit", "-no_init", str(CASE / "build.tcl")],
                   env=environment, check=True, capture_output=True, timeout=300)

    result = subprocess.run(
        ["openroad", "-python", "-exit", str(ROOT / "flow" / "checks" / "check_floorplan.py"),
         "--level", "tm_port", "--odb", str(database),
         "--makefile", str(CASE / "Makefile"), "--settings", str(CASE / "settings.mk"),
         "--top-floorplan", str(CASE / "floorplan.tcl"), "--pending", os.devnull],
        capture_output=True, text=True, timeout=300)
    assert result.returncode == 1

    lines = {}
    for line in result.stdout.splitlines():
        fields = line.split(maxsplit=2)
        if len(fields) == 3 and fields[1].startswith("floorplan.tm_port."):
            lines[fields[1].removeprefix("floorplan.tm_port.").rstrip(":")] = (fields[0], fields[2])
    return lines


@pytest.mark.parametrize("check", sorted(EXPECTED))
def test_check_fails(verdicts, check):
    verdict, detail = verdicts[check]
    assert verdict == "FAIL"
    assert EXPECTED[check] in detail


@pytest.mark.parametrize("fault", CHAIN_FAULTS)
def test_chain_rule_fails(verdicts, fault):
    verdict, detail = verdicts["chains"]
    assert verdict == "FAIL"
    assert fault in detail
