#!/usr/bin/env bash
# Fault: read data captured one edge early

set -eu
file=build/r14/src/rtl/eet_line_store.v
before=$(sha256sum < "$file")

# Open the capture gate from the register one stage ahead. The capture register then takes
# A_DOUT one edge after the read, and staging keeps its edge, so the data that reaches the
# window is the same in a simulation without delays.
echo "r14_capture_early: capture gates enabled by read_issued in $file"
sed -i 's/\.enable      (capture_enable\[bank\]),/.enable      (read_issued[bank]),/' "$file"

if [ "$(sha256sum < "$file")" = "$before" ] || ! grep -q '\.enable      (read_issued\[bank\]),' "$file"; then
    echo "r14_capture_early: ERROR the damage did not apply"
    exit 1
fi
echo "r14_capture_early: applied"
