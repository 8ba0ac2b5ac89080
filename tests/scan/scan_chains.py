#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        # a list of terms, each a name with an optional select, or a constant
        if self.peek() == "{":
            self.take("{")
            terms = []
            while True:
                terms.extend(self.expression())
                if self.take() == "}":
                    return terms
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return [("const", value)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [("net", value, (high, low))]
            self.take("]")
            return [("net", value, (high, high))]
        return [("net", value, None)]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.take("(")
            while self.take() != ")":
                pass
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bits = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    module.ranges[name] = bits
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                cell = word
                name = self.take()
                if name.startswith("\\"):
                    name = name[1:]
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, connections))


def expand(module, terms):
    bits = []
    for term in terms:
        if term[0] == "const":
            width, _, digits = term[1].partition("'")
            width = int(width) if digits else 32
            value = digits[1:] if digits else term[1]
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()] if digits else 10
            number = int(value.replace("_", ""), base) if not re.search("[xXzZ]", value) else 0
            bits.extend(f"1'b{(number >> shift) & 1}" for shift in range(width - 1, -1, -1))
            continue
        _, name, select = term
        if select is None:
            select = module.ranges.get(name)
        if select is None:
            bits.append(name)
            continue
        high, low = select
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return bits


def port_bits(module, name):
    bits = module.ranges.get(name)
    if bits is None:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[{}():;,])
  | (?P<word>[^\s{}():;,"]+)
""", re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The groups of a Liberty file, as nested Group objects."""
    text = open(path).read()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "string":
            tokens.append(match.group()[1:-1])
        elif kind in ("symbol", "word"):
            tokens.append(match.group())
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise NetlistError(f"{path}: a group closes twice")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            # one token a value, since some files leave out the semicolon
            stack[-1].attributes[token] = tokens[index + 2] if index + 2 < len(tokens) else ""
            index += 3
        elif following == "(":
            close = tokens.index(")", index)
            names = [name for name in tokens[index + 2:close] if name != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, names)
        else:
            raise NetlistError(f"{path}: cannot read Liberty near '{token}'")
    if len(stack) != 1:
        raise NetlistError(f"{path}: ends inside a group")
    return root


class Cells:
    """Cell kinds and pin roles from the Liberty files: scan flops by their
    test cell, clock gates by their clock-gating pins, buffers and inverters
    by their function."""

    def __init__(self, paths):
        self.buffers = set()
        self.inverters = set()
        self.scan_flops = set()
        self.clock_gates = set()
        self.outputs = {}
        self.buses = {}
        self.input = {}
        self.clock = {}
        self.scan_in = {}
        self.scan_out = {}
        for path in paths:
            for library in read_liberty(path).find("library"):
                for cell in library.find("cell"):
                    self.add(cell)
        if not self.scan_flops or not self.buffers or not self.inverters:
            raise NetlistError("no scan flops, buffers or inverters in the Liberty files")

    def add(self, cell):
        name = cell.names[0]
        pins = {pin.names[0]: pin for pin in cell.find("pin")}
        inputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "input"]
        outputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "output"]
        buses = {bus.names[0]: bus.attributes.get("direction") for bus in cell.find("bus")}
        self.outputs[name] = outputs + [bus for bus, direction in buses.items() if direction == "output"]
        self.buses[name] = set(buses)

        # a flop's clock from its ff group, its scan pins from its test cell
        flops = cell.find("ff")
        tests = cell.find("test_cell")
        if flops and tests:
            clock = re.sub(r"[!'()\s]", "", flops[0].attributes.get("clocked_on", ""))
            roles = {}
            for pin in tests[0].find("pin"):
                roles.setdefault(pin.attributes.get("signal_type"), pin.names[0])
            if clock in inputs and "test_scan_in" in roles and "test_scan_out" in roles:
                self.scan_flops.add(name)
                self.clock[name] = clock
                self.scan_in[name] = roles["test_scan_in"]
                self.scan_out[name] = roles["test_scan_out"]
            return
        if "clock_gating_integrated_cell" in cell.attributes:
            clocks = [pin for pin in inputs if pins[pin].attributes.get("clock_gate_clock_pin") == "true"]
            gated = [pin for pin in outputs if pins[pin].attributes.get("clock_gate_out_pin") == "true"]
            if len(clocks) == 1 and len(gated) == 1:
                self.clock_gates.add(name)
                self.clock[name] = clocks[0]
                self.outputs[name] = gated
            return
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"\s", "", pins[outputs[0]].attributes.get("function", ""))
            source = inputs[0]
            if function in (source, f"({source})"):
                self.buffers.add(name)
                self.input[name] = source
            elif function in (f"!{source}", f"!({source})", f"{source}'", f"({source})'"):
                self.inverters.add(name)
                self.input[name] = source


class Level:
    """One module's nets, with the loads that a scan chain can take."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.parent = {}
        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        self.flops = []
        self.cell_of = {}
        self.blocks = []
        for cell, name, connections in module.instances:
            if cell in modules:
                self.blocks.append((name, cell))
                block = modules[cell]
                for pin, terms in connections.items():
                    if pin not in block.ports:
                        raise NetlistError(f"{module.name}: {name} has no port {pin}")
                    inner = port_bits(block, pin)
                    outer = expand(module, terms)
                    if outer and len(outer) != len(inner):
                        raise NetlistError(f"{module.name}: {name}.{pin} joins {len(outer)} bits to {len(inner)}")
                    for inner_bit, outer_bit in zip(inner, outer):
                        self.attach(name, cell, inner_bit, outer_bit, block.ports[pin] == "input")
                continue
            if cell not in cells.outputs:
                raise NetlistError(f"{module.name}: {name} is a {cell}, which no Liberty file or module describes")
            self.cell_of[name] = cell
            if cell in cells.scan_flops:
                self.flops.append(name)
            for pin, terms in connections.items():
                bits = expand(module, terms)
                is_input = pin not in cells.outputs[cell]
                if len(bits) > 1 and pin in cells.buses[cell]:
                    for position, bit in enumerate(reversed(bits)):
                        self.attach(name, cell, f"{pin}[{position}]", bit, is_input)
                elif len(bits) > 1:
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits")
                elif bits:
                    self.attach(name, cell, pin, bits[0], is_input)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def attach(self, instance, cell, pin, net, is_input):
        self.pins[(instance, pin)] = (cell, net)
        if is_input:
            self.loads.setdefault(self.find(net), []).append((instance, cell, pin))
        else:
            self.drivers[self.find(net)] = (instance, cell, pin)

    def net_of(self, instance, pin):
        entry = self.pins.get((instance, pin))
        return None if entry is None else self.find(entry[1])

    def clock_root(self, net):
        """The input port that clocks a net, through buffers, inverters and clock gates."""
        inputs = {self.find(bit): bit for name, kind in self.module.ports.items()
                  if kind == "input" for bit in port_bits(self.module, name)}
        for _ in range(256):
            if net is None:
                return "no clock"
            if net in inputs:
                return inputs[net]
            driver = self.drivers.get(net)
            if driver is None:
                return "an undriven net"
            instance, cell, _ = driver
            if cell in self.cells.buffers or cell in self.cells.inverters:
                net = self.net_of(instance, self.cells.input[cell])
            elif cell in self.cells.clock_gates:
                net = self.net_of(instance, self.cells.clock[cell])
            else:
                return f"logic ({instance})"
        return "a loop"

    def next_links(self, net):
        """The scan inputs and scan outputs that a net reaches through buffers and inverters."""
        links = []
        seen = set()
        stack = [(self.find(net), 0)]
        outputs = {self.find(bit): bit for name, kind in self.module.ports.items()
                   if kind == "output" and name == "scan_out" for bit in port_bits(self.module, name)}
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                links.append(("port", outputs[net], parity))
            for instance, cell, pin in self.loads.get(net, []):
                if cell in self.cells.scan_flops and pin == self.cells.scan_in[cell]:
                    links.append(("flop", instance, parity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    links.append(("block", (instance, cell, pin), parity))
                elif pin == self.cells.input.get(cell):
                    out = self.cells.outputs[cell][0]
                    following = self.net_of(instance, out)
                    if following is not None:
                        stack.append((following, parity ^ (cell in self.cells.inverters)))
        return links


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.levels = {}
        self.cache = {}
        self.walked = {}
        self.entered = set()

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules, self.cells)
        return self.levels[name]

    def chain(self, name, index):
        """Walk scan_in[index] of module name to its scan output."""
        key = (name, index)
        if key in self.cache:
            return self.cache[key]
        level = self.level(name)
        start = f"scan_in[{index}]"
        if "scan_in" not in level.module.ports or start not in port_bits(level.module, "scan_in"):
            raise NetlistError(f"{name}: no port {start}")
        net = level.find(start)
        parity = 0
        length = 0
        segments = []
        flops = []
        entered = []
        self.walked[key] = flops
        last = start
        limit = len(level.flops) + 1
        while True:
            links = level.next_links(net)
            if not links:
                raise NetlistError(f"{name} chain {index}: broken after {length} flops, {last} reaches no scan input")
            if len(links) > 1:
                found = ", ".join(str(link[1]) for link in links[:4])
                raise NetlistError(f"{name} chain {index}: {last} forks to {found}")
            kind, target, step = links[0]
            parity ^= step
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise NetlistError(f"{name} chain {index}: leaves at {target}")
                break
            if kind == "flop":
                if target in flops:
                    raise NetlistError(f"{name} chain {index}: loops at {target}")
                flops.append(target)
                length += 1
                scan_out = self.cells.scan_out[level.cell_of[target]]
                net = level.net_of(target, scan_out)
                if net is None:
                    raise NetlistError(f"{name} chain {index}: {target} has no {scan_out} connection")
                last = target
            else:
                instance, cell, pin = target
                if (name, instance, pin) in self.entered:
                    raise NetlistError(f"{name} chain {index}: enters {instance}.{pin} a second time")
                self.entered.add((name, instance, pin))
                entered.append((instance, cell, pin))
                inner = self.chain(cell, int(pin[len("scan_in["):-1]))
                parity ^= inner["inverted"]
                length += inner["length"]
                segments.append(f"{instance}.{pin} ({inner['length']})")
                net = level.net_of(instance, f"scan_out[{pin[len('scan_in['):-1]}]")
                if net is None:
                    raise NetlistError(f"{name} chain {index}: {instance} has no scan_out connection")
                last = f"{instance}.scan_out"
            if len(flops) > limit:
                raise NetlistError(f"{name} chain {index}: does not end")
        clocks = {level.clock_root(level.net_of(flop, self.cells.clock[level.cell_of[flop]])) for flop in flops}
        for instance, cell, pin in entered:
            for port in self.cache[(cell, int(pin[len("scan_in["):-1]))]["clocks"]:
                clocks.add(level.clock_root(level.net_of(instance, port)) if port in self.modules[cell].ports else port)
        result = {"length": length, "inverted": parity, "flops": flops, "segments": segments, "clocks": clocks}
        self.cache[key] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="the Liberty files of the cells")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("--flops", help="every chain's flops in shift order")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.netlists:
            if not os.path.isfile(path):
                raise NetlistError(f"no netlist {path}")
            print(f"scan: reading {path}", flush=True)
            text = open(path).read()
            for name, module in Parser(tokenize(text, path), path).modules().items():
                if name in modules:
                    raise NetlistError(f"module {name} defined twice")
                modules[name] = module
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in the netlists")
        print(f"scan: reading {' '.join(options.liberty)}", flush=True)
        tracer = Tracer(modules, Cells(options.liberty))
        top = tracer.level(options.top)
        if "scan_in" not in top.module.ports or "scan_out" not in top.module.ports:
            raise NetlistError(f"{options.top} has no scan_in or scan_out port")
        count = len(port_bits(top.module, "scan_in"))
        if count != len(port_bits(top.module, "scan_out")):
            raise NetlistError(f"{options.top}: scan_in and scan_out differ in width")
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan: ERROR {error}")
        return 1

    # Trace every chain and report each problem
    failures = 0
    rows = []
    for index in range(count):
        try:
            chain = tracer.chain(options.top, index)
        except NetlistError as error:
            print(f"scan: ERROR {error}")
            failures += 1
            continue
        if chain["length"] == 0:
            print(f"scan: ERROR chain {index} holds no flop")
            failures += 1
        clocks = ", ".join(sorted(chain["clocks"]))
        if len(chain["clocks"]) > 1:
            print(f"scan: ERROR chain {index} mixes clocks: {clocks}")
            failures += 1
        parts = list(chain["segments"])
        if chain["flops"]:
            parts.append(f"{len(chain['flops'])} flops of {options.top}")
        print(f"scan: chain {index}: {chain['length']} flops{', inverted' if chain['inverted'] else ''}, "
              f"clocked by {clocks}: {' + '.join(parts)}")
        rows.append((index, chain["length"], chain["inverted"], chain))

    # Check that every scan flop and every block chain is on a chain
    for name, level in tracer.levels.items():
        chained = {flop for (module, _), flops in tracer.walked.items() if module == name for flop in flops}
        loose = [flop for flop in level.flops if flop not in chained]
        # The partition's spare flops stand off the chains behind their own
        # clock gates, held off (Tumut-EET specification, "Spare cells").
        spares = [flop for flop in loose if re.fullmatch(r"spare_c[0-9]+_flop", flop)]
        loose = [flop for flop in loose if flop not in spares]
        if spares:
            print(f"scan: {len(spares)} spare flops of {name} stand off the chains, such as {spares[0]}")
        if loose:
            print(f"scan: ERROR {len(loose)} scan flops of {name} lie on no chain, such as {loose[0]}")
            failures += 1
    for instance, cell in top.blocks:
        inputs = port_bits(modules[cell], "scan_in") if "scan_in" in modules[cell].ports else []
        for pin in inputs:
            if (options.top, instance, pin) not in tracer.entered:
                print(f"scan: ERROR {instance}.{pin} is on no chain of {options.top}")
                failures += 1

    with open(options.out, "w") as table:
        for index, length, inverted, _ in rows:
            table.write(f"{index} {length} {inverted}\n")
    if options.flops:
        with open(options.flops, "w") as listing:
            for index, _, _, chain in rows:
                for position, flop in enumerate(chain["flops"]):
                    listing.write(f"{index} {position} {flop}\n")
    print(f"scan: {len(rows)} of {count} chains traced, {failures} errors")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
