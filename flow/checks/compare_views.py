#!/usr/bin/env python3
"""Timing views of two releases, arc by arc"""

import argparse
import re
import sys


def arcs(path):
    """Every table of every timing arc, keyed by pin, related pin, type, table and order."""
    tables = {}
    pin = related = kind = table = None
    order = {}
    values = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)', text)
            if match:
                pin = match.group(1)
                order = {}
                continue
            if text.startswith("timing()") or text.startswith("timing ()"):
                related = kind = None
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r'timing_type\s*:\s*"?([^";]+)"?', text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(', text)
            if match and pin and related:
                table = match.group(1)
                continue
            if text.startswith("values(") and table:
                values = text
                if not text.endswith(");"):
                    continue
            elif values is not None:
                values += text
                if not text.endswith(");"):
                    continue
            else:
                continue
            numbers = [float(number) for number in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values[6:])]
            key = (pin, related, kind, table)
            count = order.get(key, 0)
            order[key] = count + 1
            tables[key + (count,)] = numbers
            values = None
            table = None
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--label", default="")
    parser.add_argument("--top", type=int, default=5, help="arcs to name, the largest differences first")
    arguments = parser.parse_args()
    old = arcs(arguments.old)
    new = arcs(arguments.new)
    if not old or not new:
        print(f"compare views: no timing arcs read from {arguments.old if not old else arguments.new}")
        return 1
    only_one = sorted(set(old) ^ set(new))
    differences = {}
    indexed = 0
    for key in old.keys() & new.keys():
        if len(old[key]) != len(new[key]):
            indexed += 1
            continue
        largest = max(abs(first - second) for first, second in zip(old[key], new[key]))
        arc = key[:3]
        differences[arc] = max(differences.get(arc, 0.0), largest)
    ranked = sorted(differences.items(), key=lambda item: -item[1])
    print(f"compare views: {arguments.label} {len(differences)} arcs compared, "
          f"{indexed} tables indexed otherwise, {len(only_one)} tables in one view only")
    for (pin, related, kind), largest in ranked[:arguments.top]:
        print(f"compare views: {arguments.label} {pin} from {related} ({kind}) {largest * 1000:.1f} ps")
    within = [largest for arc, largest in ranked[arguments.top:]]
    if within:
        print(f"compare views: {arguments.label} every other arc within {max(within) * 1000:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
