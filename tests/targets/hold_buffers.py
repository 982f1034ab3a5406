"""Holds the hold-repair buffers of one level under 10% of its standard-cell area.

Run as: openroad -python -exit tests/targets/hold_buffers.py DATABASE
"""

import argparse
import os
import sys

import odb

LIMIT_PCT = 10.0
HOLD_PREFIX = "hold"                    # name that repair_timing -hold gives its buffers
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--prefix", default=HOLD_PREFIX)
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL  hold buffers: missing database {args.database}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    level = block.getName()

    # Standard cells only: macros, hardened partitions, fill, decap and taps are left out.
    area_units = block.getDbUnitsPerMicron() ** 2
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES:
            continue
        area = master.getWidth() * master.getHeight() / area_units
        cell_area += area
        if inst.getName().startswith(args.prefix):
            hold_area += area
            hold_count += 1

    if cell_area == 0.0:
        print(f"FAIL  hold buffers {level}: no standard cells in {args.database}")
        return 1

    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print(f"{verdict}  hold buffers {level}: {share:.2f}% of cell area (limit under {LIMIT_PCT:.0f}%), "
          f"{hold_count} buffers of {hold_area:,.1f} um2 in {cell_area:,.1f} um2, from {args.database}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
