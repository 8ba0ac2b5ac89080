#!/usr/bin/env python3
"""Routing copy of a DEF: every net but the changed ones held as special wiring."""

import argparse
import re
import sys

# default wire widths in DEF units, from the kit's technology LEF
WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
          "TopMetal1": 1640, "TopMetal2": 2000}
VIA_TOP = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5",
           "TopVia1": "TopMetal1", "TopVia2": "TopMetal2"}


class Unread(Exception):
    pass


def sections(text):
    """The text before NETS, the NETS entries and the text after them."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise Unread("no NETS section")
    body = match.group(2)
    entries = re.findall(r"^    - .*?;\n", body, re.M | re.S)
    if "".join(entries) != body or len(entries) != int(match.group(1)):
        raise Unread("NETS section not read whole")
    return text[:match.start()], entries, text[match.end():]


def net_name(entry):
    return entry.split(None, 2)[1]


def via_top(name):
    for prefix, layer in VIA_TOP.items():
        if name.startswith(prefix + "_") or name == prefix:
            return layer
    raise Unread(f"via {name} of no known layer")


def special_entry(entry):
    """A NETS entry written as a SPECIALNETS entry with the same shapes."""
    head, _, routing = entry.partition("+ ROUTED")
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head.rstrip())
    lines = [head]
    rects = []
    if routing:
        statements = re.split(r"\n\s*NEW ", " " + routing.rstrip().rstrip(";"))
        for statement in statements:
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            position = 0
            layer = tokens[position]
            position += 1
            if tokens[position] == "TAPER":
                position += 1
            points = []
            last = None
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    end = tokens.index(")", position)
                    values = tokens[position + 1:end]
                    position = end + 1
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) > 2 else WIDTHS[layer] // 2
                    last = (x, y)
                    points.append((x, y, ext))
                elif token == "RECT":
                    values = [int(value) for value in tokens[position + 2:position + 6]]
                    position += 7
                    rects.append((layer, last[0] + values[0], last[1] + values[1],
                                  last[0] + values[2], last[1] + values[3]))
                elif re.fullmatch(r"(Top)?Via\w*", token):
                    lines.append(f"      NEW {layer} 0 ( {last[0]} {last[1]} ) {token}")
                    if len(points) > 1:
                        raise Unread(f"via after a path in {net_name(entry)}")
                    points = [(last[0], last[1], WIDTHS[via_top(token)] // 2)]
                    layer = via_top(token)
                    position += 1
                else:
                    raise Unread(f"token {token} in {net_name(entry)}")
            for start, end in zip(points, points[1:]):
                lines.append(f"      NEW {layer} {WIDTHS[layer]} ( {start[0]} {start[1]} {start[2]} )"
                             f" ( {end[0]} {end[1]} {end[2]} )")
    if len(lines) > 1:
        lines[1] = lines[1].replace("      NEW ", "      + ROUTED ", 1)
    for layer, x1, y1, x2, y2 in rects:
        # The reader wants one side of a special rectangle even: a patch
        # with two odd sides grows by one grid step of 5 units, a wider
        # obstruction only.
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            x2 += 5
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines) + " ;\n"


def read_changed(path):
    """Changed nets: None for one routed again, or its tap and new pins."""
    changed = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[1:] == ["route"]:
            changed[words[0]] = None
        elif len(words) >= 10 and words[1] == "extend" and len(words) % 2 == 0:
            box = tuple(int(word) for word in words[2:6])
            pairs = list(zip(words[6::2], words[7::2]))
            changed[words[0]] = (box, pairs[0], pairs[1:])
        else:
            raise Unread(f"{path}: line not read: {line.strip()}")
    return changed


def branch_entries(entry, box, tap, new_pins):
    """A net that gains loads: the branch to route, from its tap pin to the
    new pins, and its start wires as special wiring of the same net, which
    the router takes as its own metal. The other start pins stay off the
    net, so that only the branch is routed."""
    name = net_name(entry)
    head, plus, rest = entry.partition("+")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    for pin in [tap] + new_pins:
        if pin not in pins:
            raise Unread(f"{name} has no pin {pin[0]} {pin[1]}")
    use = re.search(r"\+ USE (\S+)", entry)
    use = f" + USE {use.group(1)}" if use else ""
    branch = f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in [tap] + new_pins) + use + " ;\n"
    # The start's vias down to the tap pin are left out, or they would shut
    # the pin in; the branch lands on the pin beside them or on them.
    statements = re.split(r"(\n\s*NEW )", plus + rest)
    kept = [statements[0]]
    for separator, statement in zip(statements[1::2], statements[2::2]):
        via = re.match(r"Metal1 \( (\d+) (\d+) \) Via1\w*", statement.strip())
        if via and box[0] <= int(via.group(1)) <= box[2] and box[1] <= int(via.group(2)) <= box[3]:
            if statement.rstrip().endswith(";"):
                kept[-1] = kept[-1].rstrip() + " ;\n"
            continue
        kept += [separator, statement]
    held = f"    - {name} " + "".join(kept)
    return branch, held


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("changed", help="the changed nets, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
        changed = read_changed(args.changed)
        before, entries, after = sections(text)
        routed = []
        held = []
        for entry in entries:
            name = net_name(entry)
            if name not in changed:
                held.append(special_entry(entry))
            elif changed[name] is None:
                routed.append(entry)
            else:
                routed_part, held_part = branch_entries(entry, *changed[name])
                routed.append(routed_part)
                held.append(special_entry(held_part))
        if len(routed) != len(changed):
            raise Unread(f"{len(changed) - len(routed)} changed nets not in the DEF")
        match = re.search(r"^SPECIALNETS (\d+) ;\n", before, re.M)
        end = before.find("END SPECIALNETS\n")
        if not match or end < match.end():
            raise Unread("no SPECIALNETS section")
        count = int(match.group(1)) + len(held)
        before = (before[:match.start()] + f"SPECIALNETS {count} ;\n" + before[match.end():end]
                  + "".join(held) + before[end:])
        with open(args.output, "w") as stream:
            stream.write(before + f"NETS {len(routed)} ;\n" + "".join(routed) + "END NETS\n" + after)
    except (OSError, Unread, ValueError, IndexError, KeyError) as error:
        print(f"hold nets: ERROR {error}")
        return 1
    print(f"hold nets: {len(held)} nets held, {len(routed)} left to route")
    return 0


if __name__ == "__main__":
    sys.exit(main())
