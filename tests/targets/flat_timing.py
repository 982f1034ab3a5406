"""Judges the flat timing runs: slack in every mode and corner, and clock insertion delay and skew over every sink.

Run as: python3 tests/targets/flat_timing.py RUN_DIR... [--budget]

Each RUN_DIR is one mode and corner of flow/sta/flat.tcl. Insertion delay and skew are judged on the func runs.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

INSERTION_LIMIT_PS = {"clk": 595.0, "axi_clk": 714.0}
SKEW_LIMIT_PS = 100.0
MEMORY = re.compile(r"^fake")
PARTITION = re.compile(r"^(u_subcore\d+)/")


class Failed(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise Failed(f"missing {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Failed(f"{path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise Failed(f"{path}: no number in {key} for {row.get('pin', row)}")


def group_of(row, design):
    """Budget group of a sink: its partition's flops or the memory itself, the spine, or the AXI4-Lite registers."""
    match = PARTITION.match(row["pin"])
    if MEMORY.match(row["cell"]):
        return row["pin"]
    if match:
        return f"{match.group(1)} flops"
    if row["clock"] == "axi_clk":
        return "AXI4-Lite registers"
    return "flops" if design == "isu_subcore" else "spine registers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--budget", action="store_true", help="also print the latency of each budget group")
    args = parser.parse_args()

    results = []

    def judge(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")

    for run in map(Path, args.runs):
        try:
            summary = read_table(run / "summary.tsv")[0]
            design, mode, corner = summary["design"], summary["mode"], summary["corner"]
            setup = number(summary, "setup_ps", run / "summary.tsv")
            hold = number(summary, "hold_ps", run / "summary.tsv")
            unannotated = number(summary, "unannotated", run / "summary.tsv")
        except Failed as error:
            judge(f"flat {run.name}", False, str(error))
            continue

        # PARASITICS
        judge(f"flat parasitics {design} {mode} {corner}", unannotated == 0,
              f"{unannotated:.0f} loaded nets without parasitics (limit 0), from {run}")

        # SLACK
        judge(f"flat setup {design} {mode} {corner}", setup >= 0, f"{setup:+.1f} ps (limit 0), from {run}")
        judge(f"flat hold {design} {mode} {corner}", hold >= 0, f"{hold:+.1f} ps (limit 0), from {run}")
        if summary.get("boundary_setup_ps") and summary.get("boundary_hold_ps"):
            print(f"note  across the partition pins {mode} {corner}: setup "
                  f"{float(summary['boundary_setup_ps']):+.1f} ps, hold {float(summary['boundary_hold_ps']):+.1f} ps")
        if summary.get("from_ports"):
            try:
                from_setup = number(summary, "from_setup_ps", run / "summary.tsv")
                from_hold = number(summary, "from_hold_ps", run / "summary.tsv")
            except Failed as error:
                judge(f"flat from {summary['from_ports']}", False, str(error))
                continue
            judge(f"flat setup from {summary['from_ports']} {mode} {corner}", from_setup >= 0,
                  f"{from_setup:+.1f} ps (limit 0), from {run}")
            judge(f"flat hold from {summary['from_ports']} {mode} {corner}", from_hold >= 0,
                  f"{from_hold:+.1f} ps (limit 0), from {run}")
        if mode != "func":
            continue

        # INSERTION DELAY AND SKEW
        # Insertion counts the late arrival. Skew counts the arrival midway between early and late, so that the
        # derates do not widen it.
        try:
            sinks = read_table(run / "clock_sinks.tsv")
            for row in sinks:
                row["early"] = number(row, "early_ps", run / "clock_sinks.tsv")
                row["late"] = number(row, "late_ps", run / "clock_sinks.tsv")
                row["middle"] = (row["early"] + row["late"]) / 2
        except Failed as error:
            judge(f"flat clock {design} {corner}", False, str(error))
            continue

        unknown = sorted({row["clock"] for row in sinks} - INSERTION_LIMIT_PS.keys())
        if unknown:
            judge(f"insertion {design} {corner}", False, f"sinks of clocks with no limit: {' '.join(unknown)}")
        for clock, limit in INSERTION_LIMIT_PS.items():
            mine = [row for row in sinks if row["clock"] == clock]
            if not mine:
                continue
            worst = max(mine, key=lambda row: row["late"])
            judge(f"insertion {design} {corner} {clock}", worst["late"] <= limit,
                  f"{worst['late']:.1f} ps at {worst['pin']} (limit {limit:.0f} ps), over {len(mine)} sinks")

        earliest = min(sinks, key=lambda row: row["middle"])
        latest = max(sinks, key=lambda row: row["middle"])
        skew = latest["middle"] - earliest["middle"]
        judge(f"skew {design} {corner}", skew <= SKEW_LIMIT_PS,
              f"{skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f} ps), {earliest['middle']:.1f} ps at {earliest['pin']} to "
              f"{latest['middle']:.1f} ps at {latest['pin']}, over {len(sinks)} sinks")

        if not args.budget:
            continue

        # BUDGET GROUPS
        groups = {}
        for row in sinks:
            groups.setdefault(group_of(row, design), []).append(row["middle"])
        pins_path = run / "block_clock_pins.tsv"
        if pins_path.is_file():
            with open(pins_path) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    middle = (float(row["early_ps"]) + float(row["late_ps"])) / 2
                    groups.setdefault(f"{row['instance']} clock pin", []).append(middle)
        for name in sorted(groups):
            values = groups[name]
            print(f"budget  {corner}\t{name}\t{len(values)}\t{sum(values) / len(values):.1f}\t"
                  f"{min(values):.1f}\t{max(values):.1f}")

    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
