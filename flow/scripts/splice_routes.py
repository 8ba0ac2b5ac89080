#!/usr/bin/env python3
"""Put the changed nets' new wires into the edited DEF, and hold the rest to the start."""

import argparse
import re
import sys
from collections import defaultdict

# a via's cut layer and the metal layers it joins
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "TopVia2": ("TopMetal1", "TopMetal2")}


class Unread(Exception):
    pass


def sections(text, path):
    """The text before NETS, the NETS entries by name and the text after them."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise Unread(f"{path}: no NETS section")
    body = match.group(2)
    entries = re.findall(r"^    - .*?;\n", body, re.M | re.S)
    if "".join(entries) != body or len(entries) != int(match.group(1)):
        raise Unread(f"{path}: NETS section not read whole")
    named = {}
    for entry in entries:
        named[entry.split(None, 2)[1]] = entry
    before = re.sub(r"^# generated-by:.*\n", "", text[:match.start()])
    return before, named, text[match.end():]


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(entry):
    return entry.partition("+ ROUTED")[2]


def spliced_entry(edited, routed, mode):
    """The edited entry with the routed copy's wires: in place of none, or
    after the start's wires for a branch."""
    wires = routing(routed).rstrip().rstrip(";").rstrip()
    if mode == "route":
        return routed
    # A statement that the start's wires already hold (the via down to the
    # tap pin, mostly) is left out: drawn twice, it splits the extractor's
    # graph of the net.
    def statements(text):
        return [part.strip() for part in re.split(r"\n\s*NEW ", " " + text) if part.strip()]
    start = set(statements(routing(edited).rstrip().rstrip(";")))
    branch = [part for part in statements(wires) if part not in start]

    # A branch's via down to the tap pin closer to the start's via on that
    # pin than the cut spacing (0.19 um cuts, 0.22 um apart) would break the
    # rule: it is left out, and a Metal2 stub joins the branch to the start
    # via's Metal2 instead.
    start_vias = [(int(x), int(y)) for x, y in re.findall(r"Metal1 \( (\d+) (\d+) \) Via1", routing(edited))]
    kept = []
    for part in branch:
        via = re.fullmatch(r"Metal1 \( (\d+) (\d+) \) Via1\w*", part)
        if via:
            x, y = int(via.group(1)), int(via.group(2))
            near = [(ox, oy) for ox, oy in start_vias if max(abs(ox - x), abs(oy - y)) < 410]
            if near:
                ox, oy = near[0]
                if ox != x and oy != y:
                    raise Unread(f"branch via at {x} {y} beside a start via at {ox} {oy}, not in line")
                if (ox, oy) != (x, y):
                    kept.append(f"Metal2 ( {ox} {oy} ) ( {x} {y} )")
                continue
        kept.append(part)
    branch = kept
    body = edited.rstrip().rstrip(";").rstrip()
    return body + "".join("\n      NEW " + part for part in branch) + " ;\n"


def held_via(entry, bbox):
    """Whether a violation's box lies on one of the net's own start vias to
    Metal1 (within a via's enclosure)."""
    numbers = [float(value) * 1000 for value in re.findall(r"-?\d+\.?\d*", bbox.split(" on ")[0])]
    x = (numbers[0] + numbers[2]) / 2
    y = (numbers[1] + numbers[3]) / 2
    for via_x, via_y in re.findall(r"Metal1 \( (\d+) (\d+) \) Via1", entry):
        if abs(int(via_x) - x) <= 300 and abs(int(via_y) - y) <= 300:
            return True
    return False


def via_cut(name):
    for cut in VIA_LAYERS:
        if name.startswith(cut + "_") or name == cut:
            return cut
    raise Unread(f"via {name} of no known layer")


def layers_used(entry):
    """Wire length per metal layer (um) and vias per cut layer."""
    lengths = defaultdict(float)
    vias = defaultdict(int)
    routing = entry.partition("+ ROUTED")[2]
    for statement in re.split(r"\n\s*NEW ", " " + routing.rstrip().rstrip(";")):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                point = (last[0] if values[0] == "*" else int(values[0]),
                         last[1] if values[1] == "*" else int(values[1]))
                if last is not None:
                    lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000
                last = point
                position = end + 1
            elif token == "RECT":
                lengths[layer] += 0
                vias[f"{layer} patch"] += 1
                position += 7
            elif token in ("TAPER", "VIRTUAL", "MASK"):
                raise Unread(f"{token} in a changed net's wiring")
            else:
                cut = via_cut(token)
                vias[cut] += 1
                layer = VIA_LAYERS[cut][1]
                position += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the start's routed DEF")
    parser.add_argument("--edited", required=True, help="the DEF with the new connections, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="the routing copy with the changed nets routed")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--metals", required=True, help="metal layers that may carry wires, comma-separated")
    parser.add_argument("--cuts", required=True, help="via layers that may hold vias, comma-separated")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", required=True, help="the changed nets' layers, CSV")
    args = parser.parse_args()
    metals = set(args.metals.split(","))
    cuts = set(args.cuts.split(","))

    problems = []
    try:
        modes = {}
        for line in open(args.changed):
            words = line.split()
            if len(words) >= 2 and words[1] in ("route", "extend"):
                modes[words[0]] = words[1]
            elif words:
                raise Unread(f"{args.changed}: line not read: {line.strip()}")
        changed = list(modes)
        start_before, start_nets, start_after = sections(open(args.start).read(), args.start)
        edited_text = open(args.edited).read()
        edited_before, edited_nets, edited_after = sections(edited_text, args.edited)
        _, routed_nets, _ = sections(open(args.routed).read(), args.routed)

        # everything but the changed nets as the start has it
        print(f"splice: {len(start_nets)} start nets, {len(edited_nets)} edited, {len(changed)} changed")
        if edited_before != start_before or edited_after != start_after:
            problems.append("the edited DEF differs from the start outside its nets")
        for name, entry in edited_nets.items():
            if name in changed:
                continue
            if start_nets.get(name) != entry:
                problems.append(f"{name} differs from the start but is not a changed net")
        for name in start_nets:
            if name not in edited_nets:
                problems.append(f"start net {name} is gone")

        # the changed nets' new wiring, on the allowed layers only
        rows = []
        for name in changed:
            if name not in edited_nets or name not in routed_nets:
                problems.append(f"changed net {name} missing from the edited or routed DEF")
                continue
            if modes[name] == "route":
                if pins(edited_nets[name]) != pins(routed_nets[name]):
                    problems.append(f"{name} has other pins in the routed copy")
                if "+ ROUTED" in edited_nets[name]:
                    problems.append(f"{name} still has its old wires in the edited DEF")
            else:
                # a branch: the start's wires kept whole, new pins added
                if name not in start_nets:
                    problems.append(f"{name} gains a branch but is not a start net")
                elif routing(edited_nets[name]) != routing(start_nets[name]):
                    problems.append(f"{name} gains a branch but its start wires changed")
                elif not set(pins(start_nets[name])) < set(pins(edited_nets[name])):
                    problems.append(f"{name} gains a branch but lost a pin")
                if not set(pins(routed_nets[name])) <= set(pins(edited_nets[name])):
                    problems.append(f"{name}'s branch has pins that the net lacks")
            lengths, vias = layers_used(routed_nets[name])
            if not lengths and not vias and len(pins(routed_nets[name])) > 1:
                problems.append(f"{name} is not routed")
            for layer, length in lengths.items():
                if length > 0 and layer not in metals:
                    problems.append(f"{name} has {length:.1f} um on {layer}")
            for kind in vias:
                layer = kind.split()[0]
                if kind.endswith(" patch") and layer not in metals:
                    problems.append(f"{name} has a patch on {layer}")
                elif not kind.endswith(" patch") and kind not in cuts:
                    problems.append(f"{name} has {vias[kind]} vias on {kind}")
            rows.append((name, lengths, vias))
        # The router's violations on the changed nets fail. Those of held
        # nets alone come from the routing copy's fixed shapes (a patch that
        # joins a wire in the DEF is a shape of its own there); sign-off's
        # decks judge the spliced layout.
        held_only = 0
        report = open(args.drc).read()
        for violation in re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n", report):
            nets = re.findall(r"net:(\S+)", violation[1])
            own = {net[:-len("__held")] if net.endswith("__held") else net for net in nets}
            if violation[0] == "Short" and len(own) == 1 and len(set(nets)) == 2:
                # a branch meets its own start wires at the tap pin
                continue
            if len(own) == 1 and modes.get(next(iter(own))) == "extend" and violation[2].endswith("Metal1") \
                    and held_via(start_nets[next(iter(own))], violation[2]):
                # A branch's start pins are off its net in the routing copy,
                # so its start vias on them read as shorts and small shapes.
                held_only += 1
                continue
            if any(net in changed for net in nets) or not nets:
                problems.append(f"router: {violation[0]} of {violation[1]} at {violation[2]}")
            else:
                held_only += 1
        if held_only:
            print(f"splice: note: {held_only} router violations of the routing copy alone (between held shapes, or on a branch net's start vias)")
    except (OSError, Unread, ValueError, IndexError) as error:
        print(f"splice: ERROR {error}")
        print("splice: FAIL")
        return 1

    for problem in problems[:20]:
        print(f"splice: ERROR {problem}")
    if problems:
        print(f"splice: FAIL, {len(problems)} problems")
        return 1

    # the edited DEF with the new wiring of each changed net
    spliced = edited_text
    try:
        for name in changed:
            spliced = spliced.replace(edited_nets[name], spliced_entry(edited_nets[name], routed_nets[name], modes[name]), 1)
    except Unread as error:
        print(f"splice: ERROR {error}")
        print("splice: FAIL")
        return 1
    with open(args.output, "w") as stream:
        stream.write(spliced)

    layers = sorted({layer for _, lengths, _ in rows for layer in lengths})
    kinds = sorted({kind for _, _, vias in rows for kind in vias})
    with open(args.table, "w") as stream:
        stream.write("# generated by flow/scripts/splice_routes.py; lengths in um\n")
        stream.write(",".join(["net"] + layers + kinds) + "\n")
        for name, lengths, vias in sorted(rows):
            stream.write(",".join([name] + [f"{lengths.get(layer, 0):.1f}" for layer in layers]
                                  + [str(vias.get(kind, 0)) for kind in kinds]) + "\n")
    total = {layer: sum(lengths.get(layer, 0) for _, lengths, _ in rows) for layer in layers}
    print("splice: wire " + ", ".join(f"{layer} {length:.0f} um" for layer, length in total.items()))
    print(f"splice: PASS, {len(changed)} nets rerouted, every other net as the start has it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
