#!/usr/bin/env bash
# Fault: a matching template 13 wins against template 12 in pixel 1

set -eu
file=build/r15/src/rtl/eet_matcher.v
before=$(sha256sum < "$file")

# Damage only the stage 2 contest of members 4 and 5 (templates 12 and 13) in group 1 of pixel 1,
# where the sign-off's mutation run held the comparison at 1.
echo "r15_priority_right_wins_12_13: template 13 wins against 12 whenever it matches, pixel 1, in $file"
python3 tests/r15/damage_better.py "$file" right_wins --pixel 1 --group 1 --contest 2

if [ "$(sha256sum < "$file")" = "$before" ] \
    || [ "$(grep -cF 'better_damaged(candidates[29:24], candidates[35:30])' "$file")" -ne 1 ] \
    || [ "$(grep -cF "if (right[5] && 1'b1)" "$file")" -ne 1 ]; then
    echo "r15_priority_right_wins_12_13: ERROR the damage did not apply"
    exit 1
fi
echo "r15_priority_right_wins_12_13: applied"
