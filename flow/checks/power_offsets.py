#!/usr/bin/env python3
"""Layout power estimates against the sign-off power run"""

import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

from power_tables import FIGURES, Failure, read_figures, read_tsv, rst_table, watts

STAGES = [
    ("3_place", "placed"),
    ("4_cts", "after the tree"),
    ("5_1_grt", "globally routed"),
    ("6_final", "routed"),
    ("6_final_spef", "routed, the flow's extraction"),
]


def estimate(path):
    rows = read_tsv(path)
    total = [row for row in rows if row["group"] == "total"]
    if len(total) != 1:
        raise Failure(f"{path} has no total line")
    row = total[0]
    return row["parasitics"], int(row["annotated"]), int(row["pins"]), watts(row, "total_w")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", type=Path, required=True, help="the sign-off power run's folder")
    parser.add_argument("--estimates", type=Path, required=True, help="the estimate sessions' folder")
    parser.add_argument("--results", type=Path, required=True, help="the flow's results folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN")
    parser.add_argument("--limit", type=float, default=0.5, help="largest error of the run's own sum, in percent")
    args = parser.parse_args()
    tag = f"power offsets: {args.level}"
    try:
        # The estimates hold the level's own cells, so they are set against
        # the run's instance table, partitions apart.
        partitions = {}
        for item in args.partition:
            cell, _, path = item.partition("=")
            _, figures = read_figures(Path(path), FIGURES)
            partitions[cell] = figures["power_mw"] * 1e-3
        # The estimates mean nothing against a run of another layout.
        inputs = json.loads((args.run / "report.json").read_text()).get("inputs", {})
        used = [digest for name, digest in inputs.items() if name.endswith("results/6_final.def")]
        if len(used) != 1:
            raise Failure(f"{args.run}/report.json names no routed DEF among its inputs")
        layout = args.results / "6_final.def"
        if not layout.is_file():
            raise Failure(f"no {layout}")
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
        if digest != used[0]:
            raise Failure(f"the run was made on the DEF {used[0][:8]}, and {layout} is {digest[:8]}: "
                          f"make the run again")
        print(f"{tag}: the run and the flow's results share the routed DEF {digest[:8]}")
        rows = read_tsv(args.run / "power" / "instances.tsv")
        own = sum(watts(row) for row in rows if row["cell"] not in partitions)
        count = {cell: sum(1 for row in rows if row["cell"] == cell) for cell in partitions}
        added = sum(partitions[cell] * count[cell] for cell in partitions)
        try:
            _, figures = read_figures(args.run, ("power_mw",))
            error = abs(own + added - figures["power_mw"] * 1e-3) / (figures["power_mw"] * 1e-3) * 100.0
            print(f"{tag}: the run's figure {figures['power_mw']:.4f} mW, its table and partitions "
                  f"{(own + added) * 1e3:.4f} mW ({error:.3f}%)")
            if error > args.limit:
                raise Failure(f"the run's table and its figure differ by {error:.3f}%")
        except Failure as missing:
            if "has no figure" not in str(missing):
                raise
            print(f"{tag}: {missing}; the estimates are set against its instance table alone")
        print(f"{tag}: sign-off {own * 1e3:.4f} mW in the level's own cells")

        table = []
        for stage, label in STAGES:
            path = args.estimates / f"{stage}.tsv"
            if not path.exists():
                print(f"{tag}: no estimate at {stage}")
                continue
            parasitics, annotated, pins, power = estimate(path)
            _, _, _, layout_power = estimate(args.estimates / f"{stage}_layout.tsv")
            offset = power - own
            layout_offset = layout_power - own
            print(f"{tag}: {stage} {power * 1e3:.4f} mW, offset {offset * 1e3:+.4f} mW "
                  f"({100.0 * offset / own:+.1f}%), the layout tool's own {layout_power * 1e3:.4f} mW")
            table.append([label, parasitics.replace("_", " "), f"{annotated}/{pins}", f"{power * 1e3:.3f}",
                          f"{offset * 1e3:+.3f}", f"{100.0 * offset / own:+.1f}", f"{layout_power * 1e3:.3f}",
                          f"{100.0 * layout_offset / own:+.1f}"])
        if not any(row[0] == "routed" for row in table):
            raise Failure(f"no estimate of the routed database in {args.estimates}")
    except Failure as error:
        print(f"{tag}: FAIL, {error}")
        return 1

    header = ["stage", "parasitics", "annotated", "estimate_mw", "offset_mw", "offset_pct", "layout_tool_mw",
              "layout_tool_offset_pct"]
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "estimate.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(table)
    title = f"Power estimates of {args.level}"
    text = [title, "=" * len(title), "",
            f"Written by flow/checks/power_offsets.py. OpenROAD's report_power on each database of the flow, with "
            f"the flow's parasitics and the activity of the sign-off run in ``{args.run}``, against that run's "
            f"{own * 1e3:.3f} mW in the level's own cells. An offset below zero means the estimate reads low.", ""]
    if partitions:
        text += [f"The partitions' {added * 1e3:.3f} mW from their own runs come on top of every figure.", ""]
    text += [rst_table(header, table)]
    (args.out / "estimate.rst").write_text("\n".join(text))
    print(f"{tag}: PASS, table in {args.out}/estimate.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
