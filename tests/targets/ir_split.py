"""Holds the two levels' static IR drops to the plan's split, fed where the supply really enters, with the plan's
macro power.

Run as: python3 tests/targets/ir_split.py [--partition DIR] [--top DIR] [--plan doc/plan.rst]

DIR is a sign-off output folder, holding report.json and power/instances.tsv.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
PARTITION_FEED_LAYER = "M6"             # the partition's supply pins, where the top's via stacks land
MACRO_TOLERANCE_PCT = 5.0
DROP_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\)")
PIN_FEED = re.compile(r"\b(\w+) over its (\d+) pin shapes on (\w+)")
SOURCE_FEED = re.compile(r"\b(\w+) at the (\d+) points of power\.sources")


class Failed(Exception):
    pass


def read_plan(path):
    """The rail limit, the two shares and the power of each macro, as the plan states them."""
    text = Path(path).read_text()
    rail = re.search(r"static IR limit is ([\d.]+)% per rail", text.replace("\n", " "))
    split = re.search(r"give a partition ([\d.]+)% and the top ([\d.]+)%", text.replace("\n", " "))
    macros = {match.group(1): float(match.group(3))
              for match in re.finditer(r"^``(fake\w+)``\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s*$", text, re.MULTILINE)}
    if not rail or not split or not macros:
        raise Failed(f"{path} does not state the rail limit, the split and the macro power table in the expected words")
    return float(rail.group(1)), float(split.group(1)), float(split.group(2)), macros


def read_report(folder, level):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Failed(f"no sign-off report for {level} at {path}")
    report = json.loads(path.read_text())
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise Failed(f"{path} has no finished ir check (status {ir.get('status') if ir else 'missing'})")
    drops = {}
    for item in ir["items"]:
        match = DROP_TEXT.match(item["text"])
        if item["name"].startswith("drop/") and match:
            drops[item["name"][5:]] = (float(match.group(1)), float(match.group(2)))
    notes = " ".join(ir.get("notes", []))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Failed(f"{path} gives no drop for {' '.join(missing)}")
    return report, drops, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/signoff/isu_subcore_pass")
    parser.add_argument("--top", default="build/signoff/isu_top")
    parser.add_argument("--plan", default="doc/plan.rst")
    args = parser.parse_args()

    results = []

    def judge(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")

    try:
        rail_limit, partition_share, top_share, macro_mw = read_plan(args.plan)
    except (Failed, OSError) as error:
        print(f"FAIL  ir plan: {error}")
        return 1

    levels = {}
    for level, folder, share in (("isu_subcore", args.partition, partition_share), ("isu_top", args.top, top_share)):
        try:
            levels[level] = (folder, share, *read_report(folder, level))
        except (Failed, OSError, ValueError) as error:
            judge(f"ir report {level}", False, str(error))

    # SPLIT
    # Sign-off holds each level to the limit in its configuration. The limit must be the plan's share.
    for level, (folder, share, report, drops, notes) in levels.items():
        limits = {rail: drops[rail][1] for rail in RAILS}
        judge(f"ir share {level}", all(limit == share for limit in limits.values()),
              f"judged at most {', '.join(f'{rail} {limit}%' for rail, limit in limits.items())} "
              f"(plan: {share}%), from {folder}/report.json")

    # SUM OF BOTH LEVELS
    if len(levels) == 2:
        for rail in RAILS:
            partition = levels["isu_subcore"][3][rail][0]
            top = levels["isu_top"][3][rail][0]
            judge(f"ir total {rail}", partition + top <= rail_limit,
                  f"{partition + top:.3f}% = {partition:.3f}% partition + {top:.3f}% top (limit {rail_limit}%)")
    else:
        judge("ir total", False, "needs both levels' reports")

    # FEED POINTS
    # The partition is fed over its M6 supply pins, where the top joins them. The top must be fed at its bump
    # points: fed over its whole top-layer stripes it shows almost no drop.
    for level, (folder, share, report, drops, notes) in levels.items():
        for rail in RAILS:
            pins = [match for match in PIN_FEED.finditer(notes) if match.group(1) == rail]
            sources = [match for match in SOURCE_FEED.finditer(notes) if match.group(1) == rail]
            if level == "isu_subcore":
                passed = bool(pins) and pins[0].group(3) == PARTITION_FEED_LAYER
                expected = f"its {PARTITION_FEED_LAYER} supply pins"
            else:
                passed = bool(sources)
                expected = "the points of power.sources"
            seen = pins[0].group(0) if pins else sources[0].group(0) if sources else "no feed stated"
            judge(f"ir feed {level} {rail}", passed, f"{seen} (must be {expected})")

    # MACRO POWER
    # The memories sit in the partition. Their power in its analysis must be at least the plan's figures.
    # Sign-off adds power.macro_mw to the memory's own Liberty power, so the drop carries both and is the
    # more pessimistic for it.
    if "isu_subcore" in levels:
        folder, share, report, drops, notes = levels["isu_subcore"]
        table = Path(folder) / "power" / "instances.tsv"
        figure = report.get("figures", {}).get("macro_power_mw")
        if not table.is_file() or figure is None:
            judge("macro power isu_subcore", False, f"no instance power at {table} or no macro_power_mw figure")
        else:
            with open(table) as handle:
                rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["cell"] in macro_mw]
            planned = sum(macro_mw[row["cell"]] for row in rows)
            liberty = sum(1000.0 * float(row["total_w"]) for row in rows)
            passed = bool(rows) and figure >= planned * (1 - MACRO_TOLERANCE_PCT / 100)
            judge("macro power isu_subcore", passed,
                  f"{figure:.2f} mW in {len(rows)} memories (at least the plan's {planned:.1f} mW, "
                  f"-{MACRO_TOLERANCE_PCT:.0f}%), "
                  f"of which {liberty:.2f} mW is their Liberty power, from {folder}/report.json")
            for master in sorted(macro_mw):
                mine = [1000.0 * float(row["total_w"]) for row in rows if row["cell"] == master]
                if mine:
                    print(f"note  {master}: {len(mine)} at {min(mine):.2f} to {max(mine):.2f} mW of Liberty power, "
                          f"plan {macro_mw[master]} mW each")

    # PARTITION POWER AT THE TOP
    # The top's analysis carries the current of all four copies, each at the partition's own workload power.
    if len(levels) == 2:
        folder, share, report, drops, notes = levels["isu_top"]
        partition_mw = levels["isu_subcore"][2].get("figures", {}).get("power_mw")
        carried = report.get("figures", {}).get("macro_power_mw")
        table = Path(folder) / "power" / "instances.tsv"
        copies = 0
        if table.is_file():
            with open(table) as handle:
                copies = sum(1 for row in csv.DictReader(handle, delimiter="\t") if row["cell"] == "isu_subcore")
        if partition_mw is None or carried is None or copies == 0:
            judge("partition power isu_top", False, f"no power_mw of the partition, no macro_power_mw of the top, or "
                  f"no isu_subcore in {table}")
        else:
            expected = copies * partition_mw
            judge("partition power isu_top", abs(carried - expected) <= expected * MACRO_TOLERANCE_PCT / 100,
                  f"{carried:.2f} mW for {copies} copies (partition's own run: {copies} x {partition_mw:.2f} mW "
                  f"+/- {MACRO_TOLERANCE_PCT:.0f}%), from {folder}/report.json")

    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
