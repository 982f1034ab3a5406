"""Holds the partition outline to about 1.5:1, long edges to the spine and the register file, sized for 53% at
the first synthesis.

Run as: openroad -python -exit tests/targets/outline.py DATABASE SYNTHESIZED_NETLIST
"""

import argparse
import os
import re
import sys

import odb

ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.05
UTILIZATION_TARGET_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0         # the height is rounded up to whole rows
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PLAIN_FLOP = re.compile(r"^DFFHQNx1_ASAP7_75t_")
SPINE_EDGE_PORT = "clk"
OUTER_EDGE_PORT = re.compile(r"^issue_op\[")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(")


def synthesized_area(db, netlist):
    """Cell area of the netlist's standard cells and the count of flops that scan will replace."""
    area_units = None
    area = 0.0
    flops = 0
    unknown = set()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign", "reg"):
                continue
            master = db.findMaster(match.group(1))
            if master is None:
                unknown.add(match.group(1))
                continue
            if master.isBlock():
                continue
            if area_units is None:
                area_units = master.getLib().getDbUnitsPerMicron() ** 2
            area += master.getWidth() * master.getHeight() / area_units
            if PLAIN_FLOP.match(master.getName()):
                flops += 1
    return area, flops, unknown


def edge_of(bterm, core):
    box = bterm.getBBox()
    middle = (box.yMin() + box.yMax()) / 2
    return "south" if abs(middle - core.yMin()) < abs(middle - core.yMax()) else "north"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("netlist")
    args = parser.parse_args()

    for path in (args.database, args.netlist):
        if not os.path.isfile(path):
            print(f"FAIL  outline: missing file {path}")
            return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    failed = False

    # ASPECT AND LONG EDGES
    aspect = width / height
    verdict = "PASS" if abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict}  outline aspect: core {width:.3f} x {height:.3f} um, {aspect:.3f}:1 "
          f"(limit {ASPECT_TARGET} +/- {ASPECT_TOLERANCE}), from {args.database}")

    spine_port = block.findBTerm(SPINE_EDGE_PORT)
    outer_ports = [bterm for bterm in block.getBTerms() if OUTER_EDGE_PORT.match(bterm.getName())]
    if spine_port is None or not outer_ports:
        print(f"FAIL  outline edges: no {SPINE_EDGE_PORT} or issue_op port in {args.database}")
        failed = True
    else:
        spine_edge = edge_of(spine_port, core)
        outer_edges = {edge_of(bterm, core) for bterm in outer_ports}
        long_edges = width > height
        verdict = "PASS" if long_edges and outer_edges == ({"north", "south"} - {spine_edge}) else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  outline edges: {SPINE_EDGE_PORT} on the {spine_edge} edge, issue_op on the "
              f"{' and '.join(sorted(outer_edges))} edge, long edges {'north and south' if long_edges else 'east and west'} "
              "(limit: spine and register file on opposite long edges)")

    # STARTING UTILIZATION
    cell_area, flops, unknown = synthesized_area(db, args.netlist)
    if unknown:
        print(f"FAIL  outline utilization: {len(unknown)} masters of {args.netlist} are not in the database's "
              f"libraries, such as {sorted(unknown)[0]}")
        return 1
    plain = next((master for lib in db.getLibs() for master in lib.getMasters()
                  if PLAIN_FLOP.match(master.getName()) and master.getName().endswith("_L")), None)
    scan = db.findMaster(SCAN_FLOP)
    if plain is None or scan is None or cell_area == 0.0:
        print(f"FAIL  outline utilization: no cells or no flop masters to size the scan replacement")
        return 1
    area_units = dbu * dbu
    scan_growth = (scan.getWidth() * scan.getHeight() - plain.getWidth() * plain.getHeight()) / area_units
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in block.getInsts() if inst.getMaster().isBlock()) / area_units
    # The starting utilization counts the synthesized cells as mapped. Scan replacement comes later and is
    # reported beside it.
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    with_scan = 100.0 * (cell_area + flops * scan_growth + macro_area) / (width * height)
    verdict = "PASS" if abs(utilization - UTILIZATION_TARGET_PCT) <= UTILIZATION_TOLERANCE_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict}  outline utilization: {utilization:.2f}% at synthesis (limit {UTILIZATION_TARGET_PCT:.0f} "
          f"+/- {UTILIZATION_TOLERANCE_PCT:.0f}%), cells {cell_area:,.1f} um2, macros {macro_area:,.1f} um2, "
          f"core {width * height:,.1f} um2, from {args.netlist}; {with_scan:.2f}% once {flops} flops become scan "
          f"flops (+{flops * scan_growth:,.1f} um2)")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
