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
    for module, instance in sorted(added - covered):
        problems.append(f"new clock gate {instance} in {module} is not in the map")
    if problems:
        raise ValueError("\n".join(problems))
    return sorted(added)
