# ----------------------------------------------------------------------------
# slvt_share.py : SLVT cells as a share of each level's cells
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"slvt_share: FAIL, {message}")
    sys.exit(1)


def read_modules(path):
    modules = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1)] = re.findall(
            r"^\s*([A-Za-z_\\][^\s(]*)\s+(?:\\\S+|[\w$\[\]]+)\s*\(", match.group(2), re.M)
    return modules


# A hierarchical netlist counts each submodule once for every instance of it
def count(modules, name, totals):
    for cell in modules[name]:
        if cell in modules:
            count(modules, cell, totals)
            continue
        flavour = CELL.search(cell)
        if flavour and not PHYSICAL.match(cell):
            totals["cells"] += 1
            totals["slvt"] += flavour.group(1) == "SL"


def main():
    levels = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not levels or any(len(level) != 2 for level in levels):
        fail("usage: slvt_share.py LEVEL=NETLIST ...")

    failures = []
    print(f"  {'level':<10} {'cells':>8} {'slvt':>8} {'share %':>8} {'limit %':>8}  result")
    for level, netlist in levels:
        if not Path(netlist).exists():
            fail(f"missing {netlist}")
        modules = read_modules(netlist)
        if level not in modules:
            fail(f"{netlist} does not define {level}")
        totals = {"cells": 0, "slvt": 0}
        count(modules, level, totals)
        if totals["cells"] == 0:
            fail(f"{level} has no standard cells in {netlist}")
        share = 100.0 * totals["slvt"] / totals["cells"]
        result = "pass" if share <= LIMIT_PCT else "fail"
        if result == "fail":
            failures.append(f"{level} has {share:.1f}% SLVT cells, over {LIMIT_PCT:g}%")
        print(f"  {level:<10} {totals['cells']:>8} {totals['slvt']:>8} {share:>8.1f} {LIMIT_PCT:>8.1f}  {result}")

    for failure in failures:
        print(f"slvt_share: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
