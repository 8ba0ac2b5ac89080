#!/usr/bin/env python3
"""Slack through the changed nets before and after a metal-only change."""

import argparse
import csv
import sys

CASES = [("func", "slow", "setup_ns"), ("func", "fast", "hold_ns"),
         ("shift", "slow", "setup_ns"), ("shift", "fast", "hold_ns")]


def read(path):
    with open(path, newline="") as stream:
        return {row["net"]: row for row in csv.DictReader(stream)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="holds before_MODE_CORNER.csv and after_MODE_CORNER.csv")
    parser.add_argument("--setup-min", type=float, default=0.30)
    parser.add_argument("--hold-min", type=float, default=0.0)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        tables = {}
        for mode, corner, _ in CASES:
            for when in ("before", "after"):
                tables[when, mode, corner] = read(f"{args.folder}/{when}_{mode}_{corner}.csv")
    except (OSError, KeyError) as error:
        print(f"changed timing: ERROR {error}")
        return 1

    problems = []
    rows = []
    nets = list(tables["after", "func", "slow"])
    for net in nets:
        row = [net]
        for mode, corner, figure in CASES:
            before = tables["before", mode, corner].get(net, {}).get(figure, "")
            after = tables["after", mode, corner].get(net, {}).get(figure, "")
            row.append(f"{before or '-'} / {after or '-'}")
            if after == "":
                # A tie net, or scan_en's in either mode, carries a constant
                # and has no path; a net that had one, or a new net, must.
                if before != "" or (net.startswith("eco13_") and mode == "func"):
                    problems.append(f"{net}: no {mode} {corner} {figure[:-3]} figure after the change")
                continue
            limit = args.setup_min if figure == "setup_ns" and mode == "func" else (
                0.0 if figure == "setup_ns" else args.hold_min)
            if float(after) < limit:
                problems.append(f"{net}: {mode} {corner} {figure[:-3]} {after} ns below {limit}")
        rows.append(row)

    head = ["net", "func setup slow", "func hold fast", "shift setup slow", "shift hold fast"]
    widths = [max(len(str(row[i])) for row in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    with open(args.rst, "w") as stream:
        stream.write("Slack (ns) through each changed net, before / after; - where the net had none.\n\n")
        stream.write(rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(head, widths)) + "\n" + rule + "\n")
        for row in rows:
            stream.write("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)) + "\n")
        stream.write(rule + "\n")
    print(open(args.rst).read())
    for problem in problems:
        print(f"changed timing: ERROR {problem}")
    if problems:
        print(f"changed timing: FAIL, {len(problems)} problems; a repair with spare cells is needed")
        return 1
    print(f"changed timing: PASS, {len(nets)} nets, setup at least {args.setup_min} ns in func, hold at least {args.hold_min} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
