"""Writes copies of a flat timing run or of the sign-off reports with planted faults, for the target checks to catch.

Run as: python3 tests/targets/plant_reports.py flat GOOD_RUN BAD_RUN
        python3 tests/targets/plant_reports.py ir GOOD_PARTITION_DIR BAD_DIR

The ir case writes BAD_DIR/isu_subcore and BAD_DIR/isu_top, the second made from the partition's report.
"""

import argparse
import csv
import json
import shutil
import sys
from pathlib import Path


def rewrite_table(path, change):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        fields = reader.fieldnames
        rows = list(reader)
    change(rows)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def plant_flat(good, bad):
    """Hold at -5 ps, 12 nets without parasitics, and one flop clocked 700 ps late."""
    for name in ("summary.tsv", "clock_sinks.tsv"):
        if not (good / name).is_file():
            raise SystemExit(f"plant: missing {good / name}")
    shutil.rmtree(bad, ignore_errors=True)
    bad.mkdir(parents=True)
    for name in ("summary.tsv", "clock_sinks.tsv", "block_clock_pins.tsv"):
        if (good / name).is_file():
            shutil.copy(good / name, bad / name)

    def late_hold(rows):
        rows[0]["hold_ps"] = "-5.0"
        rows[0]["unannotated"] = "12"

    def late_sink(rows):
        flop = next(row for row in rows if not row["cell"].startswith("fake"))
        flop["early_ps"] = "660.0"
        flop["late_ps"] = "700.0"

    rewrite_table(bad / "summary.tsv", late_hold)
    rewrite_table(bad / "clock_sinks.tsv", late_sink)
    return "hold -5 ps, 12 nets without parasitics, one flop at 700 ps"


def plant_ir(good, bad):
    """The partition judged at 1.0%, fed on M5, with 2 mW of macro power; the top at 2.5%, fed over M9 stripes, with
    its partitions at no power."""
    if not (good / "report.json").is_file() or not (good / "power" / "instances.tsv").is_file():
        raise SystemExit(f"plant: missing report.json or power/instances.tsv under {good}")
    shutil.rmtree(bad, ignore_errors=True)
    report = json.loads((good / "report.json").read_text())

    partition = json.loads(json.dumps(report))
    ir = partition["checks"]["ir"]
    for item in ir["items"]:
        if not item["name"].startswith("drop/"):
            continue
        value = item["text"].split(" %")[0]
        item["text"] = f"{value} % (at most 1.0)" + item["text"].split(")", 1)[1]
    ir["notes"] = [note.replace(" on M6", " on M5") for note in ir["notes"]]
    partition["figures"]["macro_power_mw"] = 2.0
    (bad / "isu_subcore" / "power").mkdir(parents=True)
    (bad / "isu_subcore" / "report.json").write_text(json.dumps(partition, indent=1))
    shutil.copy(good / "power" / "instances.tsv", bad / "isu_subcore" / "power" / "instances.tsv")

    top = json.loads(json.dumps(report))
    top["name"] = top["top"] = "isu_top"
    ir = top["checks"]["ir"]
    ir["items"] = [item for item in ir["items"] if item["name"].startswith("drop/")]
    for item in ir["items"]:
        item["text"] = "2.5 % (at most 1.5)" + item["text"].split(")", 1)[1]
    ir["notes"] = ["static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9"]
    top["figures"]["macro_power_mw"] = 0.0
    (bad / "isu_top" / "power").mkdir(parents=True)
    (bad / "isu_top" / "report.json").write_text(json.dumps(top, indent=1))
    rows = "".join(f"u_subcore{number}\tisu_subcore\t0.0\t0.0\t0.0\t0.0\n" for number in range(4))
    (bad / "isu_top" / "power" / "instances.tsv").write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + rows)
    return ("partition limit 1.0% fed on M5 with 2 mW of macros, top at 2.5% fed over its M9 pins and carrying "
            "no partition power")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("flat", "ir"))
    parser.add_argument("good", type=Path)
    parser.add_argument("bad", type=Path)
    args = parser.parse_args()
    what = (plant_flat if args.fault == "flat" else plant_ir)(args.good, args.bad)
    print(f"plant {args.fault}: {what}, written to {args.bad}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
