#!/usr/bin/env python3
# Pin comparison of two abstracts

import argparse
import sys

LISTED = 10


class Unparsed(Exception):
    pass


def read_abstract(path, macro_name):
    """Pins of one MACRO: name -> (direction, use, sorted shapes)."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip().rstrip(";").strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
            continue
        if macro != macro_name:
            continue
        if keyword == "SIZE":
            size = (words[1], words[3])
        elif keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise Unparsed(f"{path}:{number}: pin {pin} given twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif keyword == "USE":
            pins[pin]["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            if layer is None or len(words) not in (5, 7):
                raise Unparsed(f"{path}:{number}: RECT without a layer or with {len(words) - 1} values")
            values = words[-4:]
            try:
                rect = tuple(round(float(value), 4) for value in values)
            except ValueError:
                raise Unparsed(f"{path}:{number}: RECT values {' '.join(values)}")
            pins[pin]["shapes"].append((layer, rect))
        elif keyword == "END" and len(words) == 1 and in_port:
            in_port = False
            layer = None
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif keyword == "END" and len(words) == 2 and words[1] == macro_name:
            break
        elif in_port and keyword not in ("CLASS", "VIA", "POLYGON", "WIDTH", "PATH"):
            raise Unparsed(f"{path}:{number}: unexpected {keyword} in pin {pin}")
    if size is None:
        raise Unparsed(f"{path} has no MACRO {macro_name} with a SIZE")
    if not pins:
        raise Unparsed(f"{path} has no pins in MACRO {macro_name}")
    for name, data in pins.items():
        data["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins (names, directions, layers, shapes) of two abstracts.")
    parser.add_argument("reference", help="released abstract")
    parser.add_argument("candidate", help="new abstract")
    parser.add_argument("--macro", required=True, help="MACRO name in both")
    parser.add_argument("--signal-only", action="store_true", help="compare only pins of USE SIGNAL, CLOCK or none")
    arguments = parser.parse_args()

    try:
        reference_size, reference = read_abstract(arguments.reference, arguments.macro)
        candidate_size, candidate = read_abstract(arguments.candidate, arguments.macro)
    except Unparsed as error:
        print(f"compare_pins: ERROR {error}")
        return 2

    # keep signal pins only, where asked
    if arguments.signal_only:
        def signal(data):
            return data["use"] in (None, "SIGNAL", "CLOCK")
        reference = {name: data for name, data in reference.items() if signal(data)}
        candidate = {name: data for name, data in candidate.items() if signal(data)}

    print(f"compare_pins: {arguments.macro}, {len(reference)} pins in {arguments.reference}, "
          f"{len(candidate)} in {arguments.candidate}")
    faults = []
    if reference_size != candidate_size:
        faults.append(f"size {' x '.join(reference_size)} became {' x '.join(candidate_size)}")
    for name in sorted(set(reference) - set(candidate)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(candidate) - set(reference)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(reference) & set(candidate)):
        old, new = reference[name], candidate[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name} {key} {old[key]} became {new[key]}")
        if old["shapes"] != new["shapes"]:
            faults.append(f"pin {name} shapes {old['shapes'][:2]} became {new['shapes'][:2]}")

    # count shapes by layer, as a reading of what was compared
    layers = {}
    for data in reference.values():
        for layer, _ in data["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    print("compare_pins: reference shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    if faults:
        for fault in faults[:LISTED]:
            print(f"compare_pins: DIFFER {fault}")
        if len(faults) > LISTED:
            print(f"compare_pins: ... {len(faults) - LISTED} more")
        print(f"compare_pins: FAIL, {len(faults)} differences")
        return 1
    print(f"compare_pins: PASS, size {' x '.join(candidate_size)} and every pin's name, direction, use, layers "
          "and shapes the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
