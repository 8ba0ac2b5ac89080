#!/usr/bin/env python3
"""Rule report on both inputs of each level."""

import argparse
import csv
import hashlib
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RULES = ["clock_layers", "cell_padding", "reserved_tracks"]
REPORT_SCRIPT = Path(__file__).resolve().parent.parent / "rules" / "report.tcl"


def fail(message):
    print(f"rules inputs: FAIL: {message}")
    sys.exit(1)


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def run_report(job):
    """Run one report; return the job with its parsed figures."""
    env = dict(os.environ)
    env["RULES_DESIGN"] = str(job["design"])
    env["RULES_NETS"] = str(job["nets"])
    if job["lefs"]:
        env["RULES_LEFS"] = job["lefs"]
    command = [job["exe"], "-no_init", "-threads", "1", "-exit", str(REPORT_SCRIPT)]
    with open(job["log"], "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    figures = {"status": status}
    for line in Path(job["log"]).read_text(errors="replace").splitlines():
        words = line.split()
        if words[:2] == ["clock", "nets"] and len(words) == 6:
            figures["clock_nets"] = int(words[2])
            figures["trunk_nets"] = int(words[5])
        elif words[:1] == ["rule"] and len(words) == 6:
            figures[words[1]] = int(words[5])
        elif words[:1] == ["result"]:
            figures["result"] = words[1]
        elif words[:2] == ["trunk", "blocks"]:
            figures["trunk_blocks"] = " ".join(words[2:])
    nets = {}
    if Path(job["nets"]).is_file():
        for line in Path(job["nets"]).read_text().splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "clock":
                nets[words[1]] = words[2]
    figures["nets"] = nets
    return job, figures


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def compare(level, first, second, names):
    """Lines on the nets that one input takes as clock or trunk and the other not."""
    lines = []
    a, b = first["nets"], second["nets"]
    for label, left, right in ((names[0], a, b), (names[1], b, a)):
        only = sorted(set(left) - set(right))
        if only:
            lines.append(f"{level}: {len(only)} clock nets on {label} only: {' '.join(only[:20])}")
    trunk_a = {net for net, kind in a.items() if kind == "trunk"}
    trunk_b = {net for net, kind in b.items() if kind == "trunk"}
    for label, left, right in ((names[0], trunk_a, trunk_b), (names[1], trunk_b, trunk_a)):
        only = sorted(left - right)
        if only:
            lines.append(f"{level}: {len(only)} trunk nets on {label} only: {' '.join(only[:20])}")
    return lines, trunk_a == trunk_b, set(a) == set(b)


def main():
    parser = argparse.ArgumentParser(
        description="Report the rules on each level from the layout tool's .odb and from the DEF on the "
        "LEFs in OpenROAD, compare the clock and trunk nets net by net and table the counts. "
        "RULES_TRUNK_BLOCKS and RULES_LEAF_BLOCKS, where set, reach every report.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--layout-exe", required=True)
    parser.add_argument("--openroad-exe", default="openroad")
    parser.add_argument("--level", nargs=4, action="append", metavar=("NAME", "ODB", "DEF", "LEFS"), required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    jobs = []
    for name, odb, def_file, lefs in args.level:
        for path in [odb, def_file, *lefs.split()]:
            if not Path(path).is_file():
                fail(f"{name}: no file {path}")
        for kind, exe, design, lef_list in (
            ("odb", args.layout_exe, odb, ""),
            ("def", args.openroad_exe, def_file, lefs),
        ):
            stem = args.out / f"{name}_{kind}"
            jobs.append({
                "level": name, "kind": kind, "exe": exe, "design": Path(design).resolve(), "lefs": lef_list,
                "log": stem.with_suffix(".rpt"), "nets": stem.with_suffix(".nets"),
            })

    # one session a report, four at a time
    for job in jobs:
        print(f"rules inputs: {job['level']} from {job['design']} ({job['kind']})", flush=True)
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(run_report, jobs))
    for job, figures in results:
        print(f"rules inputs: {job['level']} {job['kind']}: exit {figures['status']}, "
              f"result {figures.get('result', 'none')}, report {job['log']}", flush=True)

    input_names = {"odb": "layout tool, .odb", "def": "OpenROAD, DEF + LEFs"}
    header = ["level", "input", "database", "clock nets", "trunk nets",
              "clock_layers", "cell_padding", "reserved_tracks", "result"]
    rows = []
    missing = []
    for job, figures in results:
        for key in ["clock_nets", "trunk_nets", "result", *RULES]:
            if key not in figures:
                missing.append(f"{job['level']} {job['kind']}: no {key} in {job['log']}")
        rows.append([
            job["level"], input_names[job["kind"]],
            f"{job['design'].name} {short_hash(job['design'])}",
            figures.get("clock_nets", "-"), figures.get("trunk_nets", "-"),
            *[figures.get(rule, "-") for rule in RULES], figures.get("result", "none"),
        ])

    differences = []
    same = {}
    by_level = {}
    for job, figures in results:
        by_level.setdefault(job["level"], {})[job["kind"]] = figures
    for level, kinds in by_level.items():
        lines, same_trunks, same_clocks = compare(level, kinds["odb"], kinds["def"],
                                                  (input_names["odb"], input_names["def"]))
        for rule in RULES:
            if kinds["odb"].get(rule) != kinds["def"].get(rule):
                lines.append(f"{level}: {rule} violations {kinds['odb'].get(rule)} on {input_names['odb']}, "
                             f"{kinds['def'].get(rule)} on {input_names['def']}")
        differences.extend(lines)
        same_violations = kinds["odb"].get("clock_layers") == kinds["def"].get("clock_layers")
        same[level] = (same_clocks, same_trunks and same_violations)

    blocks = {figures.get("trunk_blocks", "?") for _, figures in results}
    with open(args.out / "table.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    text = rst_table(header, [[str(cell) for cell in row] for row in rows])
    text += "\n"
    for level, (same_clocks, same_trunks) in same.items():
        text += (f"{level}: clock nets {'the same' if same_clocks else 'differ'} on both inputs, "
                 f"trunk nets and their violations {'the same' if same_trunks else 'differ'}\n")
    text += f"trunk blocks: {', '.join(sorted(blocks))}\n"
    (args.out / "table.rst").write_text(text)
    (args.out / "differences.txt").write_text("".join(line + "\n" for line in differences))

    print(text, end="")
    for line in differences:
        print(f"rules inputs: {line}")
    for line in missing:
        print(f"rules inputs: {line}")
    if missing:
        fail("a report is missing figures")
    if not all(same_trunks for _, same_trunks in same.values()):
        fail("the inputs give other trunk nets or clock layer violations")
    print(f"rules inputs: table in {args.out / 'table.rst'}")


if __name__ == "__main__":
    main()
