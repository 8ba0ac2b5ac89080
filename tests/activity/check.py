#!/usr/bin/env python3
# Clock gate and SRAM input activity check

import argparse
import re
import sys
from pathlib import Path

from activity_map import load

LINE = re.compile(r"ACTIVITY (LEVEL|GATE|BANK|PIN|END) (\S+)(.*)$")
FIELD = re.compile(r"(\w+)=(\S*)")


def parse(path):
    # counts by instance: {"level": {...}, "gates": {name: {...}}, "banks": {name: {...}}, "pins": {(bank, pin): {...}}}
    found = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            problems.append(f"{path}:{number}: unparsed line: {line[:80]}")
            continue
        kind, where, rest = match.groups()
        where = re.sub(r"\.u_activity$", "", where)
        entry = found.setdefault(where, {"level": None, "gates": {}, "banks": {}, "pins": {}, "ended": False})
        words = rest.split()
        fields = {key: value for key, value in FIELD.findall(rest)}
        try:
            counts = {key: int(value) for key, value in fields.items() if key not in ("module", "shown", "withheld_shown", "read_shown")}
        except ValueError:
            problems.append(f"{path}:{number}: a count is not a number: {line[:80]}")
            continue
        if kind == "LEVEL":
            entry["level"] = dict(counts, module=fields.get("module"))
        elif kind == "GATE":
            entry["gates"][words[0]] = dict(counts, shown=fields.get("shown", ""),
                                            withheld_shown=fields.get("withheld_shown", ""),
                                            read_shown=fields.get("read_shown", ""))
        elif kind == "BANK":
            entry["banks"][words[0]] = counts
        elif kind == "PIN":
            entry["pins"][(words[0], words[1])] = counts
        else:
            entry["ended"] = True
    return found, problems


def number(value):
    return f"{value:,}"


def cycles_shown(text):
    return ", ".join(item.replace("@", " at ").replace("us", " us") for item in text.split(",") if item)


def judge(levels, pins, found):
    failures = []
    gate_rows, bank_rows = [], []
    cycles = set()
    for level in levels:
        for instance in level["instances"]:
            short = instance.split(".")[-1] if instance.count(".") > 1 else "top"
            entry = found.get(instance)
            if not entry or not entry["level"] or not entry["ended"]:
                failures.append(f"{instance}: no complete report of {level['module']}")
                continue
            total = entry["level"].get("cycles", 0)
            cycles.add(total)
            if total <= 0:
                failures.append(f"{instance}: no core cycle judged")
                continue
            for name, gate in level["gates"].items():
                counts = entry["gates"].get(name)
                keys = ("edges", "required", "tolerated", "unneeded", "withheld", "read", "disagreed")
                if not counts or any(key not in counts for key in keys):
                    failures.append(f"{short} {name}: gate not found in the report")
                    continue
                edges, required, tolerated, unneeded, withheld, read, disagreed = (counts[key] for key in keys)
                readers = gate["withheld"]["read_by"]
                gate_rows.append((short, name, edges, required, tolerated, unneeded, withheld,
                                  read if readers else None, edges / total))
                if edges != required + tolerated + unneeded:
                    failures.append(f"{short} {name}: {edges} edges are not {required} + {tolerated} + {unneeded}")
                if required == 0:
                    failures.append(f"{short} {name}: no register behind the gate loaded a new value in the run")
                if unneeded:
                    failures.append(f"{short} {name}: {number(unneeded)} edges load nothing new and fall outside "
                                    f"the gate's tolerance, first at core cycles {cycles_shown(counts['shown'])}")
                if withheld and not readers:
                    failures.append(f"{short} {name}: {number(withheld)} loads withheld, the gate closed where "
                                    "release 1.3's register would load a new value, first at core cycles "
                                    f"{cycles_shown(counts['withheld_shown'])}")
                if read:
                    failures.append(f"{short} {name}: at {number(read)} edges a reader took a value that the gate "
                                    "had withheld, first at core cycles "
                                    f"{cycles_shown(counts['read_shown'])}")
                if disagreed:
                    failures.append(f"{short} {name}: at {number(disagreed)} open edges the bypass copy differs "
                                    "from what the registers loaded, so the withheld count cannot be trusted")
            for bank in level["banks"]:
                counts = entry["banks"].get(bank)
                if not counts or "idle" not in counts or "accesses" not in counts:
                    failures.append(f"{short} {bank}: bank not found in the report")
                    continue
                edges, needed, unneeded, by_pin = 0, 0, 0, []
                for pin in pins:
                    pin_counts = entry["pins"].get((bank, pin))
                    if not pin_counts or any(key not in pin_counts for key in ("idle_edges", "needed", "unneeded")):
                        failures.append(f"{short} {bank}: pin {pin} not found in the report")
                        continue
                    if pin_counts["idle_edges"] != pin_counts["needed"] + pin_counts["unneeded"]:
                        failures.append(f"{short} {bank} {pin}: idle edges are not needed + unneeded")
                    edges += pin_counts["idle_edges"]
                    needed += pin_counts["needed"]
                    unneeded += pin_counts["unneeded"]
                    by_pin.append(pin_counts["idle_edges"])
                    if pin_counts["unneeded"]:
                        failures.append(f"{short} {bank}: {number(pin_counts['unneeded'])} edges of {pin} while "
                                        "the bank is idle are not needed")
                bank_rows.append((short, bank, counts["idle"], counts["accesses"], edges, needed, unneeded, by_pin))
                if bank in level.get("accessed", []) and counts["accesses"] == 0:
                    failures.append(f"{short} {bank}: never accessed, so the run does not exercise the bank rules")
    if len(cycles) > 1:
        failures.append(f"the levels judged different numbers of core cycles: {sorted(cycles)}")
    return gate_rows, bank_rows, failures, max(cycles, default=0)


def tolerance(rule):
    terms = []
    if rule["while"]:
        terms.append("while " + " or ".join(rule["while"]) + " is set")
    if rule["after"]:
        shown = rule["after"] if len(rule["after"]) <= 4 else rule["after"][:2] + [f"{len(rule['after']) - 2} more gates"]
        terms.append("after an edge of " + ", ".join(shown))
    if rule.get("reset"):
        terms.append("in reset")
    if rule.get("after_reset") == 1:
        terms.append("in the first edge after reset")
    elif rule.get("after_reset"):
        terms.append(f"in the {rule['after_reset']} edges after reset")
    return "; ".join(terms) or "none"


def table(title, run, gate_rows, bank_rows, pins, total, reset_cycles):
    lines = [title, "", f"Run: {run}, {number(total)} core cycles ({reset_cycles} in reset).", ""]
    lines.append("Clock gates")
    lines.append("")
    header = (f"{'level':10s} {'gate':40s} {'edges':>8s} {'required':>9s} {'tolerated':>10s} {'unneeded':>9s} "
              f"{'withheld':>9s} {'read':>6s} {'open':>7s}")
    lines += [header, "-" * len(header)]
    for short, name, edges, required, tolerated, unneeded, withheld, read, share in gate_rows:
        shown = "-" if read is None else number(read)
        lines.append(f"{short:10s} {name:40s} {number(edges):>8s} {number(required):>9s} {number(tolerated):>10s} "
                     f"{number(unneeded):>9s} {number(withheld):>9s} {shown:>6s} {100 * share:6.1f}%")
    lines += ["", "SRAM banks", ""]
    pin_names = " ".join(pin.removeprefix("A_") for pin in pins)
    header = (f"{'level':10s} {'bank':24s} {'idle cycles':>11s} {'accesses':>9s} {'edges while idle':>16s} "
              f"{'needed':>8s} {'unneeded':>9s}  by pin ({pin_names})")
    lines += [header, "-" * len(header)]
    for short, bank, idle, accesses, edges, needed, unneeded, by_pin in bank_rows:
        lines.append(f"{short:10s} {bank:24s} {number(idle):>11s} {number(accesses):>9s} {number(edges):>16s} "
                     f"{number(needed):>8s} {number(unneeded):>9s}  {' '.join(number(edge) for edge in by_pin)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Judge the activity report of a bench run against its map.")
    parser.add_argument("map")
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", required=True, help="what was run, for the table's heading")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    try:
        text, levels = load(arguments.map)
        found, problems = parse(arguments.report)
    except (OSError, ValueError, KeyError) as problem:
        print(f"activity: FAIL {problem}")
        sys.exit(1)
    gate_rows, bank_rows, failures, total = judge(levels, text["bank_pins"], found)
    failures = problems + failures
    reset_cycles = max((entry["level"] or {}).get("reset_cycles", 0) for entry in found.values()) if found else 0

    lines = table(text.get("title", "Activity"), arguments.run, gate_rows, bank_rows, text["bank_pins"], total,
                  reset_cycles)
    lines += ["", "Tolerated edges without a new value", ""]
    for level in levels:
        for name, gate in level["gates"].items():
            lines.append(f"{level['module']} {name}: {tolerance(gate['tolerated'])}")
    lines += ["", "Withheld loads that count only when read", ""]
    for level in levels:
        for name, gate in level["gates"].items():
            if gate["withheld"]["read_by"]:
                lines.append(f"{level['module']} {name}: read by " + ", ".join(gate["withheld"]["read_by"]))
    verdict = "FAIL" if failures else "PASS"
    lines += ["", f"Verdict: {verdict}"] + [f"  {failure}" for failure in failures]
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"activity: {verdict}, {len(gate_rows)} gates and {len(bank_rows)} banks judged, "
          f"{len(failures)} failures; table in {arguments.table}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
