#!/usr/bin/env python3
"""Spare cluster sites"""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers", help="lines of clock, x and y in um")
    parser.add_argument("--reach", type=float, required=True, help="x plus y, um")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--keepout", nargs=4, type=float, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    registers = {}
    with open(args.registers) as stream:
        for line in stream:
            clock, x, y = line.split()
            registers.setdefault(clock, []).append((float(x), float(y)))

    # candidate sites on a grid, outside the keep-outs
    x0, y0, x1, y1 = args.area
    candidates = []
    x = x0
    while x <= x1:
        y = y0
        while y <= y1:
            if not any(k[0] <= x <= k[2] and k[1] <= y <= k[3] for k in args.keepout):
                candidates.append((x, y))
            y += args.step
        x += args.step

    # greedy cover of each clock's registers
    with open(args.output, "w") as output:
        for clock in sorted(registers):
            points = registers[clock]
            covers = []
            for site in candidates:
                covers.append({index for index, point in enumerate(points)
                               if abs(point[0] - site[0]) + abs(point[1] - site[1]) <= args.reach})
            left = set(range(len(points)))
            chosen = []
            while left:
                best = max(range(len(candidates)), key=lambda index: (len(covers[index] & left), -index))
                if not covers[best] & left:
                    raise SystemExit(f"spare sites: {len(left)} {clock} registers out of reach")
                left -= covers[best]
                chosen.append(best)

            # drop sites whose registers the others reach, the least used first
            for site in sorted(chosen, key=lambda index: len(covers[index])):
                others = set().union(*(covers[index] for index in chosen if index != site))
                if covers[site] <= others:
                    chosen.remove(site)
            for site in chosen:
                output.write(f"{clock} {candidates[site][0]:.2f} {candidates[site][1]:.2f}\n")
            print(f"spare sites: {clock}, {len(points)} registers, {len(chosen)} clusters within {args.reach} um")


if __name__ == "__main__":
    main()
