#!/usr/bin/env bash
# Fault: release 1.4's line width limit kept in the decoder

set -eu
file=build/r20/src/rtl/eet_packet_decoder.v
before=$(sha256sum < "$file")

echo "r20_old_limit: line widths above 10,240 refused in $file"
sed -i "s/(line_width <= 14'd16376)/(line_width <= 14'd10240)/" "$file"

if [ "$(sha256sum < "$file")" = "$before" ] || ! grep -q "(line_width <= 14'd10240)" "$file"; then
    echo "r20_old_limit: ERROR the damage did not apply"
    exit 1
fi
echo "r20_old_limit: applied"
