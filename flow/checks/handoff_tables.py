#!/usr/bin/env python3
"""Hand-off comparison tables."""

import argparse
import csv
import sys
from pathlib import Path

GROUPS = {
    "s_axis_in": "s_axis_* inputs",
    "beam": "beam_*",
    "s_axis_tready": "s_axis_tready",
    "status": "status_*",
    "clk_core": "clk_core",
    "clk_stream": "clk_stream",
}
QUANTITIES = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_out_max": "clock to output, late",
    "clock_to_out_min": "clock to output, early",
    "insertion_early": "insertion delay, early",
    "insertion_late": "insertion delay, late",
}
CORNERS = ["slow", "typ", "fast"]


def fail(message):
    print(f"handoff tables: FAIL: {message}")
    sys.exit(1)


def read_rows(path, fields):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split("\t")
        if len(parts) != fields:
            fail(f"{path}:{number}: expected {fields} fields, found {len(parts)}")
        rows.append(parts)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write(header, rows, csv_path, rst_path):
    with open(csv_path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        writer.writerows(rows)
    Path(rst_path).write_text(rst_table(header, rows))
    print(f"handoff tables: {csv_path} and {rst_path} written, {len(rows)} rows")


def timing(arguments):
    rows = []
    endpoint_rows = []
    failed = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = Path(arguments.folder) / f"{mode}_{corner}.tsv"
            found = read_rows(path, 7)
            if [row[2] for row in found] != ["setup", "hold", "endpoints"]:
                fail(f"{path}: expected a setup, a hold and an endpoints line")
            for row in found[:2]:
                slack = number(row[3], path)
                reference = number(row[4], path)
                difference = number(row[5], path)
                failed += row[6] != "PASS"
                rows.append([mode, corner, row[2], f"{slack:.4f}", f"{reference:.4f}", f"{difference:+.1f}", row[6]])
            compared = int(number(found[2][3], path))
            beyond = int(number(found[2][4], path))
            largest = number(found[2][5], path)
            failed += found[2][6] != "PASS"
            endpoint_rows.append([mode, corner, f"{compared}", f"{beyond}", f"{largest:+.1f}", found[2][6]])
    header = ["Mode", "Corner", "Check", "Hand-off WNS (ns)", "Sign-off WNS (ns)", "Difference (ps)", "Result"]
    write(header, rows, arguments.csv, arguments.rst)
    endpoint_header = ["Mode", "Corner", "Endpoints", "Beyond tolerance", "Largest difference (ps)", "Result"]
    with open(arguments.rst, "a") as file:
        file.write("\n")
        file.write(rst_table(endpoint_header, endpoint_rows))
    if failed and not arguments.study:
        fail(f"{failed} comparisons beyond the tolerance")
    if failed:
        print(f"handoff tables: {failed} comparisons beyond the tolerance, tabled only")


def model(arguments):
    folder = Path(arguments.folder)
    values = {}
    details = {}
    for view in ["model", "routed_signoff", "routed_flow"]:
        for corner in arguments.corners:
            path = folder / f"{view}_{corner}.tsv"
            for group, quantity, row_corner, row_view, value, detail in read_rows(path, 6):
                if row_corner != corner or row_view != view:
                    fail(f"{path}: line for {row_view} {row_corner}")
                key = (group, quantity, corner)
                values.setdefault(key, {})[view] = number(value, path)
                details.setdefault(key, {})[view] = detail
    rows = []
    for group in GROUPS:
        for quantity in QUANTITIES:
            for corner in arguments.corners:
                key = (group, quantity, corner)
                if key not in values:
                    continue
                found = values[key]
                missing = {"model", "routed_signoff", "routed_flow"} - set(found)
                if missing:
                    fail(f"{' '.join(key)}: no figure from {', '.join(sorted(missing))}")
                notes = []
                routed_detail = details[key]["routed_signoff"]
                if quantity.startswith("insertion"):
                    notes.append("model tree against port registers")
                if "(partition view)" in routed_detail or "partition clock pins" in routed_detail:
                    notes.append("estimate, partition views")
                rows.append([
                    GROUPS[group], QUANTITIES[quantity], corner,
                    f"{found['model']:.4f}",
                    f"{found['routed_signoff']:.4f}",
                    f"{(found['model'] - found['routed_signoff']) * 1000:+.0f}",
                    f"{found['routed_flow']:.4f}",
                    f"{(found['model'] - found['routed_flow']) * 1000:+.0f}",
                    "; ".join(notes),
                ])
    if not rows:
        fail(f"no figures in {folder}")
    header = ["Port group", "Quantity", "Corner", "Model (ns)", "Routed, sign-off RC (ns)", "Difference (ps)",
              "Routed, flow SPEF (ns)", "Difference (ps)", "Note"]
    write(header, rows, arguments.csv, arguments.rst)


def spef_totals(path):
    units = {"C_UNIT": None, "R_UNIT": None}
    nets = 0
    capacitance = 0.0
    resistance = 0.0
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*C_UNIT", "*R_UNIT"):
                scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}.get(words[2].upper())
                if scale is None:
                    fail(f"{path}: unit {line.strip()} not understood")
                units[words[0][1:]] = number(words[1], path) * scale
            elif words[0] == "*D_NET":
                nets += 1
                capacitance += number(words[2], path)
            elif words[0].startswith("*"):
                section = words[0]
            elif section == "*RES" and len(words) == 4:
                resistance += number(words[3], path)
    if None in units.values() or not nets:
        fail(f"{path}: no units or no nets")
    return nets, capacitance * units["C_UNIT"], resistance * units["R_UNIT"] / 1e3


def spef(arguments):
    rows = []
    for pair in arguments.files:
        label, _, path = pair.partition("=")
        if not Path(path).is_file():
            fail(f"missing {path}")
        nets, capacitance, resistance = spef_totals(path)
        rows.append([label, str(nets), f"{capacitance:.2f}", f"{resistance:.0f}"])
    header = ["Parasitics", "Nets", "Total capacitance (pF)", "Total resistance (kOhm)"]
    write(header, rows, arguments.csv, arguments.rst)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in [("timing", timing), ("model", model)]:
        command = commands.add_parser(name)
        command.add_argument("folder")
        command.add_argument("csv")
        command.add_argument("rst")
        command.add_argument("--corners", nargs="+", default=CORNERS)
        if name == "timing":
            command.add_argument("--modes", nargs="+", default=["func", "shift"])
            command.add_argument("--study", action="store_true",
                                 help="table the comparisons beyond the tolerance without failing")
        command.set_defaults(function=function)
    command = commands.add_parser("spef")
    command.add_argument("csv")
    command.add_argument("rst")
    command.add_argument("files", nargs="+", metavar="LABEL=PATH")
    command.set_defaults(function=spef)
    arguments = parser.parse_args()
    arguments.function(arguments)


if __name__ == "__main__":
    main()
