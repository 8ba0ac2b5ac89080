#!/usr/bin/env bash
# Fault: read data captured one edge early

set -eu
file=build/r20/src/rtl/eet_line_store.v
before=$(sha256sum < "$file")

# Open the capture gates from the stage ahead, one edge after the read. Staging keeps its edge,
# so a simulation without delays sees the same data in the window.
echo "r20_capture_early: capture gates enabled by read_issued in $file"
sed -i 's/\.enable      (capture_enable\[bank\]),/.enable      (read_issued[bank]),/' "$file"

if [ "$(sha256sum < "$file")" = "$before" ] || ! grep -q '\.enable      (read_issued\[bank\]),' "$file"; then
    echo "r20_capture_early: ERROR the damage did not apply"
    exit 1
fi
echo "r20_capture_early: applied"
