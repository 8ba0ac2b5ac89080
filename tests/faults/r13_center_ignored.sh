#!/usr/bin/env bash
# Fault: isolated dots taken whatever the center value

set -eu
file=build/r13/src/rtl/eet_pulse_generator.v
before=$(sha256sum < "$file")

echo "r13_center_ignored: center value dropped from the rule in $file"
sed -i -E 's/(assign dot\[[01]\] = isolated_dot) && center_read\[[01]\]/\1/' "$file"

# both pixels must have taken the change
if [ "$(sha256sum < "$file")" = "$before" ] || [ "$(grep -Ec 'assign dot\[[01]\] = isolated_dot && density_read' "$file")" -ne 2 ]; then
    echo "r13_center_ignored: ERROR the damage did not apply"
    exit 1
fi
echo "r13_center_ignored: applied"
