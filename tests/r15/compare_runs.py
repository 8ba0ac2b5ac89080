#!/usr/bin/env python3
# Output digests of two releases, run by run

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

FIELDS = {
    35: [("out_valid", 1), ("out_line_start", 1), ("out_page_start", 1), ("out_code", 16), ("out_summary", 12),
         ("scan_out", 4)],
    93: [("s_axis_tready", 1), ("beam_code_c", 16), ("beam_code_m", 16), ("beam_code_y", 16), ("beam_code_k", 16),
         ("beam_valid", 1), ("beam_line_start", 1), ("beam_page_start", 1), ("status_underrun", 1),
         ("status_framing_error", 1), ("status_config_error", 1), ("status_config_valid", 1), ("status_busy", 1),
         ("scan_out", 20)],
}
DIGEST = re.compile(r"^DIGEST (\S+) cycle (\d+) ([0-9a-f]{16})( end)?$")
START = re.compile(r"^DIGEST (\S+) from cycle (\d+)$")
TRACE = re.compile(r"^TRACE (\S+) cycle (\d+) at ([\d.]+) ns ([0-9a-f]+)$")


def parse(log):
    text = log.read_text(errors="replace").splitlines()
    checkpoints, ends, starts = {}, {}, {}
    for line in text:
        match = DIGEST.match(line)
        start = START.match(line)
        if start:
            starts[start[1]] = int(start[2])
        elif match and match[4]:
            ends[match[1]] = (int(match[2]), match[3])
        elif match:
            checkpoints.setdefault(match[1], {})[int(match[2])] = match[3]
    verdicts = [line for line in text if line.startswith("BENCH ")]
    return text[0] if text else "", checkpoints, ends, verdicts, starts


# The digests are cumulative, so the first change lies after the last checkpoint that agrees.
def first_window(old, new):
    windows = []
    for instance, (old_end, old_value) in old[2].items():
        new_end, new_value = new[2][instance]
        old_points, new_points = old[1].get(instance, {}), new[1].get(instance, {})
        agreed = 0
        for cycle in sorted(set(old_points) | set(new_points)):
            if old_points.get(cycle) != new_points.get(cycle):
                windows.append((agreed, cycle))
                break
            agreed = cycle
        else:
            if (old_end, old_value) != (new_end, new_value):
                windows.append((agreed, max(min(old_end, new_end), agreed + 1)))
    if not windows:
        return None
    return min(start for start, _ in windows), min(stop for _, stop in windows)


def trace(command, start, stop):
    words = shlex.split(command) + [f"+trace_from={start}", f"+trace_to={stop + 1}"]
    done = subprocess.run(words, capture_output=True, text=True)
    rows = {}
    for line in done.stdout.splitlines():
        match = TRACE.match(line)
        if match and int(match[2]) <= stop:
            rows[(int(match[2]), match[1])] = (float(match[3]), match[4])
    return rows


def fields(value):
    width = next(width for width in FIELDS if (width + 3) // 4 == len(value))
    number, shift, shown = int(value, 16), width, {}
    for name, size in FIELDS[width]:
        shift -= size
        shown[name] = (number >> shift) & ((1 << size) - 1)
    return shown


def first_difference(old, new, window):
    old_rows, new_rows = trace(old[0], *window), trace(new[0], *window)
    for key in sorted(set(old_rows) | set(new_rows)):
        if key in old_rows and key in new_rows and old_rows[key][1] == new_rows[key][1]:
            continue
        cycle, instance = key
        time = (old_rows.get(key) or new_rows.get(key))[0]
        if key not in old_rows or key not in new_rows:
            return f"cycle {cycle} ({time:.3f} ns) of {instance}, traced in one release only"
        before, after = fields(old_rows[key][1]), fields(new_rows[key][1])
        changed = ", ".join(f"{name} {before[name]:#x} against {after[name]:#x}" for name in before
                            if before[name] != after[name])
        return f"cycle {cycle} ({time:.3f} ns) of {instance}: {changed}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the output digests of two log folders of the same runs.")
    parser.add_argument("bench")
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--names", nargs=2, default=["old", "new"], help="the two releases, as printed")
    arguments = parser.parse_args()

    logs = sorted(arguments.old.glob("*.log"))
    if not logs:
        print(f"    {arguments.bench}: ERROR no logs in {arguments.old}")
        return 2
    errors, differ = 0, []
    for log in logs:
        name = log.stem
        other = arguments.new / log.name
        old = parse(log)
        new = parse(other) if other.exists() else ("", {}, {}, [], {})
        if not old[2] or not new[2] or set(old[2]) != set(new[2]):
            print(f"    {arguments.bench} {name}: ERROR no complete digest in both logs")
            errors += 1
            continue
        window = first_window(old, new)
        if window is None and old[3] == new[3] and old[4] == new[4]:
            count = sum(len(points) for points in old[1].values()) + len(old[2])
            print(f"    {arguments.bench} {name}: identical, {old[3][-1] if old[3] else 'no verdict'}, {count} digests")
            continue
        window = window or (0, 0)
        print(f"    {arguments.bench} {name}: DIFFERENT, verdicts {old[3][-1:]} against {new[3][-1:]}, "
              f"first change in cycles {window[0] + 1} to {window[1]}")
        differ.append((name, old, new, window))

    # trace the cycles where each run first differs
    for name, old, new, window in differ:
        found = first_difference(old, new, window) if window[1] else None
        if found is None:
            print(f"    {arguments.bench} {name}: ERROR no difference traced in cycles {window[0] + 1} to {window[1]}")
            errors += 1
        else:
            print(f"    {arguments.bench} {name}: first difference at {found}, {arguments.names[0]} against "
                  f"{arguments.names[1]}")
    if errors:
        return 2
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
