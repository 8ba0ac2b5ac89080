#!/usr/bin/env bash
# Fault: one stored bit of the second SRAM inverted

set -eu
file=build/r20/src/rtl/eet_line_store.v
before=$(sha256sum < "$file")

# Invert bit 53 (age 6, pixel 5) of every group that the second SRAM returns. Only a page wider
# than 8,192 pixels with eight lines or more brings page data to that bit.
echo "r20_bank1_bit: bit 53 of the second SRAM's staged word inverted in $file"
sed -i "s/| ({64{staging_select\[1\]}} & captured\[127:64\]);/| ({64{staging_select[1]}} \& (captured[127:64] ^ 64'h0020_0000_0000_0000));/" \
    "$file"

if [ "$(sha256sum < "$file")" = "$before" ] \
    || ! grep -qF "| ({64{staging_select[1]}} & (captured[127:64] ^ 64'h0020_0000_0000_0000));" "$file"; then
    echo "r20_bank1_bit: ERROR the damage did not apply"
    exit 1
fi
echo "r20_bank1_bit: applied"
