#!/usr/bin/env bash
# Fault: a matching right candidate wins every contest

set -eu
file=build/r15/src/rtl/eet_matcher.v
before=$(sha256sum < "$file")

# Hold the comparison of the mismatch counts at 1 in the function of the contest, so that the
# right candidate wins whenever it matches, in every contest of both stages.
echo "r15_priority_right_wins: the right candidate wins whenever it matches, every contest, in $file"
python3 tests/r15/damage_better.py "$file" right_wins

if [ "$(sha256sum < "$file")" = "$before" ] || [ "$(grep -cF "if (right[5] && 1'b1)" "$file")" -ne 1 ]; then
    echo "r15_priority_right_wins: ERROR the damage did not apply"
    exit 1
fi
echo "r15_priority_right_wins: applied"
