#!/usr/bin/env bash
# Fault: isolated-dot rule always on

set -eu
file=build/r13/src/rtl/eet_pulse_generator.v
before=$(sha256sum < "$file")

echo "r13_enable_ignored: ISOLATED_DOT dropped from the rule in $file"
sed -i -E 's/(assign dot\[[01]\] = )isolated_dot && /\1/' "$file"

# both pixels must have taken the change
if [ "$(sha256sum < "$file")" = "$before" ] || [ "$(grep -Ec 'assign dot\[[01]\] = center_read' "$file")" -ne 2 ]; then
    echo "r13_enable_ignored: ERROR the damage did not apply"
    exit 1
fi
echo "r13_enable_ignored: applied"
