#!/usr/bin/env python3
"""Spare cell reach: how far each register is from the nearest spare of each kind."""

import argparse
import csv
import sys
from pathlib import Path

# The roles of a cluster, as flow/scripts/spare_list.tcl lists them, and
# the kind each counts as. The spare list has already checked each role's
# function, so a kind is named here by the master that the list gives it.
ROLES = {
    "inv_1": "inv_1",
    "inv_2": "inv_2",
    "buf_1": "buf_1",
    "buf_2": "buf_2",
    "nand2": "nand2",
    "nor2": "nor2",
    "a21oi": "a21oi",
    "o21ai": "o21ai",
    "xnor2": "xnor2",
    "mux2": "mux2",
    "flop": "flop",
    "tiehi": "tiehi",
    "tielo_0": "tielo",
    "tielo_1": "tielo",
}
SPARE_COLUMNS = ["instance", "master", "role", "cluster", "clock", "x_um", "y_um", "use"]
USES = ("free", "used")
REGISTER_COLUMNS = ["instance", "master", "clock", "x_um", "y_um"]
LISTED_PROBLEMS = 20


class Unread(Exception):
    pass


def read_list(path, columns):
    """Rows of a generated list, its comment lines left out."""
    try:
        with open(path, newline="") as stream:
            lines = [line for line in stream if not line.startswith("#")]
    except OSError as error:
        raise Unread(f"cannot read {path}: {error.strerror}")
    reader = csv.DictReader(lines)
    if reader.fieldnames is None:
        raise Unread(f"{path} has no header line")
    missing = [column for column in columns if column not in reader.fieldnames]
    if missing:
        raise Unread(f"{path}: no column {', '.join(missing)}")
    rows = []
    for number, row in enumerate(reader, 2):
        if None in row or any(row[column] is None for column in columns):
            raise Unread(f"{path}: row {number} has {len(row)} fields, the header {len(reader.fieldnames)}")
        if "use" in columns and row["use"] not in USES:
            raise Unread(f"{path}: row {number} ({row['instance']}): use '{row['use']}', not free or used")
        try:
            row["x"] = float(row["x_um"])
            row["y"] = float(row["y_um"])
        except ValueError:
            raise Unread(f"{path}: row {number} ({row['instance']}): no coordinates")
        rows.append(row)
    return rows


def check_clusters(spares):
    """Clusters with their clock, and the problems found in them."""
    problems = []
    clusters = {}
    seen = set()
    for row in spares:
        name = row["instance"]
        if name in seen:
            problems.append(f"{name} is listed twice")
        seen.add(name)
        role = row["role"]
        if role not in ROLES:
            problems.append(f"{name}: no role {role}")
        cluster = clusters.setdefault(row["cluster"], {"roles": {}, "clocks": set()})
        cluster["roles"][role] = row
        cluster["clocks"].add(row["clock"])
    for name, cluster in clusters.items():
        missing = [role for role in ROLES if role not in cluster["roles"]]
        if missing:
            problems.append(f"cluster {name} is incomplete: no {', '.join(missing)}")
        if len(cluster["clocks"]) != 1 or "" in cluster["clocks"]:
            problems.append(f"cluster {name} has no single clock: {', '.join(sorted(cluster['clocks']))}")
        cluster["clock"] = sorted(cluster["clocks"])[0]
    return clusters, problems


def kind_names(spares):
    """Each kind's name: its one master in the list, or its role where the list gives it several."""
    masters = {}
    for row in spares:
        if row["role"] in ROLES:
            masters.setdefault(ROLES[row["role"]], set()).add(row["master"])
    return {kind: masters[kind].pop() if len(masters[kind]) == 1 else kind
            for kind in dict.fromkeys(ROLES.values()) if kind in masters}


def worst_reach(registers, spares):
    """The register farthest from its nearest spare, that spare and the distance."""
    worst = None
    for register in registers:
        nearest = None
        for spare in spares:
            distance = abs(register["x"] - spare["x"]) + abs(register["y"] - spare["y"])
            if nearest is None or distance < nearest[0]:
                nearest = (distance, spare)
        if worst is None or nearest[0] > worst[0]:
            worst = (nearest[0], register, nearest[1])
    return worst


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Report, for each spare kind and clock, the worst x-plus-y distance from a register to "
        "the nearest free spare of that kind in a cluster on the register's clock, from the lists that "
        "flow/scripts/spare_list.tcl writes, and the spares already used. Fails on a distance over the "
        "limit, a clock with registers and no cluster, or an incomplete cluster.")
    parser.add_argument("spares", help="spare list (CSV)")
    parser.add_argument("registers", help="register list (CSV)")
    parser.add_argument("--limit", required=True, type=float, help="worst distance allowed, um")
    parser.add_argument("--csv", type=Path, help="write the table here as CSV")
    parser.add_argument("--rst", type=Path, help="write the table here as reStructuredText")
    arguments = parser.parse_args()

    try:
        spares = read_list(arguments.spares, SPARE_COLUMNS)
        # Leaf buffers that a routed top added for spare flops, and the clock
        # gates that hold a partition's spare flops off, are clock cells,
        # listed with their cluster but not spares themselves.
        clock_cells = [row for row in spares if row["role"] in ("clock_buffer", "clock_gate")]
        spares = [row for row in spares if row["role"] not in ("clock_buffer", "clock_gate")]
        if clock_cells:
            print(f"spare_reach: {len(clock_cells)} leaf buffers and clock gates of spare flops listed,"
                  " not counted as spares")
        registers = read_list(arguments.registers, REGISTER_COLUMNS)
    except Unread as error:
        print(f"spare_reach: ERROR {error}")
        print("spare_reach: FAIL, the lists could not be read")
        return 2
    clusters, problems = check_clusters(spares)
    names = kind_names(spares)
    print(f"spare_reach: {len(spares)} spares in {len(clusters)} clusters from {arguments.spares}")

    # list the used spares, which no register can count on
    used = [row for row in spares if row["use"] == "used"]
    for row in used:
        print(f"spare_reach: used {row['instance']} (cluster {row['cluster']}, role {row['role']})")
    for row in clock_cells:
        if row["use"] == "used":
            print(f"spare_reach: used {row['instance']} (cluster {row['cluster']}, {row['role']})")
    used_by_kind = {}
    for row in used:
        if row["role"] in ROLES:
            kind = names[ROLES[row["role"]]]
            used_by_kind[kind] = used_by_kind.get(kind, 0) + 1
    print(f"spare_reach: {len(used)} of {len(spares)} spares used, reach counted over the free ones")
    print(f"spare_reach: {len(registers)} registers from {arguments.registers}")
    print(f"spare_reach: limit {arguments.limit:g} um")

    clocks = sorted({row["clock"] for row in registers} | {cluster["clock"] for cluster in clusters.values()})
    cluster_count = {clock: sum(1 for cluster in clusters.values() if cluster["clock"] == clock) for clock in clocks}
    header = ["clock", "kind", "clusters", "registers", "worst_um", "register", "register_x_um", "register_y_um",
              "spare", "spare_x_um", "spare_y_um", "verdict"]
    rows = []
    for clock in clocks:
        on_clock = [row for row in registers if row["clock"] == clock]
        print(f"spare_reach: {clock}: {len(on_clock)} registers, {cluster_count[clock]} clusters", flush=True)
        if not on_clock:
            continue
        if cluster_count[clock] == 0:
            problems.append(f"{clock} has {len(on_clock)} registers and no cluster")
        for key, kind in names.items():
            candidates = [row for row in spares if row["role"] in ROLES and ROLES[row["role"]] == key
                          and row["use"] == "free" and row["cluster"] in clusters
                          and clusters[row["cluster"]]["clock"] == clock]
            if not candidates:
                rows.append([clock, kind, cluster_count[clock], len(on_clock), "none", "", "", "", "", "", "",
                             "no spare"])
                if cluster_count[clock]:
                    problems.append(f"{clock}: no free {kind} spare")
                continue
            distance, register, spare = worst_reach(on_clock, candidates)
            verdict = "over" if distance > arguments.limit else "ok"
            if distance > arguments.limit:
                problems.append(f"{clock} {kind}: worst distance {distance:.3f} um over the limit "
                                f"{arguments.limit:g} um, from {register['instance']} to {spare['instance']}")
            rows.append([clock, kind, cluster_count[clock], len(on_clock), f"{distance:.3f}",
                         register["instance"], register["x_um"], register["y_um"],
                         spare["instance"], spare["x_um"], spare["y_um"], verdict])

    short = [[row[0], row[1], str(row[2]), row[4], row[11], f"``{row[5]}``" if row[5] else "",
              f"``{row[8]}``" if row[8] else ""] for row in rows]
    text = rst_table(["clock", "kind", "clusters", "worst (um)", "verdict", "register at the worst point",
                      "nearest spare"], short)
    counts = ", ".join(f"{clock} {cluster_count[clock]}" for clock in clocks)
    verdict = "FAIL" if problems else "PASS"
    used_text = ", ".join(f"{kind} {count}" for kind, count in used_by_kind.items())
    text += f"\nLimit {arguments.limit:g} um, free spares only. Clusters per clock: {counts or 'none'}. "
    text += f"Used spares by kind: {used_text or 'none'}. {verdict}.\n"
    print(text, end="")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(header)
            writer.writerows(rows)
        print(f"spare_reach: table written to {arguments.csv}")
    if arguments.rst:
        arguments.rst.write_text(text)
        print(f"spare_reach: table written to {arguments.rst}")

    for problem in problems[:LISTED_PROBLEMS]:
        print(f"spare_reach: ERROR {problem}")
    if len(problems) > LISTED_PROBLEMS:
        print(f"spare_reach: and {len(problems) - LISTED_PROBLEMS} more")
    worst = max((float(row[4]) for row in rows if row[4] != "none"), default=None)
    worst_text = "no distance" if worst is None else f"worst {worst:.3f} um"
    if problems:
        print(f"spare_reach: FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''}, {worst_text} "
              f"against {arguments.limit:g} um")
        return 1
    print(f"spare_reach: PASS {worst_text} against {arguments.limit:g} um, clusters per clock: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
