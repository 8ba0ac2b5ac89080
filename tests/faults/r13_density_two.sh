#!/usr/bin/env bash
# Fault: isolated dots taken at a density of at most 2

set -eu
file=build/r13/src/rtl/eet_pulse_generator.v
before=$(sha256sum < "$file")

echo "r13_density_two: density of at most 2 in $file"
sed -i -e "s/density_read\[3:0\] == 4'd1/density_read[3:0] <= 4'd2/" \
    -e "s/density_read\[7:4\] == 4'd1/density_read[7:4] <= 4'd2/" "$file"

# both pixels must have taken the change
if [ "$(sha256sum < "$file")" = "$before" ] || [ "$(grep -c "density_read\[[0-9]:[0-9]\] <= 4'd2" "$file")" -ne 2 ]; then
    echo "r13_density_two: ERROR the damage did not apply"
    exit 1
fi
echo "r13_density_two: applied"
