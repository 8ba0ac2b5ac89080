#!/usr/bin/env python3
"""Hand-off inputs against the sign-off record."""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

# cells that the netlist writer leaves out, as they carry no logic
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|tap)\w*$")


def fail(message):
    print(f"handoff inputs: FAIL: {message}")
    sys.exit(1)


def digest(path):
    if not path.is_file():
        fail(f"missing {path}")
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def plain(name):
    return name.replace("\\", "").strip()


def def_components(path):
    components = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    components[plain(found.group(1))] = found.group(2)
    if not components:
        fail(f"no COMPONENTS in {path}")
    return components


def netlist_instances(path):
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(")
    with open(path) as file:
        for line in file:
            found = pattern.match(line)
            if found and found.group(1) not in {"module", "input", "output", "wire", "assign"}:
                instances[plain(found.group(2))] = found.group(1)
    if not instances:
        fail(f"no instances in {path}")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="the sign-off's report.json")
    parser.add_argument("--recorded", nargs="+", default=[], metavar="KEY=PATH",
                        help="a file the sign-off recorded under KEY, as found at PATH")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    record_path = Path(arguments.record)
    if not record_path.is_file():
        fail(f"missing {record_path}")
    try:
        recorded = json.loads(record_path.read_text())["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"{record_path}: no inputs record ({error})")

    # compare each file with the sign-off's own
    for pair in arguments.recorded:
        key, _, path = pair.partition("=")
        if key not in recorded:
            fail(f"the sign-off recorded no {key}")
        found = digest(Path(path))
        if found != recorded[key]:
            fail(f"{path} is not the sign-off's {key} (sha256 {found[:12]}, recorded {recorded[key][:12]})")
        print(f"handoff inputs: {path} is the sign-off's {key}")

    # The netlist must be the layout's, less its cells without a signal pin.
    components = def_components(Path(arguments.def_file))
    instances = netlist_instances(Path(arguments.netlist))
    foreign = [name for name in instances if name not in components]
    if foreign:
        fail(f"{len(foreign)} netlist instances not in {arguments.def_file}, such as {foreign[0]}")
    changed = [name for name, master in instances.items() if components[name] != master]
    if changed:
        fail(f"{len(changed)} instances with another cell in {arguments.def_file}, such as {changed[0]}")
    left_out = Counter(master for name, master in components.items() if name not in instances)
    logical = {master: count for master, count in left_out.items() if not PHYSICAL_ONLY.match(master)}
    if logical:
        fail(f"the netlist lacks cells with logic: {logical}")
    summary = ", ".join(f"{count} {master}" for master, count in sorted(left_out.items()))
    print(f"handoff inputs: {arguments.netlist} holds the {len(instances)} logic instances of {arguments.def_file}")
    print(f"handoff inputs: physical-only cells left out of the netlist: {summary or 'none'}")


if __name__ == "__main__":
    main()
