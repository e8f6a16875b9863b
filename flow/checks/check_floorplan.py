# ----------------------------------------------------------------------------
# check_floorplan.py : placed design and flow settings against targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import odb

UTILISATION_PCT = 54.0
UTILISATION_TOLERANCE_PCT = 2.0
CHANNEL_MAX_UM = 12.0
HALO_UM = 10.0
MACRO_EDGE_GAP_UM = 14.0
CHAIN_MAX_FLOPS = 1000
TOP_LAYER = {"tm_port": "M5", "tm_top": "M7"}
PIN_LAYER = "M5"
SCAN_CELLS = ["SDFHx1_ASAP7_75t_R", "SDFHx2_ASAP7_75t_R", "SDFHx4_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"]


# ============================================================================
# Inputs
# ============================================================================

def read_make_variables(paths):
    variables = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                variables[match.group(1)] = match.group(2)
    return variables


def read_tcl_number(path, name):
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"^\s*set\s+{name}\s+([0-9.]+)\s*$", line)
        if match:
            return float(match.group(1))
    return None


def read_pending(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields and not line.startswith("#"):
                keys.add(fields[0])
    return keys


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# ============================================================================
# Floorplan
# ============================================================================

def check_utilisation(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100.0 * used / core_area
    low = UTILISATION_PCT - UTILISATION_TOLERANCE_PCT
    high = UTILISATION_PCT + UTILISATION_TOLERANCE_PCT
    ok = low <= percent <= high
    return ok, f"{percent:.1f}% of {core_area:.0f} um2 (target {UTILISATION_PCT:.0f} +- {UTILISATION_TOLERANCE_PCT:.0f})"


def pin_edge(inst):
    box = inst.getBBox()
    pins = None
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        pin_box = iterm.getBBox()
        if pins is None:
            pins = [pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()]
        else:
            pins = [min(pins[0], pin_box.xMin()), min(pins[1], pin_box.yMin()),
                    max(pins[2], pin_box.xMax()), max(pins[3], pin_box.yMax())]
    if pins is None:
        return None
    gaps = {
        "west": pins[0] - box.xMin(),
        "east": box.xMax() - pins[2],
        "south": pins[1] - box.yMin(),
        "north": box.yMax() - pins[3],
    }
    return min(gaps, key=gaps.get)


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macro_orientation(block):
    core = block.getCoreArea()
    problems = []
    macros = [inst for inst in macros_of(block) if inst.getMaster().getName().startswith("fakeregfile")]
    if len(macros) != 2:
        return False, f"{len(macros)} packing SRAMs, expected 2"
    for inst in macros:
        box = inst.getBBox()
        edge = pin_edge(inst)
        if box.xMin() == core.xMin():
            side, facing = "west", "east"
        elif box.xMax() == core.xMax():
            side, facing = "east", "west"
        else:
            problems.append(f"{inst.getName()} stands on no west or east core edge")
            continue
        if edge != facing:
            problems.append(f"{inst.getName()} at the {side} edge has its pins on the {edge}, {inst.getOrient()}")
    return not problems, "; ".join(problems) or "pin edges face the logic"


def check_keepouts(block):
    core = block.getCoreArea()
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    gap = int(MACRO_EDGE_GAP_UM * block.getDbUnitsPerMicron())
    problems = []
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getPlacementStatus() != "NONE"
             and inst.getMaster().getType() != "CORE_WELLTAP"]
    for macro in macros_of(block):
        box = macro.getBBox()
        edge = pin_edge(macro)
        if edge == "east":
            zone = (box.xMax(), box.yMin(), box.xMax() + halo, box.yMax())
        elif edge == "west":
            zone = (box.xMin() - halo, box.yMin(), box.xMin(), box.yMax())
        elif edge == "north":
            zone = (box.xMin(), box.yMax(), box.xMax(), box.yMax() + halo)
        else:
            zone = (box.xMin(), box.yMin() - halo, box.xMax(), box.yMin())
        inside = [cell.getName() for cell in cells
                  if cell.getBBox().xMax() > zone[0] and cell.getBBox().xMin() < zone[2]
                  and cell.getBBox().yMax() > zone[1] and cell.getBBox().yMin() < zone[3]]
        if inside:
            problems.append(f"{len(inside)} cells within {HALO_UM:.0f} um of the pin edge of {macro.getName()}, such as {inside[0]}")
        # Row pieces beside a macro that are shorter than 14 um get no taps.
        for name, distance in (("west", box.xMin() - core.xMin()), ("east", core.xMax() - box.xMax())):
            if 0 < distance < gap:
                problems.append(f"{macro.getName()} stands {microns(block, distance):.2f} um from the {name} core edge")
    return not problems, "; ".join(problems) or f"{len(macros_of(block))} macros clear"


def check_pin_sides(block):
    die = block.getDieArea()
    problems = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = "south" if name.startswith("ing_") else "north"
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                count += 1
                layer = box.getTechLayer().getName()
                if box.yMin() <= die.yMin():
                    side = "south"
                elif box.yMax() >= die.yMax():
                    side = "north"
                elif box.xMin() <= die.xMin():
                    side = "west"
                else:
                    side = "east"
                if side != wanted or layer != PIN_LAYER:
                    problems.append(f"{name} on the {side} edge on {layer}")
    if not count:
        return False, "no placed signal pins"
    return not problems, f"{len(problems)} of {count} pins misplaced, such as {problems[0]}" if problems else f"{count} pins"


def check_channels(block, floorplan_script):
    if block is not None:
        ports = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "tm_port"),
                       key=lambda inst: inst.getBBox().xMin())
        if len(ports) != 4:
            return False, f"{len(ports)} partitions placed, expected 4"
        widths = [microns(block, right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(ports, ports[1:])]
        return max(widths) <= CHANNEL_MAX_UM, "channels " + ", ".join(f"{width:.2f}" for width in widths) + " um"
    if floorplan_script is None or not Path(floorplan_script).exists():
        return False, f"no top floorplan ({floorplan_script})"
    width = read_tcl_number(floorplan_script, "channel")
    if width is None:
        return False, f"{floorplan_script} sets no channel"
    return width <= CHANNEL_MAX_UM, f"channel {width:.2f} um in {floorplan_script}"


# ============================================================================
# Scan chains
# ============================================================================

def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        net = None
        for pin in ("CLK", "A"):
            source = driver.findITerm(pin)
            if source is not None:
                net = source.getNet()
                break
    return None


# Port and hold buffers sit on the chains after placement, so a chain is
# followed through any buffer or inverter that a net drives.
def repeated(net):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master.startswith(("BUF", "INV", "HB")):
            output = iterm.getInst().findITerm("Y")
            if output is not None and output.getNet() is not net:
                return output.getNet()
    return None


def chains_of(block):
    chains = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        members = []
        net = bterm.getNet()
        while net is not None:
            loads = [iterm.getInst() for iterm in net.getITerms()
                     if iterm.getMTerm().getName() == "SI" and iterm.getInst() not in members]
            if not loads:
                net = repeated(net)
                continue
            members.append(loads[0])
            output = loads[0].findITerm("QN") or loads[0].findITerm("Q")
            net = output.getNet() if output is not None else None
        if members:
            chains[int(match.group(1))] = members
    return chains


def check_chains(block):
    chains = chains_of(block)
    if not chains:
        return False, "no chain is stitched"
    problems = []
    for chain, members in sorted(chains.items()):
        if len(members) > CHAIN_MAX_FLOPS:
            problems.append(f"chain {chain} holds {len(members)} flip-flops")
        roots = {clock_root(inst) for inst in members}
        if "clk_core" in roots and "clk_reg" in roots:
            problems.append(f"chain {chain} mixes clk_core and clk_reg")
        if fnmatch.fnmatch(members[-1].getName(), "*sync*stage1*"):
            problems.append(f"chain {chain} ends on {members[-1].getName()}")
    lengths = ", ".join(str(len(members)) for _, members in sorted(chains.items()))
    return not problems, "; ".join(problems) or f"{len(chains)} chains of {lengths} flip-flops"


# ============================================================================
# Flow settings
# ============================================================================

def check_layers(variables, level):
    value = variables.get(f"{level}_LAYERS")
    if value is None:
        return False, f"{level}_LAYERS is not set"
    top = value.split("-")[-1]
    return top == TOP_LAYER[level], f"{level} routes {value}, top layer {TOP_LAYER[level]}"


def check_dont_use(variables, makefile):
    patterns = variables.get("SYNTH_DONT_USE")
    if patterns is None:
        return False, "SYNTH_DONT_USE is not set"
    barred = [cell for cell in SCAN_CELLS if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns.split())]
    if barred:
        return False, "the list bars " + ", ".join(barred)
    if 'DONT_USE_CELLS="$(SYNTH_DONT_USE)"' not in Path(makefile).read_text():
        return False, f"{makefile} does not hand SYNTH_DONT_USE to the flow as DONT_USE_CELLS"
    return True, "SDF* and ICG* are free"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--top-floorplan", default="flow/tm_top/floorplan.tcl")
    parser.add_argument("--top-odb")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    if not Path(arguments.odb).exists():
        print(f"FAIL  database: {arguments.odb} is missing")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    variables = read_make_variables([arguments.settings, arguments.makefile])

    top_block = None
    if arguments.top_odb:
        top_database = odb.dbDatabase.create()
        odb.read_db(top_database, arguments.top_odb)
        top_block = top_database.getChip().getBlock()

    checks = [("layers_tm_port", lambda: check_layers(variables, "tm_port")),
              ("layers_tm_top", lambda: check_layers(variables, "tm_top")),
              ("dont_use", lambda: check_dont_use(variables, arguments.makefile)),
              ("channels", lambda: check_channels(top_block, arguments.top_floorplan)),
              ("chains", lambda: check_chains(block))]
    if arguments.level == "tm_port":
        checks += [("utilisation", lambda: check_utilisation(block)),
                   ("keepouts", lambda: check_keepouts(block)),
                   ("pin_sides", lambda: check_pin_sides(block)),
                   ("macro_orientation", lambda: check_macro_orientation(block))]
    else:
        checks += [("keepouts", lambda: check_keepouts(block))]

    pending = read_pending(arguments.pending)
    failed = 0
    opened = 0
    for name, check in checks:
        key = f"floorplan.{arguments.level}.{name}"
        try:
            ok, detail = check()
        except Exception as error:
            ok, detail = False, f"could not run: {error}"
        if ok:
            verdict = "PASS"
            if key in pending:
                verdict, detail = "FAIL", f"{detail}; passes, so its row in {arguments.pending} must go"
        else:
            verdict = "OPEN" if key in pending else "FAIL"
        failed += verdict == "FAIL"
        opened += verdict == "OPEN"
        print(f"{verdict:5} {key}: {detail}")

    # Rules that stand open in the pending list count as skipped.
    print(f"{len(checks) - failed - opened} passed, {failed} failed, {opened} skipped")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
