#!/usr/bin/env python3
"""Power breakdown tables of a sign-off power run"""

import argparse
import csv
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro", "physical"]
GROUP_LABELS = {
    "clock": "clock (tree buffers, clock gates)",
    "sequential": "sequential (registers)",
    "combinational": "combinational",
    "macro": "macro",
    "physical": "fill, taps and diodes",
}
SRAM_PARTS = ["A_CLK", "A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN/A_REN", "A_DOUT", "other"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def read_tsv(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing or empty {path}")
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_activity(path):
    """Toggle rate (per second) and duty of every pin of the activity file"""
    if not path.is_file():
        raise Failure(f"missing {path}")
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = ACTIVITY_LINE.match(line.strip())
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif "::so::activity(" in line and line.lstrip().startswith("set "):
                raise Failure(f"{path}:{number}: activity line not understood: {line.strip()[:80]}")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def watts(row, column="total_w"):
    value = row[column]
    try:
        return float(value)
    except ValueError:
        raise Failure(f"{row.get('instance', '?')}: {column} is not a number: {value!r}")


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.1f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


class Checks:
    """Sum checks, each printed as it is made"""

    def __init__(self, level, limit):
        self.level = level
        self.limit = limit
        self.failed = []

    def compare(self, what, value, reference):
        error = abs(value - reference) / abs(reference) * 100.0 if reference else (0.0 if value == 0 else 100.0)
        status = "ok" if error <= self.limit else "FAIL"
        print(f"power tables: {self.level}: {what}: {value * 1e3:.4f} mW against {reference * 1e3:.4f} mW, "
              f"{error:.3f}% (limit {self.limit}%) {status}")
        if status != "ok":
            self.failed.append(what)


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def rst_table(header, rows):
    widths = [max(len(str(header[column])), *(len(str(row[column])) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def unit_by_name(name, group, top):
    if name.startswith("spare_"):
        return "spares"
    if group == "physical":
        return "fill, taps and diodes"
    if group in ("macro", "partition"):
        return name.split(".", 1)[0]
    if "." in name:
        return name.split(".", 1)[0]
    if group == "sequential" or "$" in name:
        return top
    return None


def attribute_units(instances, groups, gates, pins, top):
    """Unit of every instance: by name, else by the registers its output reaches"""
    units = {}
    for name in instances:
        group = groups[name]
        if group == "clock" and name not in gates and not name.startswith("spare_"):
            units[name] = "clock tree"
        else:
            units[name] = unit_by_name(name, group, top)

    driver = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    for row in pins:
        if row["direction"] == "output":
            driver[row["net"]] = row["instance"]
        elif row["direction"] == "input":
            loads[row["net"]].append(row["instance"])
            inputs[row["instance"]].append(row["net"])
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net, sink_list in loads.items():
        source = driver.get(net)
        if source is None:
            continue
        for sink in sink_list:
            fanout[source].add(sink)
            fanin[sink].add(source)

    named = {name for name, unit in units.items() if unit not in (None, "clock tree", "spares", "fill, taps and diodes")}
    open_cells = {name for name, unit in units.items() if unit is None}

    def reach(start, graph, memo):
        # depth-first, without recursion, over the unnamed cells only
        stack = [(start, iter(graph[start]))]
        found = {start: set()}
        while stack:
            cell, children = stack[-1]
            advanced = False
            for child in children:
                if child in named:
                    found[cell].add(child)
                elif child in open_cells:
                    if child in memo:
                        found[cell] |= memo[child]
                    elif child not in found:
                        found[child] = set()
                        stack.append((child, iter(graph[child])))
                        advanced = True
                        break
            if not advanced:
                stack.pop()
                memo[cell] = frozenset(found[cell])
                if stack:
                    found[stack[-1][0]] |= memo[cell]
        return memo[start]

    forward = {}
    backward = {}
    for name in sorted(open_cells):
        ends = reach(name, fanout, forward)
        if not ends:
            ends = reach(name, fanin, backward)
        if ends:
            counts = Counter(units[end] for end in ends)
            units[name] = min(counts, key=lambda unit: (-counts[unit], unit))
        else:
            units[name] = "other"
    return units


def read_figures(run, keys):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"missing {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    absent = [key for key in keys if key not in figures]
    if absent:
        items = report.get("checks", {}).get("power", {}).get("items", [])
        said = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in items if item.get("status") != "pass")
        raise Failure(f"{path} has no figure {absent[0]}" + (f" (its power check says {said})" if said else ""))
    return report, figures


COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")


def instance_powers(rows, partitions):
    """Internal, switching, leakage and total power of each instance, a
    partition's taken from its own run"""
    powers = {}
    for row in rows:
        if row["cell"] in partitions:
            powers[row["instance"]] = partitions[row["cell"]]
        else:
            powers[row["instance"]] = tuple(watts(row, column) for column in COLUMNS)
    return powers


def layout_note(level, run, report, results):
    """A sentence on the run's routed DEF against the one in the results"""
    used = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("results/6_final.def")]
    if results is None or len(used) != 1:
        return ""
    layout = results / "6_final.def"
    if not layout.is_file():
        return f"The run was made on the routed DEF {used[0][:8]}."
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    if digest == used[0]:
        return f"The run was made on the routed DEF {used[0][:8]}, the one in ``{results}``."
    print(f"power tables: {level}: the run was made on the DEF {used[0][:8]}, and {layout} is now {digest[:8]}")
    return (f"The run was made on the routed DEF {used[0][:8]}, and the level has been laid out again since "
            f"(``{layout}`` is {digest[:8]}), so these tables are of the earlier layout.")


def build(level, run, breakdown, out, limit, partition_runs, results=None):
    checks = Checks(level, limit)
    report, figures = read_figures(run, FIGURES)
    note = layout_note(level, run, report, results)
    run_total = figures["power_mw"] * 1e-3
    top = report.get("top", level)
    partitions = {}
    for cell, path in partition_runs.items():
        _, partition_figures = read_figures(path, FIGURES)
        partitions[cell] = tuple(partition_figures[key] * 1e-3 for key in FIGURES)
        print(f"power tables: {level}: each {cell} draws {partitions[cell][3] * 1e3:.4f} mW by {path}")

    run_rows = read_tsv(run / "power" / "instances.tsv")
    session_rows = read_tsv(breakdown / "instances.tsv")
    design = {row["group"]: row for row in read_tsv(breakdown / "design.tsv")}
    pins = read_tsv(breakdown / "pins.tsv")
    tree = read_tsv(breakdown / "clock_tree.tsv")
    sram_rows = read_tsv(breakdown / "sram.tsv") if (breakdown / "sram.tsv").exists() else None
    if sram_rows is None:
        raise Failure(f"missing {breakdown}/sram.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    print(f"power tables: {level}: {len(run_rows)} instances in the run's table, {len(session_rows)} in the session's, "
          f"{len(activity)} pins in the activity file")

    run_power = instance_powers(run_rows, partitions)
    session_power = instance_powers(session_rows, partitions)
    cells = {row["instance"]: row["cell"] for row in session_rows}
    groups = {row["instance"]: "partition" if row["cell"] in partitions else row["group"] for row in session_rows}
    missing = set(groups) ^ set(run_power)
    if missing:
        raise Failure(f"{len(missing)} instances not in both tables, first {sorted(missing)[0]}")
    used = {cells[name] for name in groups if groups[name] == "partition"}
    if used != set(partitions):
        raise Failure(f"partition cells given {sorted(partitions)}, found {sorted(used)}")

    def power(name):
        return run_power[name][3]

    # (a) report_power groups, from the session's own instance powers
    group_names = GROUPS + (["partition"] if partitions else [])
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in group_names}
    for name, group in groups.items():
        if group not in sums:
            raise Failure(f"unknown group {group} of {name}")
        sums[group][0] += 1
        for index in range(4):
            sums[group][index + 1] += session_power[name][index]
    totals = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    clock_pins = float(design["register_clock_pins"]["total_w"])
    clock_pin_count = int(float(design["register_clock_pin_count"]["total_w"]))
    group_rows = []
    for group in group_names:
        count, internal, switching, leakage, total = sums[group]
        label = GROUP_LABELS.get(group, f"partitions ({', '.join(sorted(partitions))}, by their own runs)")
        group_rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(total), share(total, totals[4])])
    group_rows.append(["total", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(totals[4]), "100.0"])
    # The run's internal and switching figures leave the partitions out.
    checks.compare("groups, total", totals[4], run_total)
    own = [totals[index] - (sums["partition"][index] if partitions else 0.0) for index in range(5)]
    checks.compare("groups, internal in the level's own cells", own[1], figures["internal_power_mw"] * 1e-3)
    checks.compare("groups, switching in the level's own cells", own[2], figures["switching_power_mw"] * 1e-3)
    partition_total = sums["partition"][4] if partitions else 0.0
    checks.compare("report_power total and partitions", float(design["total"]["total_w"]) + partition_total, run_total)

    # (b) units, from the run's own table
    gates = {row["instance"] for row in tree if row["kind"] == "gate"}
    units = attribute_units(list(groups), groups, gates, pins, top)
    unit_sums = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, values in run_power.items():
        entry = unit_sums[units[name]]
        entry[0] += 1
        entry[1] += groups[name] == "sequential"
        for index in range(4):
            entry[index + 2] += values[index]
    unit_total = sum(entry[5] for entry in unit_sums.values())
    fixed = ["clock tree", "spares", "other", "fill, taps and diodes"]
    order = sorted((unit for unit in unit_sums if unit not in fixed), key=lambda unit: (-unit_sums[unit][5], unit))
    order += [unit for unit in fixed if unit in unit_sums]
    unit_rows = [[unit, unit_sums[unit][0], unit_sums[unit][1], mw(unit_sums[unit][2]), mw(unit_sums[unit][3]),
                  mw(unit_sums[unit][4]), mw(unit_sums[unit][5]), share(unit_sums[unit][5], unit_total)]
                 for unit in order]
    unit_rows.append(["total", sum(entry[0] for entry in unit_sums.values()),
                      sum(entry[1] for entry in unit_sums.values()),
                      *(mw(sum(entry[index] for entry in unit_sums.values())) for index in (2, 3, 4, 5)), "100.0"])
    checks.compare("units, total", unit_total, run_total)

    # (c) clock gate groups, the partitions' own trees left in their rows
    roots = [row["instance"] for row in tree if row["kind"] == "root"]
    if not roots:
        raise Failure(f"{breakdown}/clock_tree.tsv has no clock root")
    members = defaultdict(lambda: defaultdict(list))
    root_of = {}
    for row in tree:
        if row["kind"] in ("buffer", "load", "gate"):
            members[row["group"]][row["kind"]].append(row["instance"])
        if row["kind"] == "root":
            root_of[row["instance"]] = row["instance"]
        elif row["kind"] == "gate":
            root_of[row["instance"]] = root_of.get(row["group"], row["group"])
    gate_output = {row["instance"]: row["pin"] for row in pins
                   if row["instance"] in gates and row["direction"] == "output"}
    root_rate = {}
    for root in roots:
        if root not in activity:
            raise Failure(f"no activity for the clock root {root}")
        root_rate[root] = activity[root][0]

    counted = set()
    gate_rows = []
    spare = [0, 0.0, 0, 0.0, 0.0]
    gate_sum = 0.0
    for group in roots + sorted(gates):
        loads = [name for name in members[group]["load"] if groups.get(name) != "partition"]
        registers = [name for name in loads if groups.get(name) == "sequential"]
        macros = [name for name in loads if groups.get(name) == "macro"]
        buffers = members[group]["buffer"]
        register_power = sum(power(name) for name in registers)
        macro_power = sum(power(name) for name in macros)
        tree_power = sum(power(name) for name in buffers)
        other_power = sum(power(name) for name in loads if name not in registers and name not in macros)
        gate_power = power(group) if group in gates else 0.0
        for name in loads + buffers + ([group] if group in gates else []):
            if name in counted:
                raise Failure(f"{name} is on the clock tree twice")
            counted.add(name)
        total = register_power + macro_power + tree_power + other_power + gate_power
        gate_sum += total
        if group.startswith("spare_"):
            spare[0] += 1
            spare[1] += gate_power
            spare[2] += len(registers)
            spare[3] += register_power + macro_power + other_power
            spare[4] += tree_power
            continue
        if group in gates:
            pin = f"{group}.{gate_output.get(group, 'GCLK')}"
            if pin not in activity:
                raise Failure(f"no activity for the gated clock {pin}")
            opened = share(activity[pin][0], root_rate[root_of[group]])
        else:
            opened = "100.0"
        gate_rows.append([group, len(registers), mw(register_power), mw(macro_power), mw(gate_power), len(buffers),
                          mw(tree_power), mw(total), opened])
    if spare[0]:
        gate_rows.append([f"spare clock gates ({spare[0]})", spare[2], mw(spare[3]), mw(0.0), mw(spare[1]),
                          0, mw(spare[4]), mw(spare[1] + spare[3] + spare[4]), "-"])
    if partitions:
        gate_rows.append(["partitions, by their own runs", "-", "-", "-", "-", "-", "-", mw(partition_total), "-"])
        counted |= {name for name in groups if groups[name] == "partition"}
    rest = sum(power(name) for name in run_power if name not in counted)
    gate_rows.append(["off the clock trees", "-", "-", "-", "-", "-", "-", mw(rest), "-"])
    gate_rows.append(["total", sum(1 for name in counted if groups[name] == "sequential"), "", "", "", "", "",
                      mw(gate_sum + partition_total + rest), ""])
    checks.compare("clock gate groups, total", gate_sum + partition_total + rest, run_total)

    # (d) SRAMs by pin group and bank
    values = defaultdict(dict)
    for row in sram_rows:
        values[row["sram"]][row["state"], row["part"]] = float(row["value"])
    bank_rows = []
    part_rows = []
    part_sums = defaultdict(lambda: [0.0, 0.0])
    sram_total = 0.0
    for sram in sorted(values):
        value = values[sram]
        duty = value["workload", "men_duty"]
        total = value["workload", "total"]
        idle_total = value["idle", "total"]
        if abs(value["restored", "total"] - total) > 1e-6 * max(total, 1e-12):
            raise Failure(f"{sram}: the activity was not restored")
        parts = {}
        for part in SRAM_PARTS:
            parts[part] = total - value["workload", part]
            part_sums[part][0] += parts[part]
            part_sums[part][1] += (1.0 - duty) * (idle_total - value["idle", part])
        leakage = value["workload", "still"]
        part_sums["leakage"][0] += leakage
        part_sums["leakage"][1] += (1.0 - duty) * value["idle", "still"]
        checks.compare(f"SRAM {sram}, pin groups", sum(parts.values()) + leakage, total)
        checks.compare(f"SRAM {sram}, against the run's table", total, power(sram))
        sram_total += total
        bank = sram.split(".u_memory")[0].split(".")[-1] if ".u_memory" in sram else sram
        toggles = 2.0 * value["workload", "men_density"] / root_rate[roots[0]]
        bank_rows.append([bank, f"{100.0 * duty:.1f}", f"{toggles:.3f}", uw(total),
                          *(uw(parts[part]) for part in SRAM_PARTS), uw(leakage), uw((1.0 - duty) * idle_total)])
    for part in SRAM_PARTS + ["leakage"]:
        part_rows.append([part, uw(part_sums[part][0]), share(part_sums[part][0], sram_total), uw(part_sums[part][1])])
    part_rows.append(["total", uw(sram_total), "100.0" if sram_total else "-",
                      uw(sum(entry[1] for entry in part_sums.values()))])
    if values:
        checks.compare("SRAMs, total", sram_total, sum(power(sram) for sram in values))

    # write the tables, the text only when every sum holds
    out.mkdir(parents=True, exist_ok=True)
    group_header = ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
    unit_header = ["unit", "cells", "registers", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
    gate_header = ["clock gate", "registers", "registers_mw", "macros_mw", "gate_mw", "tree_cells", "tree_mw",
                   "total_mw", "open_pct"]
    bank_header = ["bank", "active_pct", "men_toggles_per_cycle", "total_uw"] + \
        [f"{part}_uw" for part in SRAM_PARTS] + ["leakage_uw", "idle_cycles_uw"]
    part_header = ["pin group", "power_uw", "share_pct", "idle_cycles_uw"]
    write_csv(out / "groups.csv", group_header, group_rows)
    write_csv(out / "units.csv", unit_header, unit_rows)
    write_csv(out / "clock_gates.csv", gate_header, gate_rows)
    write_csv(out / "sram_banks.csv", bank_header, bank_rows)
    write_csv(out / "sram_pins.csv", part_header, part_rows)
    text_path = out / "breakdown.rst"
    if text_path.exists():
        text_path.unlink()
    if checks.failed:
        return checks.failed

    title = f"Power of {level}"
    text = [title, "=" * len(title), "",
            f"Written by flow/checks/power_tables.py from the sign-off power run in ``{run}``: "
            f"{figures['power_mw']:.3f} mW on the locked workload, typical corner. "
            f"Every table adds up to that figure within {limit}%.", ""]
    if note:
        text += [note, ""]
    if partitions:
        text += [f"Each partition's power is the figure of its own power run, as the sign-off takes it: "
                 + ", ".join(f"{cell} {partitions[cell][3] * 1e3:.3f} mW ({partition_runs[cell]})"
                             for cell in sorted(partitions)) + ".", ""]
    text += ["By group", "--------", "",
             rst_table(group_header, group_rows),
             f"The register clock pins draw {mw(clock_pins)} mW of the sequential group "
             f"({clock_pin_count} pins, twice the drop when their toggle rate is halved).", "",
             "By unit", "-------", "",
             rst_table(unit_header, unit_rows),
             "By clock gate", "-------------", "",
             rst_table(gate_header, gate_rows)]
    if values:
        text += ["SRAMs by bank", "-------------", "", rst_table(bank_header, bank_rows),
                 "SRAMs by pin group", "------------------", "", rst_table(part_header, part_rows)]
    else:
        text += ["This level has no SRAM.", ""]
    text_path.write_text("\n".join(text))
    return checks.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", type=Path, required=True, help="the sign-off power run's folder")
    parser.add_argument("--breakdown", type=Path, required=True, help="the breakdown session's folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--limit", type=float, default=0.5, help="largest error of a sum, in percent")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN",
                        help="a partition cell and the power run whose figure it draws")
    parser.add_argument("--results", type=Path, help="the flow's results folder, to name a newer layout")
    args = parser.parse_args()
    partition_runs = {}
    for item in args.partition:
        cell, _, path = item.partition("=")
        if not cell or not path:
            parser.error(f"--partition {item}: give CELL=RUN")
        partition_runs[cell] = Path(path)
    try:
        failed = build(args.level, args.run, args.breakdown, args.out, args.limit, partition_runs, args.results)
    except Failure as error:
        print(f"power tables: {args.level}: FAIL, {error}")
        return 1
    if failed:
        print(f"power tables: {args.level}: FAIL, {len(failed)} sums off: {', '.join(failed)}")
        return 1
    print(f"power tables: {args.level}: PASS, tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
