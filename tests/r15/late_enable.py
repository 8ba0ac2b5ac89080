#!/usr/bin/env python3
# Clock gate enable one cycle late

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Register the enable of one eet_clock_gate instance, so that it acts a cycle late.")
parser.add_argument("file")
parser.add_argument("instance", help="instance name, for example u_column_gate")
parser.add_argument("--reset", choices=["0", "1"], required=True, help="the enable's value in reset")
parser.add_argument("--pixel", type=int, help="inside g_pixel, damage only this pixel's instance")
parser.add_argument("--cycles", type=int, choices=[1, 2], default=1, help="how many cycles late")
arguments = parser.parse_args()

path = Path(arguments.file)
lines = path.read_text().splitlines(keepends=True)
name = arguments.instance.removeprefix("u_") + "_late"

# find the instance and its enable
starts = [i for i, line in enumerate(lines) if re.match(rf"\s*eet_clock_gate\s+{arguments.instance}\s*\(\s*$", line)]
if len(starts) != 1:
    sys.exit(f"late_enable: ERROR {len(starts)} instances {arguments.instance} in {path}, 1 expected")
start = starts[0]
end = next((i for i in range(start, len(lines)) if lines[i].strip() == ");"), None)
pins = [i for i in range(start, end or start) if re.match(r"\s*\.enable\s*\(.*\),?\s*$", lines[i])]
if end is None or len(pins) != 1:
    sys.exit(f"late_enable: ERROR no single .enable pin in {arguments.instance} of {path}")
pin = pins[0]
enable = re.match(r"\s*\.enable\s*\((.*)\)(,?)\s*$", lines[pin])
indent = re.match(r"\s*", lines[start])[0]

# Register the enable just before the instance. Two cycles late takes a
# chain of two registers, both loaded with the enable's value in reset.
if arguments.cycles == 1:
    chain = [name]
else:
    chain = [f"{name}_1", f"{name}_2"]
    name = chain[-1]
late = name if arguments.pixel is None else f"pixel == {arguments.pixel} ? {name} : {enable[1]}"
lines[pin] = re.sub(r"\(.*\)(,?)\s*$", lambda match: f"({late}){match[1]}\n", lines[pin])
sources = [enable[1]] + chain[:-1]
block = [f"{indent}reg {register};\n" for register in chain] + ["\n", f"{indent}always @(posedge clock or negedge reset_n) begin\n"]
if len(chain) == 1:
    block += [
        f"{indent}    if (!reset_n)\n",
        f"{indent}        {name} <= 1'b{arguments.reset};\n",
        f"{indent}    else\n",
        f"{indent}        {name} <= {enable[1]};\n",
    ]
else:
    block += [f"{indent}    if (!reset_n) begin\n"]
    block += [f"{indent}        {register} <= 1'b{arguments.reset};\n" for register in chain]
    block += [f"{indent}    end else begin\n"]
    block += [f"{indent}        {register} <= {source};\n" for register, source in zip(chain, sources)]
    block += [f"{indent}    end\n"]
lines[start:start] = block + [f"{indent}end\n", "\n"]
path.write_text("".join(lines))
print(f"late_enable: {arguments.instance} in {path} now takes ({late}), {arguments.cycles} cycle(s) after ({enable[1]})")
