# ----------------------------------------------------------------------------
# scan_swap.py : flip-flops to their scan twins
# ----------------------------------------------------------------------------

import fnmatch
import os
import re

import odb

FLOP = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$")


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["INPUT"])
    block = db.getChip().getBlock()
    excluded = os.environ.get("SCAN_EXCLUDE", "").split()

    scan_enable = block.findBTerm("scan_en").getNet()
    if scan_enable is None:
        scan_enable = odb.dbNet.create(block, "scan_en")
        block.findBTerm("scan_en").connect(scan_enable)

    # Every plain flip-flop outside the excluded groups
    flops = []
    kept = 0
    for inst in block.getInsts():
        match = FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded):
            kept += 1
            continue
        flops.append((inst, match.group(1), match.group(2)))

    # The twin has the same D, CLK and QN, so the old cell is replaced pin for
    # pin under its own name and in its own placement group. SI stays open
    # until the chains are stitched.
    for inst, drive, vt in flops:
        name = inst.getName()
        master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        group = inst.getGroup()
        odb.dbInst.destroy(inst)
        twin = odb.dbInst.create(block, master, name)
        if group is not None:
            group.addInst(twin)
        for pin, net in nets.items():
            if net is not None:
                twin.findITerm(pin).connect(net)
        twin.findITerm("SE").connect(scan_enable)

    block.globalConnect(False, False)
    print(f"scan_swap: {len(flops)} flip-flops swapped, {kept} kept out of scan")
    odb.write_db(db, os.environ["OUTPUT"])


if __name__ == "__main__":
    main()
