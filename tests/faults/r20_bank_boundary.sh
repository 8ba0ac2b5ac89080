#!/usr/bin/env bash
# Fault: bank select decoded one word early

set -eu
file=build/r20/src/rtl/eet_line_store.v
before=$(sha256sum < "$file")

# Send group 1,023 to the second SRAM at its address 1,023. Reads and write-backs of the group
# agree, so the data that reaches the window is right and only the checker can see it.
echo "r20_bank_boundary: bank 1 selected from group 1,023 on in $file"
sed -i -e "s/memory_enable\[0\] <= access \&\& !access_group\[10\];/memory_enable[0] <= access \&\& access_group < 11'd1023;/" \
    -e "s/memory_enable\[1\] <= access \&\& access_group\[10\];/memory_enable[1] <= access \&\& access_group >= 11'd1023;/" "$file"

if [ "$(sha256sum < "$file")" = "$before" ] || ! grep -q "memory_enable\[0\] <= access && access_group < 11'd1023;" "$file" \
    || ! grep -q "memory_enable\[1\] <= access && access_group >= 11'd1023;" "$file"; then
    echo "r20_bank_boundary: ERROR the damage did not apply"
    exit 1
fi
echo "r20_bank_boundary: applied"
