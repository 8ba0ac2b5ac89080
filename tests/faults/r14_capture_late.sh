#!/usr/bin/env bash
# Fault: read data captured one edge late

set -eu
file=build/r14/src/rtl/eet_line_store.v
before=$(sha256sum < "$file")

# Open the capture gate from the staging select, one stage behind, so that no read is
# captured at the edge two after it.
echo "r14_capture_late: capture gates enabled by staging_select in $file"
sed -i 's/\.enable      (capture_enable\[bank\]),/.enable      (staging_select[bank]),/' "$file"

if [ "$(sha256sum < "$file")" = "$before" ] || ! grep -q '\.enable      (staging_select\[bank\]),' "$file"; then
    echo "r14_capture_late: ERROR the damage did not apply"
    exit 1
fi
echo "r14_capture_late: applied"
