#!/usr/bin/env bash
# Fault: the candidate with more mismatches wins every contest

set -eu
file=build/r15/src/rtl/eet_matcher.v
before=$(sha256sum < "$file")

# Invert the comparison of the mismatch counts in the function of the contest, in every contest
# of both stages.
echo "r15_priority_order_inverted: comparison of the mismatch counts inverted, every contest, in $file"
python3 tests/r15/damage_better.py "$file" order_inverted

if [ "$(sha256sum < "$file")" = "$before" ] \
    || [ "$(grep -cF '!(right[4:3] < left[4:3])' "$file")" -ne 1 ]; then
    echo "r15_priority_order_inverted: ERROR the damage did not apply"
    exit 1
fi
echo "r15_priority_order_inverted: applied"
