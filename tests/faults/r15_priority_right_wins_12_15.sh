#!/usr/bin/env bash
# Fault: templates 14 and 15 win against 12 and 13 whenever one matches, in pixel 1

set -eu
file=build/r15/src/rtl/eet_matcher.v
before=$(sha256sum < "$file")

# Damage only the stage 2 contest of members 4 and 5 against 6 and 7 (templates 12 and 13 against
# 14 and 15) in group 1 of pixel 1, the contest above the one that the sign-off's mutation run
# held at 1.
echo "r15_priority_right_wins_12_15: templates 14 and 15 win against 12 and 13 whenever one matches, pixel 1, in $file"
python3 tests/r15/damage_better.py "$file" right_wins --pixel 1 --group 1 --contest 5

if [ "$(sha256sum < "$file")" = "$before" ] \
    || [ "$(grep -cF 'better_damaged(better(candidates[29:24], candidates[35:30])' "$file")" -ne 1 ] \
    || [ "$(grep -cF "if (right[5] && 1'b1)" "$file")" -ne 1 ]; then
    echo "r15_priority_right_wins_12_15: ERROR the damage did not apply"
    exit 1
fi
echo "r15_priority_right_wins_12_15: applied"
