"""Writes a copy of a database with one planted fault, for the target checks to catch.

Run as: openroad -python -exit tests/targets/plant.py FAULT GOOD_DATABASE BAD_DATABASE

FAULT is one of hold, slvt, outline, channel, feed.
"""

import argparse
import os
import re
import sys

import odb

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST"}


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES]


def area(master):
    return master.getWidth() * master.getHeight()


def plant_hold(db, block):
    """Adds unconnected buffers under hold-repair names until they are 12% of the cell area."""
    cells = standard_cells(block)
    master = db.findMaster("BUFx2_ASAP7_75t_R")
    total = sum(area(inst.getMaster()) for inst in cells)
    held = sum(area(inst.getMaster()) for inst in cells if inst.getName().startswith("hold"))
    count = 0
    while held < 0.12 * total:
        odb.dbInst_create(block, master, f"hold_planted_{count}")
        held += area(master)
        total += area(master)
        count += 1
    return f"{count} buffers named hold_planted_*"


def plant_slvt(db, block):
    """Swaps cells to their SLVT twins until 30% of the cells are SLVT."""
    cells = standard_cells(block)
    wanted = int(0.30 * len(cells))
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    swapped = 0
    for inst in cells:
        if slvt >= wanted:
            break
        name = inst.getMaster().getName()
        twin = db.findMaster(re.sub(r"_(R|L)$", "_SL", name)) if re.search(r"_(R|L)$", name) else None
        if twin is not None and inst.swapMaster(twin):
            slvt += 1
            swapped += 1
    return f"{swapped} cells swapped to SLVT"


def plant_outline(db, block):
    """Makes the core square, which spoils the aspect, the edges and the utilization at once."""
    core = block.getCoreArea()
    side = core.dx()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + side, core.yMin() + side))
    return f"core made {side / block.getDbUnitsPerMicron():.3f} um square"


def plant_channel(db, block):
    """Moves the north-east partition 20 um east."""
    inst = block.findInst("u_subcore1")
    if inst is None:
        raise SystemExit("plant: no u_subcore1")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
    return "u_subcore1 moved 20 um east"


def plant_feed(db, block):
    """Moves the south-west partition 1 um north, off the top's via stacks. No strap pitch is a divisor of 1 um."""
    inst = block.findInst("u_subcore2")
    if inst is None:
        raise SystemExit("plant: no u_subcore2")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y + block.getDbUnitsPerMicron())
    return "u_subcore2 moved 1 um north"


FAULTS = {"hold": plant_hold, "slvt": plant_slvt, "outline": plant_outline, "channel": plant_channel,
          "feed": plant_feed}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()

    if not os.path.isfile(args.good):
        print(f"plant: missing database {args.good}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.good)
    what = FAULTS[args.fault](db, db.getChip().getBlock())
    os.makedirs(os.path.dirname(os.path.abspath(args.bad)), exist_ok=True)
    odb.write_db(db, args.bad)
    print(f"plant {args.fault}: {what}, written to {args.bad}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
