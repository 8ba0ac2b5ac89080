#!/usr/bin/env python3
"""SRAM power by counted cycles"""

import argparse
import csv
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

STATES = [f"{index:03b}" for index in range(8)]
STATE_PINS = ["A_MEN", "A_WEN", "A_REN"]
COUNTED_PINS = ["A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN", "A_DOUT"]
PRICED_PINS = ["A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN"]
WIDTHS = {"A_ADDR": 9, "A_DIN": 64, "A_BM": 64, "A_MEN": 1, "A_WEN": 1, "A_REN": 1, "A_DOUT": 64}
MONITOR = "u_cycles"
SAVING = 10.0
TIME_LIMIT = 0.001
PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}

EXIT_GOAL = 1
EXIT_UNREAD = 2


class Failure(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.simple = {}
        self.complex = {}
        self.groups = []

    def named(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    try:
        tokens = liberty_tokens(Path(path).read_text())
    except OSError as problem:
        raise Failure(f"cannot read the Liberty {path}: {problem}")
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            seen = tokens[position] if position < len(tokens) else "the end"
            raise Failure(f"{path}: expected '{token}', found '{seen}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values, current = [], ""
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                values.append(current)
                current = ""
            else:
                current += unquote(tokens[position])
            position += 1
        expect(")")
        return values + [current] if current or values else values

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise Failure(f"{path}: group {group.kind} is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                position += 1
                group.simple[name] = unquote(tokens[position])
                position += 1
            elif following == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(values)
            else:
                raise Failure(f"{path}: attribute '{name}' not understood")

    top = Group("file", [])
    if not tokens:
        raise Failure(f"{path} is empty")
    name = tokens[position]
    position += 1
    values = arguments()
    expect("{")
    library = Group(name, values)
    body(library)
    top.groups.append(library)
    if library.kind != "library":
        raise Failure(f"{path} holds no library group")
    return library


def unit_value(text, unit):
    match = re.fullmatch(r"\s*([\d.eE+-]*)\s*([fpnum]?)" + unit + r"\s*", text, flags=re.I)
    if not match:
        raise Failure(f"unit '{text}' is not in {unit}")
    number = float(match.group(1)) if match.group(1) else 1.0
    return number * PREFIXES[match.group(2).lower()]


def energy_unit(library):
    """Joules of one internal power unit: the load unit times the voltage unit squared"""
    loads = library.complex.get("capacitive_load_unit")
    if not loads or len(loads[0]) != 2:
        raise Failure("the Liberty has no capacitive_load_unit")
    number, unit = loads[0]
    load = float(number) * unit_value("1" + unit, "f")
    if "voltage_unit" not in library.simple:
        raise Failure("the Liberty has no voltage_unit")
    voltage = unit_value(library.simple["voltage_unit"], "V")
    return load * voltage * voltage


class When:
    """A Liberty condition over the three state pins"""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&|^*+()]|[01]", text)
        if "".join(self.tokens) != re.sub(r"\s", "", text):
            raise Failure(f"condition '{text}' not understood")

    def value(self, state):
        values = dict(zip(STATE_PINS, (bit == "1" for bit in state)))
        self.position = 0
        result = self.either(values)
        if self.position != len(self.tokens):
            raise Failure(f"condition '{self.text}' not understood")
        return result

    def either(self, values):
        result = self.both(values)
        while self.position < len(self.tokens) and self.tokens[self.position] in "|+^":
            operator = self.tokens[self.position]
            self.position += 1
            right = self.both(values)
            result = result != right if operator == "^" else result or right
        return result

    def both(self, values):
        result = self.single(values)
        while self.position < len(self.tokens) and self.tokens[self.position] in "&*":
            self.position += 1
            result = self.single(values) and result
        return result

    def single(self, values):
        if self.position >= len(self.tokens):
            raise Failure(f"condition '{self.text}' ends early")
        token = self.tokens[self.position]
        self.position += 1
        if token == "!":
            result = not self.single(values)
        elif token == "(":
            result = self.either(values)
            if self.position >= len(self.tokens) or self.tokens[self.position] != ")":
                raise Failure(f"condition '{self.text}' has an open parenthesis")
            self.position += 1
        elif token in "01":
            result = token == "1"
        elif token in values:
            result = values[token]
        else:
            raise Failure(f"condition '{self.text}' depends on {token}, which is not counted")
        while self.position < len(self.tokens) and self.tokens[self.position] == "'":
            self.position += 1
            result = not result
        return result


def table_value(group, pin, kind):
    """The energy of a scalar rise_power or fall_power table"""
    tables = group.named(kind) or group.named("power")
    if not tables:
        return 0.0
    table = tables[0]
    values = table.complex.get("values")
    if table.arguments[:1] != ["scalar"] or not values:
        raise Failure(f"{pin}: {kind} uses the indexed table {table.arguments[:1]}; "
                      "only scalar tables are priced")
    numbers = [float(number) for text in values[0] for number in text.split(",") if number.strip()]
    if len(numbers) != 1:
        raise Failure(f"{pin}: {kind} holds {len(numbers)} values, not one")
    return numbers[0]


def bits_of(name, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)(?::(\d+))?\]", name)
    if not match:
        return set()
    first = int(match.group(1))
    last = int(match.group(2)) if match.group(2) is not None else first
    return set(range(min(first, last), max(first, last) + 1))


class Macro:
    """The internal power tables and leakage of the SRAM cell"""

    def __init__(self, path, cell_name):
        library = read_liberty(path)
        cells = library.named("cell", cell_name) if cell_name else library.named("cell")
        if len(cells) != 1:
            raise Failure(f"{path} holds {len(cells)} cells named {cell_name or 'anything'}, not one")
        cell = cells[0]
        self.path = str(path)
        self.name = cell.arguments[0]
        self.unit = energy_unit(library)
        if "cell_leakage_power" not in cell.simple or "leakage_power_unit" not in library.simple:
            raise Failure(f"{path}: {self.name} has no cell_leakage_power or the library no leakage_power_unit")
        self.leakage_w = float(cell.simple["cell_leakage_power"]) * unit_value(library.simple["leakage_power_unit"], "W")
        self.tables = {pin: self.pin_tables(cell, pin) for pin in ["A_CLK"] + PRICED_PINS}

    def pin_tables(self, cell, pin):
        """(condition, rise energy, fall energy) of each internal power group of the pin"""
        width = WIDTHS.get(pin, 1)
        if width == 1:
            holders = [cell.named("pin", pin)]
        else:
            buses = cell.named("bus", pin)
            if len(buses) != 1:
                raise Failure(f"{self.path}: {self.name} has no bus {pin}")
            holders = []
            for bit in range(width):
                holders.append([group for group in buses[0].named("pin") if bit in bits_of(group.arguments[0], pin)])
        found = None
        for groups in holders:
            tables = []
            for group in groups:
                for power in group.named("internal_power"):
                    if "related_pin" in power.simple:
                        raise Failure(f"{self.path}: {pin} has an internal power arc from "
                                      f"{power.simple['related_pin']}, which is not priced")
                    when = When(power.simple["when"]) if "when" in power.simple else None
                    tables.append((when, table_value(power, pin, "rise_power"), table_value(power, pin, "fall_power")))
            if not tables:
                raise Failure(f"{self.path}: {self.name} pin {pin} has no internal_power table")
            shown = [(when.text if when else "", rise, fall) for when, rise, fall in tables]
            if found is not None and shown != [(when.text if when else "", rise, fall) for when, rise, fall in found]:
                raise Failure(f"{self.path}: the bits of {pin} have tables of their own, which are not priced")
            found = tables
        return found

    def energy(self, pin, state, needed=True):
        """Rise and fall energy (J) of the pin in a state of A_MEN, A_WEN, A_REN

        A state without a table of its own is priced at nothing only when no
        edge was counted in it."""
        tables = self.tables[pin]
        matched = [(when, rise, fall) for when, rise, fall in tables if when is not None and when.value(state)]
        if not matched:
            matched = [(when, rise, fall) for when, rise, fall in tables if when is None]
        if len(matched) != 1:
            if not needed:
                return None, None
            wanted = " & ".join(("" if bit == "1" else "!") + name for name, bit in zip(STATE_PINS, state))
            raise Failure(f"{self.path}: {len(matched)} internal_power tables of {pin} hold when {wanted}, "
                          "and exactly one is needed")
        return matched[0][1] * self.unit, matched[0][2] * self.unit


# counts

COUNT_LINE = {
    "SRAM": re.compile(r"SRAM_CYCLES SRAM (\S+) time_ns=([\d.]+) clock_rises=(\d+) "
                       r"first_rise_ns=(-?[\d.]+) last_rise_ns=(-?[\d.]+)"),
    "CLOCK": re.compile(r"SRAM_CYCLES CLOCK (\S+) state=([01]{3}) rises=(\d+)"),
    "PIN": re.compile(r"SRAM_CYCLES PIN (\S+) (\w+) width=(\d+) state=([01]{3}) rises=(\d+) falls=(\d+)"),
    "END": re.compile(r"SRAM_CYCLES END (\S+)"),
}


def sram_name(path):
    if not path.endswith("." + MONITOR):
        raise Failure(f"monitor {path} is not named {MONITOR}")
    return path[:-len(MONITOR) - 1]


def read_counts(path):
    """Every SRAM's counts, each block complete and consistent"""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing or empty counts {path}")
    srams = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind = line.split()[1] if line.startswith("SRAM_CYCLES ") and len(line.split()) > 1 else ""
        match = COUNT_LINE[kind].fullmatch(line.strip()) if kind in COUNT_LINE else None
        if not match:
            raise Failure(f"{path}:{number}: line not understood: {line[:100]}")
        name = sram_name(match.group(1))
        if kind == "SRAM":
            if current is not None:
                raise Failure(f"{path}:{number}: {current} has no END line")
            if name in srams:
                raise Failure(f"{path}:{number}: {name} is counted twice")
            current = name
            srams[name] = {"time_ns": float(match.group(2)), "clock_rises": int(match.group(3)),
                           "first_ns": float(match.group(4)), "last_ns": float(match.group(5)),
                           "states": {}, "pins": {}}
            continue
        if name != current:
            raise Failure(f"{path}:{number}: {kind} line of {name} outside its block")
        sram = srams[name]
        if kind == "CLOCK":
            sram["states"][match.group(2)] = int(match.group(3))
        elif kind == "PIN":
            pin, width, state = match.group(2), int(match.group(3)), match.group(4)
            if WIDTHS.get(pin) != width:
                raise Failure(f"{path}:{number}: {pin} is {width} bits wide, not {WIDTHS.get(pin)}")
            sram["pins"].setdefault(pin, {})[state] = (int(match.group(5)), int(match.group(6)))
        else:
            check_block(path, name, sram)
            sram["complete"] = True
            current = None
    if current is not None:
        raise Failure(f"{path}: the counts end inside the block of {current} (cut short)")
    if not srams:
        raise Failure(f"{path} holds no SRAM")
    return srams


def check_block(path, name, sram):
    missing = [state for state in STATES if state not in sram["states"]]
    missing += [f"{pin} {state}" for pin in COUNTED_PINS for state in STATES
                if state not in sram["pins"].get(pin, {})]
    if missing:
        raise Failure(f"{path}: {name} lacks the counts of {', '.join(missing[:4])}")
    if sum(sram["states"].values()) != sram["clock_rises"]:
        raise Failure(f"{path}: {name} has {sum(sram['states'].values())} edges by state "
                      f"against {sram['clock_rises']} A_CLK rising edges")
    if sram["clock_rises"] == 0:
        raise Failure(f"{path}: {name} saw no A_CLK rising edge")
    for pin in COUNTED_PINS:
        rises = sum(counts[0] for counts in sram["pins"][pin].values())
        falls = sum(counts[1] for counts in sram["pins"][pin].values())
        if abs(rises - falls) > WIDTHS[pin] or rises + falls > 2 * WIDTHS[pin] * (sram["clock_rises"] + 1):
            raise Failure(f"{path}: {name} {pin} has {rises} rises and {falls} falls in "
                          f"{sram['clock_rises']} cycles, which cannot be")


def price(sram, macro):
    """Energy (J) of each A_CLK state and each pin, by A_MEN"""
    clock = {}
    for state in STATES:
        edges = sram["states"][state]
        rise, _ = macro.energy("A_CLK", state, needed=edges > 0)
        clock[state] = {"edges": edges, "energy_per_edge": rise, "energy": edges * (rise or 0.0)}
    pins = {}
    for pin in PRICED_PINS:
        for enable in "10":
            part = {"rises": 0, "falls": 0, "energy": 0.0, "rise_energy": set(), "fall_energy": set()}
            for state in STATES:
                if state[0] != enable:
                    continue
                rises, falls = sram["pins"][pin][state]
                rise, fall = macro.energy(pin, state, needed=rises + falls > 0)
                if rise is not None:
                    part["rise_energy"].add(rise)
                    part["fall_energy"].add(fall)
                part["rises"] += rises
                part["falls"] += falls
                part["energy"] += rises * (rise or 0.0) + falls * (fall or 0.0)
            pins[(pin, enable)] = part
    dout = sram["pins"]["A_DOUT"]
    return {
        "clock": clock,
        "pins": pins,
        "clock_energy": sum(part["energy"] for part in clock.values()),
        "pin_energy": sum(part["energy"] for part in pins.values()),
        "dout_edges": sum(rises + falls for rises, falls in dout.values()),
    }


# sign-off runs

def read_report(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        return report, float(figures["power_mw"]) * 1e-3, float(figures["workload_ns"])
    except (OSError, ValueError, KeyError, TypeError) as problem:
        raise Failure(f"{path} gives no power figure: {problem}")


def read_instances(run):
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing or empty {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
            try:
                row[column] = float(row[column])
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}: {row.get('instance')}: {column} is not a number")
    return rows


def run_def(report):
    for name, digest in report.get("inputs", {}).items():
        if name.endswith("6_final.def"):
            return digest[:8]
    return "?"


def power_goal(level):
    path = Path("signoff") / f"{level}.toml"
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as problem:
        raise Failure(f"cannot read {path}: {problem}")
    goals = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == "power_mw"]
    return float(goals[0]) * 1e-3 if goals and goals[0] is not None else None


def read_design(level):
    path = Path("designs") / f"{level}.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as problem:
        raise Failure(f"cannot read {path}: {problem}")


class Level:
    """One level's sign-off figure with its SRAM rows replaced by counted ones"""

    def __init__(self, name, run, counts, macro, partition=None):
        self.name = name
        self.run = str(run)
        self.report, self.signoff_w, self.workload_ns = read_report(run)
        self.srams = []
        if partition is None:
            rows = [row for row in read_instances(run) if row["cell"] == macro.name]
            if not rows:
                raise Failure(f"{run}: no instance of {macro.name}")
            self.signoff_sram_w = sum(row["total_w"] for row in rows)
            bench = read_design(name)["bench"]
            if not bench.get("instance"):
                raise Failure(f"designs/{name}.json names no bench instance")
            prefix = f"{bench['top']}.{bench['instance']}"
            self.add(rows, prefix, counts, macro)
            self.planes = [bench["instance"].split(".")[-1]]
            self.dut = ".".join([bench["top"]] + bench["instance"].split(".")[:-1])
        else:
            planes = [row["instance"] for row in read_instances(run) if row["cell"] == partition.top_module]
            if not planes:
                raise Failure(f"{run}: no instance of {partition.top_module}")
            macro_w = float(self.report["figures"].get("macro_power_mw", 0)) * 1e-3
            if abs(macro_w - len(planes) * partition.signoff_w) > 5e-4 * macro_w:
                raise Failure(f"{run}: its macros draw {macro_w * 1e3:.3f} mW, not {len(planes)} x "
                              f"{partition.signoff_w * 1e3:.3f} mW of {partition.run}")
            self.signoff_sram_w = len(planes) * partition.signoff_sram_w
            self.planes = planes
            for plane in planes:
                self.add(partition.rows, f"{partition.dut}.{plane}", counts, macro)
        self.macro = macro
        self.leakage_w = sum(sram["leakage_w"] for sram in self.srams)
        self.counted_sram_w = sum(sram["total_w"] for sram in self.srams)
        self.cycles_w = self.signoff_w - self.signoff_sram_w + self.counted_sram_w
        self.rows = [sram["row"] for sram in self.srams]
        self.top_module = read_design(name)["top"]

    def add(self, rows, prefix, counts, macro):
        for row in rows:
            path = f"{prefix}.{row['instance']}"
            if path not in counts:
                raise Failure(f"the counts have no SRAM {path}")
            counted = counts[path]
            if abs(counted["time_ns"] - self.workload_ns) > TIME_LIMIT * self.workload_ns:
                raise Failure(f"{path} was counted over {counted['time_ns']:.3f} ns, and the sign-off's "
                              f"workload lasts {self.workload_ns:.3f} ns")
            priced = price(counted, macro)
            seconds = counted["time_ns"] * 1e-9
            clock_w = priced["clock_energy"] / seconds
            pin_w = priced["pin_energy"] / seconds
            self.srams.append({
                "path": path, "plane": prefix.split(".")[-1], "instance": row["instance"], "row": row,
                "counts": counted, "priced": priced, "seconds": seconds, "clock_w": clock_w, "pin_w": pin_w,
                "dout_w": row["switching_w"], "leakage_w": macro.leakage_w, "signoff_w": row["total_w"],
                "total_w": clock_w + pin_w + row["switching_w"] + macro.leakage_w,
            })


# tables

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def uw(value):
    return f"{value * 1e6:,.1f}"


def mw(value):
    return f"{value * 1e3:.3f}"


def pj(value):
    if isinstance(value, set):
        value = next(iter(value)) if len(value) == 1 else ("varies" if value else None)
    if value is None:
        return "--"
    return value if isinstance(value, str) else f"{value * 1e12:.4f}"


def percent(new, old):
    return f"{100.0 * (new - old) / old:+.1f}%"


def short_bank(sram):
    match = re.search(r"g_bank\[(\d+)\]", sram["instance"])
    bank = f"bank {match.group(1)}" if match else sram["instance"]
    return f"{sram['plane']} {bank}"


def state_label(state):
    return " ".join(("" if bit == "1" else "!") + pin[2:] for pin, bit in zip(STATE_PINS, state))


def level_text(level, bench, before=None):
    srams = level.srams
    time_ns = srams[0]["counts"]["time_ns"]
    cycles = srams[0]["counts"]["clock_rises"]
    title = f"{level.name}: SRAM power by counted cycles (estimate)"
    lines = [title, "=" * len(title), ""]
    lines += textwrap.wrap(
        f"Every figure below is an estimate. The {len(srams)} SRAMs of ``{level.top_module}`` are priced "
        f"with the Liberty ``{level.macro.path}`` from the counts of the {bench}. Each SRAM saw {cycles:,} "
        f"A_CLK rising edges in {time_ns:,.3f} ns. The other cells are the sign-off run ``{level.run}`` "
        f"({mw(level.signoff_w)} mW, routed DEF {run_def(level.report)}) as it gives them.",
        width=78, break_long_words=False, break_on_hyphens=False) + [""]

    # A_CLK by state
    lines += ["A_CLK by state", "--------------", ""]
    if len(level.planes) == 1:
        header = ["State", "pJ per edge"] + [f"{short_bank(sram)} edges" for sram in srams] + \
                 [f"{short_bank(sram)} uW" for sram in srams]
        rows = []
        for state in STATES:
            parts = [sram["priced"]["clock"][state] for sram in srams]
            rows.append([state_label(state), pj(parts[0]["energy_per_edge"])] +
                        [f"{part['edges']:,}" for part in parts] +
                        [uw(part["energy"] / sram["seconds"]) for part, sram in zip(parts, srams)])
    else:
        header = ["State", "pJ per edge", "edges (all SRAMs)", "share", "uW (all SRAMs)"]
        rows = []
        total = sum(sram["counts"]["clock_rises"] for sram in srams)
        for state in STATES:
            parts = [sram["priced"]["clock"][state] for sram in srams]
            edges = sum(part["edges"] for part in parts)
            rows.append([state_label(state), pj(parts[0]["energy_per_edge"]), f"{edges:,}",
                         f"{100.0 * edges / total:.2f}%",
                         uw(sum(part["energy"] / sram["seconds"] for part, sram in zip(parts, srams)))])
    lines += rst_table(header, rows)

    # pins by A_MEN
    lines += ["Input pins by A_MEN", "-------------------", ""]
    header = ["Pin", "A_MEN", "pJ rise", "pJ fall", "rises", "falls", "uW"]
    rows = []
    for pin in PRICED_PINS:
        for enable in "10":
            parts = [sram["priced"]["pins"][(pin, enable)] for sram in srams]
            rise = set().union(*(part["rise_energy"] for part in parts))
            fall = set().union(*(part["fall_energy"] for part in parts))
            rows.append([pin, "high" if enable == "1" else "low", pj(rise), pj(fall),
                         f"{sum(part['rises'] for part in parts):,}", f"{sum(part['falls'] for part in parts):,}",
                         uw(sum(part["energy"] / sram["seconds"] for part, sram in zip(parts, srams)))])
    lines += rst_table(header, rows)
    if len(srams) > 3:
        lines += ["Edges and power are the sums over all SRAMs.", ""]

    # SRAM rows
    lines += ["SRAM rows", "---------", ""]
    header = ["SRAM", "Sign-off uW", "A_CLK uW", "Pins uW", "A_DOUT nets uW", "Leakage uW", "Counted uW"]
    rows = [[short_bank(sram), uw(sram["signoff_w"]), uw(sram["clock_w"]), uw(sram["pin_w"]), uw(sram["dout_w"]),
             uw(sram["leakage_w"]), uw(sram["total_w"])] for sram in srams]
    rows.append(["total", uw(sum(sram["signoff_w"] for sram in srams)), uw(sum(sram["clock_w"] for sram in srams)),
                 uw(sum(sram["pin_w"] for sram in srams)), uw(sum(sram["dout_w"] for sram in srams)),
                 uw(level.leakage_w), uw(level.counted_sram_w)])
    lines += rst_table(header, rows)
    lines += [
        "The A_DOUT nets' switching power and the sign-off column are the run's own",
        "rows of each SRAM instance, the partition's run at a top.",
        "",
    ]

    # the level
    lines += ["Level figure", "------------", ""]
    rows = [["sign-off figure", mw(level.signoff_w)],
            ["sign-off SRAM rows", mw(level.signoff_sram_w)],
            ["counted SRAM rows (estimate)", mw(level.counted_sram_w)],
            ["cycle-counted figure (estimate)", mw(level.cycles_w)]]
    lines += rst_table(["Figure", "mW"], rows)
    if before is not None:
        lines += verdict_text(level, before)
    return lines


def verdict_text(level, before):
    goal = power_goal(level.name)
    saving = 100.0 * (before.cycles_w - level.cycles_w) / before.cycles_w
    lines = [f"Against release 1.3 ({before.name})", "-" * len(f"Against release 1.3 ({before.name})"), ""]
    rows = [
        ["sign-off figure", mw(before.signoff_w), mw(level.signoff_w), percent(level.signoff_w, before.signoff_w)],
        ["cycle-counted figure (estimate)", mw(before.cycles_w), mw(level.cycles_w),
         percent(level.cycles_w, before.cycles_w)],
        ["goal, 90% of the 1.3 sign-off figure", "", mw(goal) if goal else "--",
         percent(goal, before.signoff_w) if goal else "--"],
        ["90% of the cycle-counted 1.3 figure", "", mw(0.9 * before.cycles_w), "-10.0%"],
    ]
    lines += rst_table(["Figure", "1.3 (mW)", "1.5 (mW)", "Change"], rows)
    state = "PASS" if saving >= SAVING else "FAIL"
    lines += [f"power-cycles: {level.name} {state}, the cycle-counted figure is {saving:.1f}% below release "
              f"1.3's (estimate), against a saving of at least {SAVING:.0f}%.", ""]
    level.saving = saving
    level.passed = saving >= SAVING
    return lines


def write_csv(level, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "sram", "part", "a_men", "rises", "falls", "energy_pj", "power_uw"])
        for sram in level.srams:
            seconds = sram["seconds"]
            for state, part in sram["priced"]["clock"].items():
                writer.writerow([level.name, sram["path"], f"A_CLK {state_label(state)}", state[0], part["edges"], 0,
                                 f"{part['energy'] * 1e12:.4f}", f"{part['energy'] / seconds * 1e6:.3f}"])
            for (pin, enable), part in sram["priced"]["pins"].items():
                writer.writerow([level.name, sram["path"], pin, enable, part["rises"], part["falls"],
                                 f"{part['energy'] * 1e12:.4f}", f"{part['energy'] / seconds * 1e6:.3f}"])
            writer.writerow([level.name, sram["path"], "A_DOUT nets (sign-off)", "", sram["priced"]["dout_edges"], "",
                             "", f"{sram['dout_w'] * 1e6:.3f}"])
            writer.writerow([level.name, sram["path"], "leakage", "", "", "", "", f"{sram['leakage_w'] * 1e6:.3f}"])
        writer.writerow([level.name, "", "sign-off figure", "", "", "", "", f"{level.signoff_w * 1e6:.3f}"])
        writer.writerow([level.name, "", "cycle-counted figure", "", "", "", "", f"{level.cycles_w * 1e6:.3f}"])


# commands

def bench_name(design_path, log_path):
    design = json.loads(Path(design_path).read_text())
    log = Path(log_path)
    if not log.is_file():
        raise Failure(f"missing bench log {log}")
    if "BENCH PASS" not in log.read_text():
        raise Failure(f"{log} does not end in BENCH PASS")
    plusargs = design["bench"]["plusargs"]["workload"]
    return (f"``workload`` run ({plusargs}) of the top bench of ``{design_path}``, "
            f"log ``{log}``")


def levels(arguments):
    macro = Macro(arguments.liberty, arguments.cell)
    counts = read_counts(arguments.counts)
    partition = Level(arguments.partition, Path(arguments.build) / arguments.partition / "so_power", counts, macro)
    top = Level(arguments.top, Path(arguments.build) / arguments.top / "so_power", counts, macro, partition)
    expected = {sram["path"] for sram in top.srams}
    extra = sorted(set(counts) - expected)
    if extra or not {sram["path"] for sram in partition.srams} <= expected:
        raise Failure(f"{arguments.counts} counts SRAMs that the top does not hold: {', '.join(extra[:3])}")
    bench = bench_name(arguments.design, arguments.log)

    befores = [None, None]
    if arguments.before_counts:
        before_counts = read_counts(arguments.before_counts)
        before_partition = Level(arguments.before[0], Path(arguments.build) / arguments.before[0] / "so_power",
                                 before_counts, macro)
        before_top = Level(arguments.before[1], Path(arguments.build) / arguments.before[1] / "so_power",
                           before_counts, macro, before_partition)
        befores = [before_partition, before_top]

    failed = []
    for level, before in zip([partition, top], befores):
        lines = level_text(level, bench, before)
        out = Path(arguments.out) / level.name if arguments.out else Path(arguments.build) / level.name / "power"
        out.mkdir(parents=True, exist_ok=True)
        text = "\n".join(lines)
        (out / "cycles.rst").write_text(
            f".. Written by flow/checks/sram_cycles.py from {arguments.counts}. Do not edit.\n\n" + text)
        write_csv(level, out / "cycles.csv")
        print(text)
        print(f"power-cycles: {level.name} written to {out / 'cycles.rst'} and {out / 'cycles.csv'}")
        if before is not None and not level.passed:
            failed.append(level.name)
    for level, before in zip([partition, top], befores):
        if before is not None:
            print(f"power-cycles: {level.name} {mw(before.cycles_w)} -> {mw(level.cycles_w)} mW (estimate), "
                  f"{-level.saving:+.1f}% against -{SAVING:.0f}%: {'PASS' if level.passed else 'FAIL'}")
        else:
            print(f"power-cycles: {level.name} {mw(level.signoff_w)} mW at sign-off, {mw(level.cycles_w)} mW "
                  f"cycle-counted (estimate); 90% of it is {mw(0.9 * level.cycles_w)} mW")
    return EXIT_GOAL if failed else 0


def energies(arguments):
    macro = Macro(arguments.liberty, arguments.cell)
    counts = read_counts(arguments.counts)
    if arguments.srams is not None and len(counts) != arguments.srams:
        raise Failure(f"{arguments.counts} counts {len(counts)} SRAMs, not {arguments.srams}")
    for name, sram in counts.items():
        priced = price(sram, macro)
        total = priced["clock_energy"] + priced["pin_energy"]
        print(f"sram_cycles: {name} edges={sram['clock_rises']} clock_pj={priced['clock_energy'] * 1e12:.4f} "
              f"pins_pj={priced['pin_energy'] * 1e12:.4f} energy_pj={total * 1e12:.4f} "
              f"power_uw={total / (sram['time_ns'] * 1e-9) * 1e6:.3f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Price counted SRAM cycles and pin edges with the SRAM's Liberty.")
    commands = parser.add_subparsers(dest="command", required=True)

    energy = commands.add_parser("energy", help="each counted SRAM's energy")
    energy.add_argument("--counts", required=True)
    energy.add_argument("--liberty", required=True)
    energy.add_argument("--cell")
    energy.add_argument("--srams", type=int, help="number of SRAMs that the counts must hold")

    level = commands.add_parser("levels", help="a release's partition and top with counted SRAM rows")
    level.add_argument("--counts", required=True)
    level.add_argument("--liberty", required=True)
    level.add_argument("--cell")
    level.add_argument("--design", required=True, help="design file of the counted bench")
    level.add_argument("--log", required=True, help="log of the counted run")
    level.add_argument("--partition", required=True)
    level.add_argument("--top", required=True)
    level.add_argument("--build", default="build")
    level.add_argument("--out", help="folder for each level's tables, instead of build/<level>/power")
    level.add_argument("--before-counts", help="counts of the release to compare with")
    level.add_argument("--before", nargs=2, metavar=("PARTITION", "TOP"))
    arguments = parser.parse_args()
    if arguments.command == "levels" and bool(arguments.before_counts) != bool(arguments.before):
        parser.error("give --before-counts and --before together")

    try:
        status = levels(arguments) if arguments.command == "levels" else energies(arguments)
    except Failure as problem:
        print(f"power-cycles: ERROR {problem}")
        sys.exit(EXIT_UNREAD)
    sys.exit(status)


if __name__ == "__main__":
    main()
