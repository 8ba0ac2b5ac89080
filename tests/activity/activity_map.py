# Activity map of clock gates and SRAM banks

import itertools
import json
import re
from pathlib import Path

RANGE = re.compile(r"\{(\d+)\.\.(\d+)\}")
GATE_MODULE = "eet_clock_gate"
GATE_TERMS = {"while", "after", "reset", "after_reset"}
PIN_RULES = {"access", "write", "low"}


def fill(text, numbers):
    # put the numbers into the first ranges of the text, and leave the others
    numbers = list(numbers)
    count = len(numbers)
    return RANGE.sub(lambda match: str(numbers.pop(0)) if numbers else match.group(0), text, count=count)


def expand(key, value):
    # The key's ranges are filled alike in the key and in the first ranges of every string of its value.
    ranges = [range(int(low), int(high) + 1) for low, high in RANGE.findall(key)]

    def walk(item, combination):
        if isinstance(item, str):
            return fill(item, combination)
        if isinstance(item, list):
            return [walk(element, combination) for element in item]
        if isinstance(item, dict):
            return {name: walk(element, combination) for name, element in item.items()}
        return item

    return [(fill(key, combination), walk(value, combination)) for combination in itertools.product(*ranges)]


def expand_all(table):
    entries = {}
    for key, value in table.items():
        for name, item in expand(key, value):
            if name in entries:
                raise ValueError(f"{name} is given twice")
            entries[name] = item
    return entries


def expand_names(names):
    return [name for entry in names for name, _ in expand(entry, None)]


def load(path):
    text = json.loads(Path(path).read_text())
    pins = text["bank_pins"]
    for pin, rule in pins.items():
        if rule.get("rule") not in PIN_RULES:
            raise ValueError(f"pin {pin} has no rule of {sorted(PIN_RULES)}")
    levels = []
    for level in text["levels"]:
        module = level["module"]
        gates = expand_all(level["gates"])
        for name, gate in gates.items():
            unknown = set(gate.get("tolerated", {})) - GATE_TERMS
            if unknown:
                raise ValueError(f"{module}: gate {name} has unknown terms {sorted(unknown)}")
            if not gate.get("registers"):
                raise ValueError(f"{module}: gate {name} names no register")
            if not gate.get("reason"):
                raise ValueError(f"{module}: gate {name} gives no reason for its tolerance")
            gate["registers"] = expand_names(gate["registers"])
            tolerated = gate.setdefault("tolerated", {})
            tolerated["after"] = expand_names(tolerated.get("after", []))
            tolerated["while"] = expand_names(tolerated.get("while", []))
            withheld = gate.setdefault("withheld", {})
            withheld["read_by"] = expand_names(withheld.get("read_by", []))
            if withheld["read_by"] and not withheld.get("reason"):
                raise ValueError(f"{module}: gate {name} names its readers without a reason")
        banks = expand_all(level.get("banks", {}))
        for name in level.get("accessed", []):
            if name not in banks:
                raise ValueError(f"{module}: accessed bank {name} is not in the map")
        levels.append(dict(level, gates=gates, banks=banks, pins=pins))
    return text, levels


# RTL scan

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(folder):
    modules = {}
    for path in sorted(Path(folder).glob("*.v")):
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    if not modules:
        raise ValueError(f"no module in {folder}")
    return modules


def balanced(text, start):
    # the end of the parenthesis group that opens at start
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def instances(modules, module):
    # every instance in the module's text: name -> (module, connections)
    text = modules[module]
    names = "|".join(re.escape(name) for name in modules)
    found = {}
    for match in re.finditer(r"\b(" + names + r")\b\s*(#\s*\()?", text):
        position = match.end()
        if match.group(2):
            position = balanced(text, position - 1)
        name = re.match(r"\s*(\w+)\s*\(", text[position:])
        if not name:
            continue
        opening = position + name.end() - 1
        ports = text[opening + 1:balanced(text, opening) - 1]
        connections = {}
        for port in re.finditer(r"\.(\w+)\s*\(", ports):
            connections[port.group(1)] = ports[port.end():balanced(ports, port.end() - 1) - 1].strip()
        found[name.group(1)] = (match.group(1), connections)
    return found


def resolve(modules, module, path):
    # Follow a path's instances down from the module; generate blocks stay in their module.
    current = module
    parts = path.split(".")
    for part in parts[:-1]:
        if part.startswith("g_"):
            continue
        inside = instances(modules, current)
        name = re.sub(r"\[\d+\]$", "", part)
        if name not in inside:
            raise ValueError(f"{path}: no instance {name} in {current}")
        current = inside[name][0]
    return current, re.sub(r"\[\d+\]$", "", parts[-1])


def gate_instances(modules):
    # (module, instance) of every clock gate
    return {(module, name) for module in modules for name, (kind, _) in instances(modules, module).items()
            if kind == GATE_MODULE}


def statement_end(text, start):
    # the end of the statement after an event control: a begin-end block or one statement
    block = re.match(r"\s*begin\b", text[start:])
    if not block:
        return text.index(";", start) + 1
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return start + word.end()
    raise ValueError("unbalanced begin and end")


def clocked_registers(text, clock):
    # base names of the registers that an always block on the clock's rising edge assigns
    names = set()
    for match in re.finditer(r"\balways\s*@\s*\(\s*posedge\s+" + re.escape(clock) + r"\b[^)]*\)", text):
        body = text[match.end():statement_end(text, match.end())]
        names |= set(re.findall(r"(?:^|;|\bbegin\b|\belse\b|\))\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", body, re.M))
    return names - {"begin", "end", "if", "else"}


def check_readers(modules, level_module, module, name, registers, readers):
    # Everything that reads the registers, through any chain of assigns, must be a block on a reader's clock.
    text = modules[module]
    clocks = set()
    for reader in readers:
        owner, instance = resolve(modules, level_module, reader)
        found = instances(modules, owner).get(instance, ("", {}))
        if owner != module or found[0] != GATE_MODULE:
            return [f"{level_module}: {reader}, which reads {name}'s registers, is not a clock gate in {module}"]
        clocks.add(found[1].get("gated_clock", ""))

    def mentions(expression, names):
        return any(re.search(r"\b" + re.escape(item) + r"\b", expression) for item in names)

    derived = set(registers)
    assigns = re.findall(r"\bassign\s+(\w+)[^=;]*=([^;]*);", text)
    assigns += re.findall(r"\bwire\b\s*(?:\[[^\]]*\]\s*)?(\w+)\s*=([^;]*);", text)
    while True:
        more = {target for target, expression in assigns if mentions(expression, derived)} - derived
        if not more:
            break
        derived |= more
    problems = []
    for block in always_blocks(text):
        body = text[block["start"]:block["end"]]
        body = re.sub(r"((?:^|;|\bbegin\b|\belse\b|\))\s*)\w+(\s*\[[^\]]*\])*\s*<=", r"\1",
                      body.split(")", 1)[1], flags=re.M)
        if mentions(body, derived) and block["clock"] not in clocks:
            problems.append(f"{level_module}: {name}'s registers are read on {block['clock']}, not by a named reader")
    for instance, (_, connections) in instances(modules, module).items():
        if any(mentions(expression, derived) for expression in connections.values()):
            problems.append(f"{level_module}: {name}'s registers reach the instance {instance}")
    header = text[:re.search(r"\)\s*;", text).end()] if re.search(r"\)\s*;", text) else ""
    for output in re.findall(r"\boutput\b[^;,)]*?(\w+)\s*(?=[,)])", header):
        if output in derived:
            problems.append(f"{level_module}: {name}'s registers reach the output {output}")
    return problems


def check_rtl(levels, rtl, base_rtl):
    # The map must name every gate that release 1.5 adds, and each gate's registers exactly.
    modules = read_modules(rtl)
    added = gate_instances(modules) - gate_instances(read_modules(base_rtl))
    if not added:
        raise ValueError(f"{rtl} adds no clock gate to {base_rtl}")
    covered = set()
    problems = []
    for level in levels:
        if level["module"] not in modules:
            raise ValueError(f"no module {level['module']} in {rtl}")
        for name, gate in level["gates"].items():
            module, instance = resolve(modules, level["module"], name)
            inside = instances(modules, module)
            if inside.get(instance, ("",))[0] != GATE_MODULE:
                problems.append(f"{level['module']}: gate {name} is not a clock gate instance in {module}")
                continue
            if (module, instance) not in added:
                problems.append(f"{level['module']}: gate {name} is not new in {rtl}")
            covered.add((module, instance))
            clock = inside[instance][1].get("gated_clock", "")
            expected = clocked_registers(modules[module], clock)
            named = set()
            for register in gate["registers"]:
                owner, base = resolve(modules, level["module"], register)
                if owner != module:
                    problems.append(f"{level['module']}: register {register} of {name} is not in {module}")
                named.add(base)
            if named != expected:
                problems.append(f"{level['module']}: gate {name} drives {sorted(expected)}, the map names {sorted(named)}")
            for source in gate["tolerated"]["after"]:
                owner, instance = resolve(modules, level["module"], source)
                if instances(modules, owner).get(instance, ("",))[0] != GATE_MODULE:
                    problems.append(f"{level['module']}: {source}, after which {name} may open, is not a clock gate")
            if gate["withheld"]["read_by"]:
                problems += check_readers(modules, level["module"], module, name, expected,
                                          gate["withheld"]["read_by"])
    for module, instance in sorted(added - covered):
        problems.append(f"new clock gate {instance} in {module} is not in the map")
    if problems:
        raise ValueError("\n".join(problems))
    return sorted(added)


# Bypass copies of the gated registers

BYPASS = "_bypass"


def blank_comments(text):
    # comments become spaces, so that positions and lines stay those of the file
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    return re.sub(r"/\*.*?\*/|//[^\n]*", blank, text, flags=re.S)


def scope_at(text, position):
    # the module and the labels of the begin blocks around a position
    stack = []
    module = None
    for word in re.finditer(r"\bmodule\s+(\w+)|\bendmodule\b|\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", text[:position]):
        token = word.group(0)
        if token.startswith("module"):
            module, stack = word.group(1), []
        elif token == "endmodule":
            module, stack = None, []
        elif token.startswith("begin"):
            stack.append(word.group(2))
        elif stack:
            stack.pop()
    return module, tuple(label for label in stack if label)


def always_blocks(text):
    # every always block on a rising edge: start, end, clock, registers and scope
    blocks = []
    for match in re.finditer(r"\balways\s*@\s*\(\s*posedge\s+(\w+)\b[^)]*\)", text):
        end = statement_end(text, match.end())
        body = text[match.end():end]
        registers = set(re.findall(r"(?:^|;|\bbegin\b|\belse\b|\))\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", body, re.M))
        registers -= {"begin", "end", "if", "else"}
        blocks.append(dict(start=match.start(), end=end, clock=match.group(1), registers=frozenset(registers),
                           scope=scope_at(text, match.start())))
    return blocks


def rename_loads(body, registers):
    # point the loads of the registers at their bypass copies, and leave every read
    for register in registers:
        body = re.sub(r"((?:^|;|\bbegin\b|\belse\b|\))\s*)" + register + r"(\s*(?:\[[^\]]*\]\s*)*<=)",
                      r"\g<1>" + register + BYPASS + r"\g<2>", body, flags=re.M)
    return body


def declaration_end(text, module, scope, register):
    # where a bypass copy of the register can be declared: after its own declaration
    best = None
    for match in re.finditer(r"\breg\b\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?((?:\w+\s*,\s*)*)" + register + r"\b", text):
        found_module, found_scope = scope_at(text, match.start())
        if found_module != module or scope[:len(found_scope)] != found_scope:
            continue
        if best is None or len(found_scope) >= len(best[1]):
            best = (match, found_scope)
    if best is None:
        raise ValueError(f"{module}: no declaration of {register} around scope {'.'.join(scope) or 'top'}")
    match = best[0]
    header = re.search(r"\bmodule\s+" + module + r"\b", text)
    body_start = header.start() + re.search(r"\)\s*;", text[header.start():]).end() if header else 0
    if match.start() < body_start:
        # a port: declare the copy at the start of the module's body
        return body_start
    return text.index(";", match.end()) + 1


def bypass_sources(levels, rtl, base_rtl):
    # Every file of the RTL, with a bypass copy of each register behind a mapped gate: release 1.3's own
    # block for the register, clocked as it was there and loading <register>_bypass. The copies drive
    # nothing in the design.
    modules = read_modules(rtl)
    files = {path.name: path.read_text() for path in sorted(Path(rtl).glob("*.v"))}
    base_files = {path.name: blank_comments(path.read_text()) for path in sorted(Path(base_rtl).glob("*.v"))}
    owners = {}
    for name, text in files.items():
        for match in re.finditer(r"\bmodule\s+(\w+)", blank_comments(text)):
            owners[match.group(1)] = name
    insertions = {}
    declared = set()
    copied = []
    done = set()
    for level in levels:
        for gate_name, gate in level["gates"].items():
            module, instance = resolve(modules, level["module"], gate_name)
            if (module, instance) in done:
                continue
            done.add((module, instance))
            connections = instances(modules, module)[instance][1]
            gated, source = connections.get("gated_clock", ""), connections.get("clock", "")
            name = owners.get(module)
            if name is None or name not in base_files:
                raise ValueError(f"{module}: no file of it in both {rtl} and {base_rtl}")
            text = blank_comments(files[name])
            base = base_files[name]
            gated_blocks = [block for block in always_blocks(text) if block["clock"] == gated]
            base_blocks = [block for block in always_blocks(base)
                           if block["clock"] == source and block["scope"][0] == module]
            if not gated_blocks:
                raise ValueError(f"{module}: no register on {gated}, the clock of {instance}")
            for block in gated_blocks:
                matches = [other for other in base_blocks
                           if other["scope"] == block["scope"] and other["registers"] == block["registers"]]
                if not matches:
                    raise ValueError(f"{module}: no block on {source} in {base_rtl} loads "
                                     f"{sorted(block['registers'])} in {'.'.join(block['scope'][1]) or 'its top'}")
                # blocks of one scope that load the same registers pair in their order
                other = matches[0]
                base_blocks.remove(other)
                body = rename_loads(base[other["start"]:other["end"]], block["registers"])
                loads = {register for found in always_blocks(body) for register in found["registers"]}
                if loads != {register + BYPASS for register in block["registers"]}:
                    raise ValueError(f"{module}: the bypass copy loads {sorted(loads)}")
                insertions.setdefault(name, []).append((block["end"], "\n\n    " + body))
                for register in sorted(block["registers"]):
                    if register + BYPASS in text:
                        raise ValueError(f"{module}: {register}{BYPASS} is already a name in {rtl}")
                    position = declaration_end(text, module, block["scope"][1], register)
                    if (name, position, register) not in declared:
                        declared.add((name, position, register))
                        insertions[name].append((position, f"\n    var type({register}) {register}{BYPASS};"))
                copied.append((module, sorted(block["registers"])))
    for name, items in insertions.items():
        text = files[name]
        for position, addition in sorted(items, key=lambda item: item[0], reverse=True):
            text = text[:position] + addition + text[position:]
        files[name] = text
    return files, copied
