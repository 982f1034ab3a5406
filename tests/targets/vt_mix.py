"""Holds the SLVT cells of one level to at most 25% of its standard cells.

Run as: openroad -python -exit tests/targets/vt_mix.py DATABASE
"""

import argparse
import collections
import os
import re
import sys

import odb

LIMIT_PCT = 25.0
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL  SLVT share: missing database {args.database}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    level = block.getName()

    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES:
            continue
        match = FLAVOR.search(master.getName())
        counts[match.group(1) if match else "unknown"] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  SLVT share {level}: no standard cells in {args.database}")
        return 1
    # A cell outside the kit's four flavors can't be judged, so it fails the check.
    if counts["unknown"]:
        print(f"FAIL  SLVT share {level}: {counts['unknown']} cells of no known threshold flavor")
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    mix = ", ".join(f"{flavor} {counts[flavor]}" for flavor in ("SL", "L", "R", "SRAM") if counts[flavor])
    print(f"{verdict}  SLVT share {level}: {share:.2f}% of {total} cells (limit {LIMIT_PCT:.0f}%), "
          f"{mix}, from {args.database}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
