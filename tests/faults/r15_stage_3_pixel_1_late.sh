#!/usr/bin/env bash
# Fault: matcher's third stage of pixel 1 enabled one cycle late

set -eu
file=build/r15/src/rtl/eet_matcher.v

# refuse a copy that a fault has damaged already
if grep -q '_gate_late' build/r15/src/rtl/*.v; then
    echo "r15_stage_3_pixel_1_late: ERROR build/r15/src/rtl holds a late enable already (make r15-sources)"
    exit 1
fi
before=$(sha256sum < "$file")

# Register stage_3_open ahead of u_stage_3_gate of pixel 1 alone. The register is high in reset, as the enable is.
echo "r15_stage_3_pixel_1_late: stage_3_open one cycle late at u_stage_3_gate of pixel 1 in $file"
python3 tests/r15/late_enable.py "$file" u_stage_3_gate --reset 1 --pixel 1

# the gate must take the late enable, and no other gate may change
if [ "$(sha256sum < "$file")" = "$before" ] \
    || [ "$(grep -cF '.enable      (pixel == 1 ? stage_3_gate_late : stage_3_open)' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'stage_3_gate_late <= stage_3_open;' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'reg stage_3_gate_late;' "$file")" -ne 1 ] \
    || [ "$(grep -c '\.enable .*_late' "$file")" -ne 1 ]; then
    echo "r15_stage_3_pixel_1_late: ERROR the damage did not apply"
    exit 1
fi
echo "r15_stage_3_pixel_1_late: applied"
