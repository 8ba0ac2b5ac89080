#!/usr/bin/env bash
# Fault: ISOLATED_DOT reset to 1

set -eu
file=build/r13/src/rtl/eet_pulse_generator.v
before=$(sha256sum < "$file")

echo "r13_reset_one: ISOLATED_DOT reset to 1 in $file"
sed -i "s/isolated_dot <= 1'b0;/isolated_dot <= 1'b1;/" "$file"

if [ "$(sha256sum < "$file")" = "$before" ] || ! grep -q "isolated_dot <= 1'b1;" "$file"; then
    echo "r13_reset_one: ERROR the damage did not apply"
    exit 1
fi
echo "r13_reset_one: applied"
