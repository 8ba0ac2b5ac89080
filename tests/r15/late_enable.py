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

# register the enable just before the instance
late = name if arguments.pixel is None else f"pixel == {arguments.pixel} ? {name} : {enable[1]}"
lines[pin] = re.sub(r"\(.*\)(,?)\s*$", lambda match: f"({late}){match[1]}\n", lines[pin])
lines[start:start] = [
    f"{indent}reg {name};\n",
    "\n",
    f"{indent}always @(posedge clock or negedge reset_n) begin\n",
    f"{indent}    if (!reset_n)\n",
    f"{indent}        {name} <= 1'b{arguments.reset};\n",
    f"{indent}    else\n",
    f"{indent}        {name} <= {enable[1]};\n",
    f"{indent}end\n",
    "\n",
]
path.write_text("".join(lines))
print(f"late_enable: {arguments.instance} in {path} now takes ({late}), with {name} loaded from ({enable[1]})")
