#!/usr/bin/env python3
"""Area by kind across stages"""

import csv
import sys
from pathlib import Path

STAGES = [("1_synth", "synthesis"), ("3_place", "placed"), ("4_cts", "after the tree"),
          ("6_final", "routed")]


def main():
    folder = Path(sys.argv[1])
    levels = sys.argv[2:]
    figures = {}
    kinds = set()
    for level in levels:
        for stage, _ in STAGES:
            path = folder / f"{level}_{stage}.csv"
            if not path.exists():
                raise SystemExit(f"area table: no {path}")
            with open(path) as stream:
                for row in csv.DictReader(stream):
                    figures[level, stage, row["kind"]] = (int(row["cells"]), float(row["area_um2"]))
                    kinds.add(row["kind"])
    kinds.discard("fill")
    kinds = sorted(kinds)

    # one table a level, kinds down, stages across
    for level in levels:
        header = ["kind"] + [f"{label} cells" for _, label in STAGES] + [f"{label} um2" for _, label in STAGES]
        rows = []
        totals = [0] * (2 * len(STAGES))
        for kind in kinds + ["total"]:
            row = [kind]
            values = []
            for index, (stage, _) in enumerate(STAGES):
                if kind == "total":
                    values.append((totals[index], totals[len(STAGES) + index]))
                    continue
                cells, area = figures.get((level, stage, kind), (0, 0.0))
                totals[index] += cells
                totals[len(STAGES) + index] += area
                values.append((cells, area))
            row += [str(cells) for cells, _ in values] + [f"{area:,.0f}" for _, area in values]
            rows.append(row)
        widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(level)
        print("-" * len(level))
        print()
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
        print(rule)
        for row in rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
        print(rule)
        print()


if __name__ == "__main__":
    main()
