#!/usr/bin/env python3
"""GDS comparison by layer"""

import argparse
import csv
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

THREADS = 4
COLUMNS = ["layer", "gds", "shapes", "area_um2", "labels", "status", "rule"]


class CheckError(Exception):
    pass


def default_properties():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", f"{flow}/platforms/ihp-sg13g2")
    return Path(platform) / "sg13g2.lyp"


def layer_names(path):
    """Name of each GDS layer and datatype, from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").split("@")[0].strip()
        try:
            layer, datatype = (int(number) for number in source.split("/"))
        except ValueError:
            continue
        if name:
            names.setdefault((layer, datatype), name)
    if not names:
        raise CheckError(f"no layer names in {path}")
    return names


def read_layout(path):
    if not Path(path).is_file():
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, expected one")
    return layout


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def shapes(layout, key, store):
    index = layer_index(layout, key)
    if index is None:
        return db.Region(), db.Region()
    top = layout.top_cell()
    polygons = db.Region(top.begin_shapes_rec(index), store)
    labels = db.Texts(top.begin_shapes_rec(index), store).polygons(1, "text")
    return polygons, labels


def compare(old, new, key, store):
    """Flat XOR of the polygons and the differing labels of one layer and datatype."""
    start = time.monotonic()
    old_polygons, old_labels = shapes(old, key, store)
    new_polygons, new_labels = shapes(new, key, store)
    difference = old_polygons ^ new_polygons

    # match labels on string and place
    same = db.Region.SamePropertiesConstraint
    label_difference = old_labels.not_(new_labels, same) + new_labels.not_(old_labels, same)

    box = (difference.bbox() + label_difference.bbox()).to_dtype(old.dbu)
    return (difference.count(), difference.area() * old.dbu * old.dbu, label_difference.count(), box,
            time.monotonic() - start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS to compare with it")
    parser.add_argument("--allow", default="", help="layers that may change, by name, comma separated")
    parser.add_argument("--layer-properties", type=Path, default=default_properties(),
                        help="KLayout layer properties file of the kit")
    parser.add_argument("--csv", type=Path, help="write the table as CSV")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        names = layer_names(arguments.layer_properties)
        known = {name.split(".")[0] for name in names.values()}
        allowed = [name.strip() for name in arguments.allow.split(",") if name.strip()]
        unknown = [name for name in allowed if name not in known]
        if unknown:
            raise CheckError(f"no layer {', '.join(unknown)} in {arguments.layer_properties}")

        old = read_layout(arguments.old)
        new = read_layout(arguments.new)
        old_top = old.top_cell().name
        new_top = new.top_cell().name
        if old_top != new_top:
            raise CheckError(f"top cell {new_top} in {arguments.new}, {old_top} in {arguments.old}")
        if abs(old.dbu - new.dbu) > 1e-12:
            raise CheckError(f"database unit {new.dbu} um in {arguments.new}, {old.dbu} um in {arguments.old}")
    except CheckError as error:
        print(f"gds_xor: ERROR {error}")
        print("gds_xor: FAIL, the comparison could not run")
        return 1

    read_time = time.monotonic() - start
    print(f"gds_xor: old {arguments.old}, top cell {old_top}, {old.cells()} cells")
    print(f"gds_xor: new {arguments.new}, top cell {new_top}, {new.cells()} cells")
    print(f"gds_xor: allowed {', '.join(allowed) if allowed else 'none'}")
    print(f"gds_xor: layer names from {arguments.layer_properties}")
    print(f"gds_xor: read in {read_time:.1f} s", flush=True)

    # every layer and datatype of either file
    keys = set()
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # one store for all layers, which maps the hierarchies once
    store = db.DeepShapeStore()
    store.threads = THREADS
    rows = []
    problems = []
    for key in sorted(keys):
        name = names.get(key)
        count, area, labels, box, seconds = compare(old, new, key, store)
        changed = count > 0 or labels > 0
        if name is None:
            rule = "unnamed"
            problems.append(f"{key[0]}/{key[1]} has no name in the layer properties")
        elif name.split(".")[0] in allowed:
            rule = "allowed"
        else:
            rule = "kept"
            if changed:
                problems.append(f"{name} {key[0]}/{key[1]} changed: {count} shapes, {area:.4f} um2, "
                                f"{labels} labels, within ({box.left:.3f}, {box.bottom:.3f}) "
                                f"({box.right:.3f}, {box.top:.3f})")
        status = "changed" if changed else "same"
        rows.append({"layer": name or "unnamed", "gds": f"{key[0]}/{key[1]}", "shapes": count,
                     "area_um2": f"{area:.4f}", "labels": labels, "status": status, "rule": rule})
        print(f"gds_xor: {name or 'unnamed'} {key[0]}/{key[1]} {status} in {seconds:.1f} s", flush=True)

    compare_time = time.monotonic() - start - read_time

    # table
    widths = {column: max([len(column)] + [len(str(row[column])) for row in rows]) for column in COLUMNS}
    print("  ".join(column.ljust(widths[column]) for column in COLUMNS))
    for row in rows:
        print("  ".join(str(row[column]).ljust(widths[column]) for column in COLUMNS))

    if arguments.csv:
        arguments.csv.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.DictWriter(stream, COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        print(f"gds_xor: table written to {arguments.csv}")

    changed = [row["layer"] for row in rows if row["status"] == "changed"]
    print(f"gds_xor: compared {len(rows)} layers in {compare_time:.1f} s with {THREADS} threads")
    for problem in problems:
        print(f"gds_xor: ERROR {problem}")
    if problems:
        print(f"gds_xor: FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''}, "
              f"changed {', '.join(changed) if changed else 'none'}")
        return 1
    print(f"gds_xor: PASS changed {', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
