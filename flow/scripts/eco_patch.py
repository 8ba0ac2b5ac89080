#!/usr/bin/env python3
# Functional ECO patch

import argparse
import random
import re
import sys

sys.setrecursionlimit(100000)

PATTERN_BITS = 2048
# each segment of the patterns draws its bits with its own chance of a one
SEGMENT_ONES = [0.5, 0.5, 0.25, 0.75, 0.125, 0.875, 0.0625, 0.9375]
WIDTH = PATTERN_BITS * len(SEGMENT_ONES)
MASK = (1 << WIDTH) - 1


# Liberty

def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index
    raise ValueError('unbalanced group')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
        text = text.replace('\\\n', ' ')
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body, _ = group_body(text, match.end() - 1)
            cell = {'inputs': [], 'outputs': [], 'functions': {}}
            cell['sequential'] = bool(re.search(r'\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell', body))
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                pin_body, _ = group_body(body, pin.end() - 1)
                top_level = re.sub(r'\{[^{}]*\}', '', pin_body)
                while re.search(r'\{[^{}]*\}', top_level):
                    top_level = re.sub(r'\{[^{}]*\}', '', top_level)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', top_level)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    cell['inputs'].append(pin.group(1))
                elif direction.group(1) == 'output':
                    cell['outputs'].append(pin.group(1))
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', top_level)
                    if function:
                        cell['functions'][pin.group(1)] = function.group(1)
            cells[match.group(1)] = cell
    return cells


def read_lef_pins(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'inputs': [], 'outputs': [], 'functions': {}, 'sequential': True, 'block': True}
            elif words[0] == 'PIN' and name:
                pin = words[1]
            elif words[0] == 'DIRECTION' and name and pin:
                side = 'inputs' if words[1] == 'INPUT' else 'outputs'
                macros[name][side].append(pin)
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    return macros


# Liberty functions as Python expressions on bit vectors

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[()!'*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '(':
            value = expression()
            assert take() == ')'
        elif token == '!':
            value = '(MASK ^ %s)' % primary()
        elif token == '0':
            value = '0'
        elif token == '1':
            value = 'MASK'
        else:
            value = 'v[%r]' % token
        while peek() == "'":
            take()
            value = '(MASK ^ %s)' % value
        return value

    def product():
        value = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            value = '(%s & %s)' % (value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == '^':
            take()
            value = '(%s ^ %s)' % (value, product())
        return value

    def expression():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value = '(%s | %s)' % (value, exclusive())
        return value

    result = expression()
    assert position[0] == len(tokens), text
    return eval('lambda v, MASK=MASK: ' + result)


# Netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[()\[\]{},.;:]")


def net_name(tokens, index):
    token = tokens[index]
    if token.startswith('\\'):
        return token[1:], index + 1
    if "'" in token:
        value = int(token.split("'")[1][1:], 2 if token.split("'")[1][0] == 'b' else 16)
        return ('1' if value else '0'), index + 1
    if index + 1 < len(tokens) and tokens[index + 1] == '[':
        return '%s[%s]' % (token, tokens[index + 2]), index + 4
    return token, index + 1


class Netlist:
    def __init__(self, path, top, cells):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        start = re.search(r'\bmodule\s+%s\b' % re.escape(top), text)
        body = text[start.start():text.index('endmodule', start.start())]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        statements = []
        current = []
        for token in TOKEN.findall(body):
            if token == ';':
                statements.append(current)
                current = []
            else:
                current.append(token)
        for words in statements[1:]:
            if not words:
                continue
            if words[0] in ('input', 'output', 'inout'):
                ports = self.inputs if words[0] == 'input' else self.outputs
                names = words[1:]
                if names and names[0] == '[':
                    high, low = int(names[1]), int(names[3])
                    for name in names[5:]:
                        if name != ',':
                            ports.extend('%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
                else:
                    ports.extend(name for name in names if name != ',')
            elif words[0] in ('wire', 'reg', 'assign'):
                if words[0] == 'assign':
                    raise ValueError('assign statements are not read: %s' % ' '.join(words))
            else:
                self.read_instance(words)
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for name, instance in self.instances.items():
            cell = cells[instance['master']]
            for pin, nets in instance['pins'].items():
                for bit, net in enumerate(nets):
                    key = pin if len(nets) == 1 and pin in cell['inputs'] + cell['outputs'] else '%s[%d]' % (pin, len(nets) - 1 - bit)
                    if key in cell['outputs']:
                        self.drivers[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))
        self.values = {}

    def read_instance(self, words):
        master = words[0]
        name = words[1][1:] if words[1].startswith('\\') else words[1]
        pins = {}
        index = 3
        while index < len(words) and words[index] == '.':
            pin = words[index + 1]
            index += 3
            nets = []
            if words[index] == '{':
                index += 1
                while words[index] != '}':
                    if words[index] == ',':
                        index += 1
                        continue
                    net, index = net_name(words, index)
                    nets.append(net)
                index += 1
            elif words[index] != ')':
                net, index = net_name(words, index)
                nets.append(net)
            if nets:
                pins[pin] = nets
            index += 1
            if index < len(words) and words[index] == ',':
                index += 1
        self.instances[name] = {'master': master, 'pins': pins}

    def pin_net(self, instance, pin):
        nets = self.instances[instance]['pins'].get(pin.split('[')[0])
        if nets is None:
            return None
        if '[' in pin:
            return nets[len(nets) - 1 - int(pin.split('[')[1][:-1])]
        return nets[0]

    def is_state(self, instance):
        cell = self.cells[self.instances[instance]['master']]
        return cell['sequential']


def random_vector(rng):
    value = 0
    for segment, ones in enumerate(SEGMENT_ONES):
        draw = rng.getrandbits(PATTERN_BITS)
        if ones == 0.5:
            bits = draw
        else:
            depth = {0.25: 2, 0.75: 2, 0.125: 3, 0.875: 3, 0.0625: 4, 0.9375: 4}[ones]
            bits = draw
            for _ in range(depth - 1):
                bits &= rng.getrandbits(PATTERN_BITS)
            if ones > 0.5:
                bits ^= (1 << PATTERN_BITS) - 1
        value |= bits << (segment * PATTERN_BITS)
    return value


class Prover:
    """Proves equalities on the cones of both netlists with a SAT solver."""

    def __init__(self):
        from pysat.solvers import Solver
        self.solver = Solver(name='g4')
        self.count = 0
        self.sources = {}
        self.literals = {}
        self.tables = {}
        self.true = self.fresh()
        self.solver.add_clause([self.true])
        self.proofs = 0

    def fresh(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.fresh()
        return self.sources[key]

    def table(self, master, pin, cell):
        if (master, pin) not in self.tables:
            inputs = cell['inputs']
            rows = 1 << len(inputs)
            values = {name: sum(((row >> index) & 1) << row for row in range(rows))
                      for index, name in enumerate(inputs)}
            result = compile_function(cell['functions'][pin])(values) & ((1 << rows) - 1)
            self.tables[(master, pin)] = result
        return self.tables[(master, pin)]

    def literal(self, netlist, net):
        key = (id(netlist), net)
        if key in self.literals:
            return self.literals[key]
        if net == '0':
            return -self.true
        if net == '1':
            return self.true
        driver = netlist.drivers.get(net)
        if driver is None:
            if net not in netlist.inputs:
                raise ValueError('net %s has no driver' % net)
            result = self.source('port:' + net)
        else:
            instance, pin = driver
            master = netlist.instances[instance]['master']
            cell = netlist.cells[master]
            if cell['sequential']:
                function = cell['functions'].get(pin, '')
                if cell.get('block'):
                    result = self.source('block:%s/%s' % (instance, pin))
                elif re.fullmatch(r'\s*(IQN|!\s*IQ|IQ\s*\')\s*', function):
                    result = -self.source('state:' + instance)
                elif re.fullmatch(r'\s*IQ\s*', function):
                    result = self.source('state:' + instance)
                else:
                    result = self.source('state:%s/%s' % (instance, pin))
            else:
                inputs = []
                for name in cell['inputs']:
                    connected = netlist.pin_net(instance, name)
                    inputs.append(self.literal(netlist, connected) if connected is not None else -self.true)
                result = self.fresh()
                table = self.table(master, pin, cell)
                for row in range(1 << len(inputs)):
                    clause = [-literal if (row >> index) & 1 else literal for index, literal in enumerate(inputs)]
                    clause.append(result if (table >> row) & 1 else -result)
                    self.solver.add_clause(clause)
        self.literals[key] = result
        return result

    def any_of(self, literals):
        result = self.fresh()
        for literal in literals:
            self.solver.add_clause([-literal, result])
        self.solver.add_clause([-result] + list(literals))
        return result

    def equal(self, first, second):
        """True when no input makes the two literals differ."""
        self.proofs += 1
        miter = self.fresh()
        self.solver.add_clause([-miter, first, second])
        self.solver.add_clause([-miter, -first, -second])
        return not self.solver.solve(assumptions=[miter])


class Evaluator:
    """Bit-parallel values of every net, with state and block outputs as free inputs."""

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.sources = {}
        self.values = {'0': 0, '1': MASK}
        self.functions = {}

    def source(self, key):
        if key not in self.sources:
            rng = random.Random('%d:%s' % (self.seed, key))
            self.sources[key] = random_vector(rng)
        return self.sources[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        driver = netlist.drivers.get(net)
        if driver is None:
            if net in netlist.inputs:
                result = self.source('port:' + net)
            else:
                raise ValueError('net %s has no driver' % net)
        else:
            instance, pin = driver
            master = netlist.instances[instance]['master']
            cell = netlist.cells[master]
            if cell['sequential']:
                function = cell['functions'].get(pin, '')
                if cell.get('block'):
                    result = self.source('block:%s/%s' % (instance, pin))
                elif re.fullmatch(r'\s*(IQN|!\s*IQ|IQ\s*\')\s*', function):
                    result = MASK ^ self.source('state:' + instance)
                elif re.fullmatch(r'\s*IQ\s*', function):
                    result = self.source('state:' + instance)
                else:
                    result = self.source('state:%s/%s' % (instance, pin))
            else:
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(cell['functions'][pin])
                inputs = {}
                for name in cell['inputs']:
                    connected = netlist.pin_net(instance, name)
                    inputs[name] = self.value(connected) if connected is not None else 0
                result = self.functions[key](inputs)
        self.values[net] = result
        return result


# Observed points: data pins of state cells and blocks, and output ports.
# Scan inputs are left out, because the functional mode holds scan enable low.
SCAN_PINS = {'SCD', 'SCE', 'scan_in', 'scan_en', 'test_mode'}


def observed(netlist):
    points = {}
    for name, instance in netlist.instances.items():
        cell = netlist.cells[instance['master']]
        if not cell['sequential']:
            continue
        for pin in cell['inputs']:
            if pin.split('[')[0] in SCAN_PINS or pin in ('CLK', 'clk_core'):
                continue
            net = netlist.pin_net(name, pin)
            if net is not None:
                points['%s/%s' % (name, pin)] = net
    for port in netlist.outputs:
        if port.split('[')[0] not in SCAN_PINS and not port.startswith('scan_out'):
            points['port:' + port] = port
    return points


def cone(netlist, net, stop):
    """Instances of the combinational cone behind a net, down to the stop set."""
    seen = set()
    order = []

    def visit(current):
        if current in stop or current in ('0', '1'):
            return
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] in seen:
            return
        instance = driver[0]
        if netlist.is_state(instance):
            return
        seen.add(instance)
        cell = netlist.cells[netlist.instances[instance]['master']]
        for pin in cell['inputs']:
            connected = netlist.pin_net(instance, pin)
            if connected is not None:
                visit(connected)
        order.append(instance)

    visit(net)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', default='tumut_eet')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--start', required=True, help='netlist of the routed start database')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--tcl', required=True, help='patch for the layout script')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    cells.update(read_lef_pins(arguments.lef))
    start = Netlist(arguments.start, arguments.top, cells)
    new = Netlist(arguments.new, arguments.top, cells)
    print('eco patch: start netlist %d instances, patched netlist %d instances' % (len(start.instances), len(new.instances)))

    # Compare every observed point on the same random inputs.
    start_values = Evaluator(start, arguments.seed)
    new_values = Evaluator(new, arguments.seed)
    start_points = observed(start)
    new_points = observed(new)
    missing = sorted(set(new_points) ^ set(start_points))
    if missing:
        print('eco patch: points in one netlist only: %s' % ', '.join(missing[:20]))
        return 1
    changed = [point for point in sorted(new_points)
               if new_values.value(new_points[point]) != start_values.value(start_points[point])]
    print('eco patch: %d observed points, %d changed: %s' % (len(new_points), len(changed), ', '.join(changed)))
    if not changed:
        print('eco patch: nothing to change')
        return 1

    # Prove every other point unchanged, so that the patch misses nothing
    # that the random inputs did not reach.
    prover = Prover()
    missed = [point for point in sorted(new_points) if point not in changed
              and not prover.equal(prover.literal(new, new_points[point]), prover.literal(start, start_points[point]))]
    print('eco patch: %d unchanged points proved equal, %d differ' % (len(new_points) - len(changed) - len(missed), len(missed)))
    if missed:
        print('eco patch: points that the random inputs missed: %s' % ', '.join(missed[:20]))
        return 1

    # Index the start netlist's nets by value.
    by_value = {}
    for net in list(start.drivers) + start.inputs:
        if net in ('0', '1'):
            continue
        try:
            by_value.setdefault(start_values.value(net), []).append(net)
        except ValueError:
            continue

    # Rebuild each changed point's cone from the patched netlist, taking
    # every net whose value the start netlist already has.
    refuted = set()
    matched = {}
    added = []
    new_nets = {}

    def extra_cell(master, pins, origin='a gate over start nets'):
        name = '%s%d' % (arguments.prefix, len(new_nets))
        output = '%snet%d' % (arguments.prefix, len(new_nets))
        new_nets[name] = output
        pins = dict(pins)
        pins[cells[master]['outputs'][0]] = output
        added.append({'name': name, 'master': master, 'from': origin, 'pins': pins})
        return output

    def ordered(candidates):
        return sorted(candidates, key=lambda name: (len(start.loads.get(name, [])) > 8, name))

    def pick(candidates):
        return ordered(candidates)[0]

    def or_cover(value):
        """Start nets whose OR is the value, at most 32, or None."""
        subsets = [(bin(key).count('1'), key) for key in by_value if key and key & ~value & MASK == 0]
        chosen = []
        remaining = value
        while remaining:
            gain, key = max(((bin(key & remaining).count('1'), key) for _, key in subsets), default=(0, 0))
            if gain == 0 or len(chosen) == 32:
                return None
            chosen.append(pick(by_value[key]))
            remaining &= ~key
        return chosen

    def tree_cells(count):
        return 0 if count <= 1 else 1 if count <= 4 else tree_cells((count + 3) // 4) + (count + 3) // 4

    def build_tree(nets, inverted_inputs, inverted_output):
        """OR of the nets (or of their complements), or its complement."""
        if len(nets) == 1:
            if inverted_inputs == inverted_output:
                return nets[0]
            return extra_cell('sg13g2_inv_1', {'A': nets[0]})
        if len(nets) <= 4:
            kind = {(False, False): 'or', (False, True): 'nor', (True, False): 'nand', (True, True): 'and'}
            master = 'sg13g2_%s%d_1' % (kind[(inverted_inputs, inverted_output)], len(nets))
            inputs = sorted(cells[master]['inputs'])
            return extra_cell(master, dict(zip(inputs, nets)))
        groups = [build_tree(nets[start:start + 4], inverted_inputs, True) for start in range(0, len(nets), 4)]
        return build_tree(groups, True, inverted_output)

    def resolve(net):
        if net in ('0', '1'):
            return None
        if net in matched:
            return matched[net]
        if net in new_nets:
            return new_nets[net]
        value = new_values.value(net)
        for candidate in ordered(by_value.get(value, [])):
            if prover.equal(prover.literal(new, net), prover.literal(start, candidate)):
                matched[net] = candidate
                return matched[net]
            refuted.add(net)

        # Take an OR of start nets, or the complement of one, where that
        # needs fewer cells than the patched netlist's own cone.
        copy_cost = len(copies(net, set()))
        best = None
        for inverted_output, target in ((False, value), (True, MASK ^ value)):
            nets = or_cover(target)
            if nets is not None:
                cost = tree_cells(len(nets)) + (1 if len(nets) == 1 else 0)
                if cost < copy_cost and (best is None or cost < best[0]):
                    union = prover.any_of([prover.literal(start, name) for name in nets])
                    if prover.equal(prover.literal(new, net), -union if inverted_output else union):
                        best = (cost, nets, inverted_output)
                    else:
                        refuted.add(net)
        if best is not None:
            cost, nets, inverted_output = best
            new_nets[net] = build_tree(nets, False, inverted_output)
            print('eco patch: %s is the %s of %d start nets (%d cells, its cone %d)'
                  % (net, 'NOR' if inverted_output else 'OR', len(nets), cost, copy_cost))
            return new_nets[net]
        instance, pin = new.drivers[net]
        master = new.instances[instance]['master']
        if new.is_state(instance):
            raise ValueError('state cell %s is not in the start netlist' % instance)
        cell = cells[master]
        name = '%s%d' % (arguments.prefix, len(new_nets))
        output = '%snet%d' % (arguments.prefix, len(new_nets))
        new_nets[net] = output
        connections = {}
        for input_pin in cell['inputs']:
            source = new.pin_net(instance, input_pin)
            resolved = resolve(source)
            if resolved is None:
                raise ValueError('constant input %s/%s is not patched' % (instance, input_pin))
            connections[input_pin] = resolved
        connections[pin] = output
        added.append({'name': name, 'master': master, 'from': instance, 'pins': connections})
        return output

    def copies(net, seen):
        """Nets of the patched netlist that resolve would have to copy."""
        if net in ('0', '1') or net in seen or net in matched or net in new_nets:
            return seen
        if new_values.value(net) in by_value:
            return seen
        seen.add(net)
        instance = new.drivers[net][0]
        for input_pin in cells[new.instances[instance]['master']]['inputs']:
            copies(new.pin_net(instance, input_pin), seen)
        return seen

    # Where the start value implies the new one, the new value is the start
    # net OR a net of the patched netlist that covers every new one and no
    # other. Take the cheapest such net, or the whole cone where that is
    # cheaper.
    reconnect = []
    for point in changed:
        if point.startswith('port:'):
            print('eco patch: output port %s changed, which this patch does not handle' % point)
            return 1
        instance, pin = point.split('/')
        target = new_values.value(new_points[point])
        start_net = start_points[point]
        before = start_values.value(start_net)
        best = (len(copies(new_points[point], set())), None, False)
        if before & ~target & MASK == 0:
            rising = target & ~before & MASK
            for member in cone(new, new_points[point], set()):
                for output in cells[new.instances[member]['master']]['outputs']:
                    net = new.pin_net(member, output)
                    value = new_values.value(net)
                    for inverted, cover in ((False, value), (True, MASK ^ value)):
                        if cover & ~target & MASK == 0 and rising & ~cover & MASK == 0:
                            cost = len(copies(net, set())) + 1
                            if cost < best[0]:
                                divisor = prover.literal(new, net)
                                union = prover.any_of([prover.literal(start, start_net), -divisor if inverted else divisor])
                                if prover.equal(prover.literal(new, new_points[point]), union):
                                    best = (cost, net, inverted)
        cost, net, inverted = best
        if net is None:
            print('eco patch: %s takes the whole cone of the patched netlist (%d cells)' % (point, cost))
            reconnect.append((instance, pin, resolve(new_points[point])))
            continue
        print('eco patch: %s becomes the start net OR %s%s (%d cells)' % (point, 'NOT ' if inverted else '', net, cost))
        cover = resolve(net)
        if inverted:
            output = extra_cell('sg13g2_nand2b_1', {'A_N': start_net, 'B': cover}, 'the start next state OR the cover')
        else:
            output = extra_cell('sg13g2_or2_1', {'A': start_net, 'B': cover}, 'the start next state OR the cover')
        reconnect.append((instance, pin, output))

    # Sweep what the reconnection leaves without loads.
    loads = {net: list(sinks) for net, sinks in start.loads.items()}
    for cell in added:
        for pin, net in cell['pins'].items():
            if pin in cells[cell['master']]['inputs'] and net in loads:
                loads[net].append((cell['name'], pin))
    for instance, pin, _ in reconnect:
        net = start.pin_net(instance, pin)
        loads[net] = [sink for sink in loads[net] if sink != (instance, pin)]
    removed = []
    pending = [start.pin_net(instance, pin) for instance, pin, _ in reconnect]
    while pending:
        net = pending.pop()
        if loads.get(net) or net in start.outputs or net not in start.drivers:
            continue
        instance = start.drivers[net][0]
        if start.is_state(instance) or instance in removed:
            continue
        outputs = [start.pin_net(instance, pin) for pin in cells[start.instances[instance]['master']]['outputs']]
        if any(loads.get(output) for output in outputs if output):
            continue
        removed.append(instance)
        for pin in cells[start.instances[instance]['master']]['inputs']:
            source = start.pin_net(instance, pin)
            if source in loads:
                loads[source] = [sink for sink in loads[source] if sink[0] != instance]
                pending.append(source)

    # Write the patch as Tcl lists for the layout script.
    with open(arguments.tcl, 'w') as tcl:
        tcl.write('# Generated by flow/scripts/eco_patch.py from %s and %s\n' % (arguments.start, arguments.new))
        tcl.write('set eco_cells {\n')
        for cell in added:
            pins = ' '.join('{%s %s}' % (pin, net) for pin, net in sorted(cell['pins'].items()))
            tcl.write('    {%s %s {%s}}\n' % (cell['name'], cell['master'], pins))
        tcl.write('}\n')
        tcl.write('set eco_reconnect {\n')
        for instance, pin, net in reconnect:
            tcl.write('    {{%s} %s %s}\n' % (instance, pin, net))
        tcl.write('}\n')
        tcl.write('set eco_removed {\n')
        for instance in removed:
            tcl.write('    {%s}\n' % instance)
        tcl.write('}\n')

    with open(arguments.report, 'w') as report:
        report.write('changed points: %s\n' % ' '.join(changed))
        report.write('cells added: %d\n' % len(added))
        for cell in added:
            report.write('  %s %s (from %s) %s\n' % (cell['name'], cell['master'], cell['from'],
                                                               ' '.join('%s=%s' % item for item in sorted(cell['pins'].items()))))
        report.write('nets taken from the start netlist: %d\n' % len(matched))
        for net, start_net in sorted(matched.items()):
            report.write('  %s = %s\n' % (net, start_net))
        used = sorted({net for cell in added for pin, net in cell['pins'].items()
                       if pin in cells[cell['master']]['inputs'] and net in start.drivers})
        report.write('start nets that the new cells read: %d\n' % len(used))
        report.write('cells removed: %d\n' % len(removed))
        for instance in removed:
            report.write('  %s %s\n' % (instance, start.instances[instance]['master']))
    print('eco patch: %d cells added, %d nets of the start netlist reused, %d cells removed'
          % (len(added), len(matched), len(removed)))
    print('eco patch: %d equalities proved or refuted by SAT, %d candidates refuted' % (prover.proofs, len(refuted)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
