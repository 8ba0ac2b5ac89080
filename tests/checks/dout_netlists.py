#!/usr/bin/env python3
"""Bad copies of a routed partition netlist for the read data endpoint check."""

import argparse
import re
import sys
from pathlib import Path

WORD_BITS = 64
WIDE_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_NAME = re.compile(r"^u_line_store\.g_bank\[(\d+)\]\.u_memory\.u_macro$")


class Netlist:
    """The statements of a one-module netlist as the layout tool writes it."""

    def __init__(self, text):
        self.statements = [part + ";" for part in text.split(";")[:-1]]
        self.tail = text.split(";")[-1]
        if "endmodule" not in self.tail:
            raise ValueError("no endmodule after the last statement")

    def text(self):
        return "".join(self.statements) + self.tail

    def instances(self):
        for index, statement in enumerate(self.statements):
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", statement)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                yield index, match.group(1), match.group(2).lstrip("\\")

    def find(self, pattern):
        found = [(index, master, name) for index, master, name in self.instances() if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise ValueError(f"{len(found)} instances match {pattern}")
        return found[0]

    def connection(self, index, pin):
        match = re.search(r"\." + pin + r"\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", self.statements[index], re.S)
        if not match:
            raise ValueError(f"no .{pin} on {self.statements[index].split('(')[0].strip()}")
        return match.group(1)

    def connect(self, index, pin, expression):
        statement = self.statements[index]
        match = re.search(r"(\." + pin + r"\s*\()\s*(\{[^}]*\}|[^()]*?)\s*(\))", statement, re.S)
        if not match:
            raise ValueError(f"no .{pin} on {statement.split('(')[0].strip()}")
        self.statements[index] = statement[:match.start(2)] + expression + statement[match.end(2):]

    def append(self, text):
        self.tail = self.tail.replace("endmodule", text + "endmodule", 1)


def net_name(token):
    return token.strip().lstrip("\\").strip()


def bus(expression):
    if not expression.startswith("{"):
        raise ValueError(f"bus connection {expression[:40]} is not a concatenation")
    return [token.strip() for token in expression.strip("{}").split(",")]


def srams(netlist):
    found = {}
    for index, master, name in netlist.instances():
        match = SRAM_NAME.match(name)
        if master.startswith("RM_IHPSG13_1P_") and match:
            found[int(match.group(1))] = index
    if not found:
        raise ValueError("no line store SRAM")
    return found


def read_bit(netlist, bank, bit):
    """The net of A_DOUT[bit] and the capture register of that bit."""
    index = srams(netlist)[bank]
    nets = bus(netlist.connection(index, "A_DOUT"))
    if len(nets) != WORD_BITS:
        raise ValueError(f"A_DOUT of bank {bank} has {len(nets)} nets")
    capture = netlist.find(re.escape(f"u_line_store.g_bank[{bank}].capture[{bit}]") + r"(\$_\w+)?")
    return nets[WORD_BITS - 1 - bit], capture


def extra_register(netlist, bit):
    net, (capture, _, name) = read_bit(netlist, 0, bit)
    data = netlist.connection(capture, "D")
    clock = netlist.connection(capture, "CLK")
    reset = netlist.connection(capture, "RESET_B")
    netlist.append(f" wire dout_probe_q;\n sg13g2_dfrbp_1 dout_probe (.CLK({clock}),\n    .D({data}),\n"
                   f"    .RESET_B({reset}),\n    .Q(dout_probe_q));\n")
    return f"sg13g2_dfrbp_1 dout_probe added with D on {net_name(data)}, the D net of {name}"


def unconnected(netlist, bit):
    net, _ = read_bit(netlist, 0, bit)
    sram = srams(netlist)[0]
    loads = []
    for index, master, name in netlist.instances():
        if index == sram:
            continue
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", netlist.statements[index]):
            if net_name(expression) == net_name(net):
                netlist.connect(index, pin, "dout_cut")
                loads.append(f"{name}/{pin}")
    if not loads:
        raise ValueError(f"A_DOUT[{bit}] of bank 0 ({net}) has no load to remove")
    netlist.append(" wire dout_cut;\n")
    return f"A_DOUT[{bit}] of bank 0 ({net_name(net)}) left without its load {', '.join(loads)}"


def wrong_bank(netlist, bit):
    _, (capture, _, _) = read_bit(netlist, 0, bit)
    data = netlist.connection(capture, "D")
    _, (other, _, other_name) = read_bit(netlist, 1, bit)
    netlist.connect(other, "D", data)
    return f"{other_name} D moved onto {net_name(data)}, the D net of bank 0's bit {bit}"


def neighbour_pin(netlist, bit, pin):
    _, (capture, _, _) = read_bit(netlist, 0, bit)
    data = netlist.connection(capture, "D")
    neighbour = bit + 1 if bit + 1 < WORD_BITS else bit - 1
    _, (other, _, other_name) = read_bit(netlist, 0, neighbour)
    netlist.connect(other, pin, data)
    return f"{other_name} {pin} moved onto {net_name(data)}, the D net of bit {bit}"


def scan_pin(netlist, bit):
    return neighbour_pin(netlist, bit, "SCD")


def clock_pin(netlist, bit):
    return neighbour_pin(netlist, bit, "CLK")


def reset_pin(netlist, bit):
    return neighbour_pin(netlist, bit, "RESET_B")


def output_port(netlist, bit):
    _, (capture, _, _) = read_bit(netlist, 0, bit)
    data = netlist.connection(capture, "D")
    header = netlist.statements[0]
    match = re.search(r"module\s+\S+\s*\(", header)
    if not match:
        raise ValueError("no module header")
    netlist.statements[0] = header[:match.end()] + "dout_probe,\n    " + header[match.end():]
    netlist.statements.insert(1, "\n output dout_probe;")
    netlist.append(f" sg13g2_buf_1 dout_probe_buffer (.A({data}),\n    .X(dout_probe));\n")
    return f"output port dout_probe driven by a buffer from {net_name(data)}, the D net of bank 0's bit {bit}"


def no_sram(netlist, bit):
    found = srams(netlist)
    for index in sorted(found.values(), reverse=True):
        del netlist.statements[index]
    return f"{len(found)} SRAM instances removed"


def two_wide_banks(netlist, bit):
    found = srams(netlist)
    if sorted(found)[:2] != [0, 1]:
        raise ValueError("banks 0 and 1 are needed")
    for bank in (0, 1):
        index = found[bank]
        statement = netlist.statements[index]
        master = statement.split()[0]
        netlist.statements[index] = statement.replace(master, WIDE_MASTER, 1)
        for pin in ("A_ADDR", "A_BIST_ADDR"):
            nets = bus(netlist.connection(index, pin))
            netlist.connect(index, pin, "{" + ", ".join(["1'b0"] + nets) + "}")
    removed = [bank for bank in found if bank > 1]
    for index in sorted((found[bank] for bank in removed), reverse=True):
        del netlist.statements[index]
    return f"banks 0 and 1 on {WIDE_MASTER} with a tenth address bit tied low, bank(s) {removed} removed"


CASES = {function.__name__: function for function in
         (extra_register, unconnected, wrong_bank, scan_pin, clock_pin, reset_pin, output_port, no_sram,
          two_wide_banks)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    source = arguments.netlist.read_text()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    failed = 0
    for case in arguments.cases:
        try:
            netlist = Netlist(source)
            change = CASES[case](netlist, arguments.bit)
        except (KeyError, ValueError) as error:
            print(f"dout_netlists: {case} not built: {error}")
            failed = 1
            continue
        (arguments.folder / f"{case}.v").write_text(netlist.text())
        print(f"dout_netlists: {case}: {change}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
