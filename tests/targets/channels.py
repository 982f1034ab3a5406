"""Holds the plain channel between the two partitions of each row to at most 10 um.

Run as: openroad -python -exit tests/targets/channels.py TOP_DATABASE
"""

import argparse
import os
import sys

import odb

LIMIT_UM = 10.0
PARTITION_MASTER = "isu_subcore"
PARTITIONS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL  channels: missing database {args.database}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    unplaced = [inst.getName() for inst in partitions if not inst.isPlaced()]
    if len(partitions) != PARTITIONS or unplaced:
        print(f"FAIL  channels: {len(partitions)} placed {PARTITION_MASTER} instances of {PARTITIONS} expected"
              f"{', unplaced: ' + ' '.join(unplaced) if unplaced else ''}, in {args.database}")
        return 1

    # ROWS
    # Two partitions share a row when their vertical extents overlap. The spine lies between the rows and is no
    # channel.
    rows = []
    for inst in partitions:
        box = inst.getBBox()
        for row in rows:
            other = row[0].getBBox()
            if box.yMin() < other.yMax() and other.yMin() < box.yMax():
                row.append(inst)
                break
        else:
            rows.append([inst])
    if sorted(len(row) for row in rows) != [2, 2]:
        print(f"FAIL  channels: partitions do not form two rows of two: "
              + "; ".join(" ".join(inst.getName() for inst in row) for row in rows))
        return 1

    # GAPS
    failed = False
    for row in rows:
        west, east = sorted(row, key=lambda inst: inst.getBBox().xMin())
        gap = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        verdict = "PASS" if 0.0 <= gap <= LIMIT_UM else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  channel {west.getName()} to {east.getName()}: {gap:.3f} um (limit 0 to {LIMIT_UM:.0f} um), "
              f"from {args.database}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
