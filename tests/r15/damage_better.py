#!/usr/bin/env python3
# Damage to the matcher's contest between two candidates

import argparse
import sys
from pathlib import Path

CONDITION = "if (right[5] && (!left[5] || right[4:3] < left[4:3]))"
DAMAGED = {
    "right_wins": "if (right[5] && 1'b1)",
    "order_inverted": "if (right[5] && (!left[5] || !(right[4:3] < left[4:3])))",
}
STAGE_2 = "group_best[6*group +: 6] <= best_of_eight(candidates);"


def slot(number):
    return f"candidates[{6 * number + 5}:{6 * number}]"


def main():
    parser = argparse.ArgumentParser(description="Damage the contest of two candidates in eet_matcher.v.")
    parser.add_argument("file")
    parser.add_argument("damage", choices=sorted(DAMAGED))
    parser.add_argument("--pixel", type=int, help="damage only the stage 2 contest of this pixel")
    parser.add_argument("--group", type=int)
    parser.add_argument("--contest", type=int, choices=range(7),
                        help="0 to 3: members 2c against 2c + 1; 4, 5: pairs; 6: halves")
    arguments = parser.parse_args()
    path = Path(arguments.file)
    text = path.read_text()

    for line in (CONDITION, STAGE_2):
        if text.count(line) != 1:
            print(f"damage_better: ERROR {path} holds '{line}' {text.count(line)} times, 1 expected")
            sys.exit(1)

    # every contest of both stages
    if arguments.pixel is None:
        path.write_text(text.replace(CONDITION, DAMAGED[arguments.damage]))
        print(f"damage_better: {arguments.damage} in every contest of {path}")
        return
    if arguments.group is None or arguments.contest is None:
        parser.error("--pixel needs --group and --contest")

    # One contest of stage 2 takes a damaged copy of the function, and the others keep it.
    # The pixel and group are generate indices, so the choice is made at elaboration.
    function = text[text.index("    function [5:0] better;"):]
    function = function[:function.index("endfunction") + len("endfunction")] + "\n\n"
    damaged = function.replace("function [5:0] better;", "function [5:0] better_damaged;") \
        .replace("better = ", "better_damaged = ").replace(CONDITION, DAMAGED[arguments.damage])
    text = text.replace(function, function + damaged)

    names = ["better_damaged" if contest == arguments.contest else "better" for contest in range(7)]
    pairs = [f"{names[left // 2]}({slot(left)}, {slot(left + 1)})" for left in (0, 2, 4, 6)]
    tree = f"{names[6]}({names[4]}({pairs[0]}, {pairs[1]}), {names[5]}({pairs[2]}, {pairs[3]}))"
    indent = " " * 24
    text = text.replace(STAGE_2, f"group_best[6*group +: 6] <= (pixel == {arguments.pixel} && group == {arguments.group})\n"
                        f"{indent}? {tree}\n{indent}: best_of_eight(candidates);")
    path.write_text(text)
    print(f"damage_better: {arguments.damage} in contest {arguments.contest} of stage 2, pixel {arguments.pixel}, "
          f"group {arguments.group}, of {path}")


if __name__ == "__main__":
    main()
