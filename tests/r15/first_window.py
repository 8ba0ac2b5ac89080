#!/usr/bin/env python3
# Template mismatches of the first window after a stop

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Fewest mismatches of each template on the window that the column gate "
                                             "loads first after it has stopped, over every pattern of that window.")
parser.add_argument("--model", default="build/r15/src/model", help="folder of eet_model.py")
parser.add_argument("--templates", type=int, default=64)
arguments = parser.parse_args()

sys.path.insert(0, str(Path(arguments.model).resolve()))
from eet_model import template  # noqa: E402

# The gate stops only on an all-white window, and its first edge after that
# brings one column pair in at window columns 8 and 9, in any of the nine
# rows. Pixel p's square takes window columns p to p + 8, so dx = column - 4 - p.
# A care bit outside those columns mismatches wherever the template wants
# black; one inside them can always be matched. The stage 1 count saturates
# at 4, one above the largest tolerance.
TOLERANCE_LIMIT = 3
fewest = []
for number in range(arguments.templates):
    for pixel in (0, 1):
        mismatches = sum(value for dx, dy, value in template(number) if dx + 4 + pixel < 8)
        fewest.append((mismatches, number, pixel))

mismatches, number, pixel = min(fewest)
print(f"first_window: {arguments.templates} templates, fewest mismatches {mismatches} "
      f"(template {number}, pixel {pixel}); a hit needs at most {TOLERANCE_LIMIT}")
if mismatches > TOLERANCE_LIMIT:
    print("first_window: every count is 4 on the first window as on a white one, so each matcher stage loads there "
          "the value that it holds")
else:
    print("first_window: some template can hit the first window")
