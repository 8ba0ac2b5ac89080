#!/usr/bin/env bash
# Fault: templates 4 and 5 against 6 and 7 compared the wrong way round in pixel 0

set -eu
file=build/r15/src/rtl/eet_matcher.v
before=$(sha256sum < "$file")

# Damage only the stage 2 contest of members 4 and 5 against 6 and 7 (templates 4 and 5 against 6
# and 7) in group 0 of pixel 0, the contest above the one whose comparison the sign-off's mutation
# run inverted.
echo "r15_priority_order_inverted_4_7: comparison of templates 4 and 5 against 6 and 7 inverted, pixel 0, in $file"
python3 tests/r15/damage_better.py "$file" order_inverted --pixel 0 --group 0 --contest 5

if [ "$(sha256sum < "$file")" = "$before" ] \
    || [ "$(grep -cF 'better_damaged(better(candidates[29:24], candidates[35:30])' "$file")" -ne 1 ] \
    || [ "$(grep -cF '!(right[4:3] < left[4:3])' "$file")" -ne 1 ]; then
    echo "r15_priority_order_inverted_4_7: ERROR the damage did not apply"
    exit 1
fi
echo "r15_priority_order_inverted_4_7: applied"
