"""Holds the top's supply to the points where the partition's IR analysis feeds it: every M6 supply pin of every
partition copy must be joined to the top's grid by via stacks to M7.

Run as: openroad -python -exit tests/targets/feed_points.py TOP_DATABASE
"""

import argparse
import os
import sys

import odb

PARTITION_MASTER = "isu_subcore"
PIN_LAYER = "M6"
STACK_LAYER = "M7"
MESH_LAYER = "M8"
RAILS = ("VDD", "VSS")


def transformed(inst, box):
    """A master shape in the top's coordinates, for the orientations that the floorplan uses."""
    origin = inst.getBBox()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x_low, y_low, x_high, y_high = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x_low, x_high = width - x_high, width - x_low
    if orient in ("MX", "R180"):
        y_low, y_high = height - y_high, height - y_low
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"feed points: {inst.getName()} is turned {orient}")
    return odb.Rect(origin.xMin() + x_low, origin.yMin() + y_low, origin.xMin() + x_high, origin.yMin() + y_high)


def overlaps(one, other):
    return one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL  feed points: missing database {args.database}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER]
    if not partitions:
        print(f"FAIL  feed points: no {PARTITION_MASTER} instance in {args.database}")
        return 1

    failed = False
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            print(f"FAIL  feed points {rail}: no such net in {args.database}")
            failed = True
            continue

        # TOP SUPPLY SHAPES
        # Cuts between M6 and M7 are the via stacks that land on a partition strap.
        stripes = []
        cuts = []
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    if layers == {PIN_LAYER, STACK_LAYER}:
                        cuts.append(odb.Rect(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
                elif wire.getTechLayer().getName() == MESH_LAYER:
                    stripes.append(odb.Rect(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))

        # PARTITION PINS
        pins = 0
        under_mesh = 0
        unfed = []
        widest_gap = 0.0
        for inst in partitions:
            mterm = inst.getMaster().findMTerm(rail)
            if mterm is None:
                unfed.append(f"{inst.getName()} has no {rail} pin")
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None or box.getTechLayer().getName() != PIN_LAYER:
                        continue
                    pins += 1
                    shape = transformed(inst, box)
                    landing = sorted(((cut.xMin() + cut.xMax()) / 2 for cut in cuts if overlaps(cut, shape)))
                    under_mesh += any(overlaps(stripe, shape) for stripe in stripes)
                    if not landing:
                        unfed.append(f"{inst.getName()} at y {shape.yMin() / dbu:.3f}")
                        continue
                    edges = [shape.xMin(), *landing, shape.xMax()]
                    widest_gap = max(widest_gap, max(b - a for a, b in zip(edges, edges[1:])) / dbu)

        if pins == 0:
            print(f"FAIL  feed points {rail}: the partitions have no {PIN_LAYER} {rail} pin")
            failed = True
            continue
        verdict = "PASS" if not unfed else "FAIL"
        failed |= bool(unfed)
        detail = f"; unfed: {'; '.join(unfed[:4])}{' and more' if len(unfed) > 4 else ''}" if unfed else ""
        print(f"{verdict}  feed points {rail}: {pins - len(unfed)} of {pins} partition {PIN_LAYER} pins joined to "
              f"{STACK_LAYER} (limit: all), widest stretch without a stack {widest_gap:.2f} um, {under_mesh} under an "
              f"{MESH_LAYER} stripe{detail}, from {args.database}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
