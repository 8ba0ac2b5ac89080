#!/usr/bin/env bash
# Fault: write-back at the edge between a read and its capture

set -eu
file=build/r20/src/rtl/eet_line_store.v
before=$(sha256sum < "$file")

# Request the write of group g - 1 in pair 0, so that the SRAM writes at the edge that ends
# pair 1. The kit model keeps A_DOUT through a write, so only the checker can see it.
echo "r20_access_between: write-back requested in pair 0 in $file"
sed -i "s/wire write_request = pixel_valid \&\& pair == 2'd2 \&\& group != 11'd0;/wire write_request = pixel_valid \&\& pair == 2'd0 \&\& group != 11'd0;/" "$file"

if [ "$(sha256sum < "$file")" = "$before" ] || ! grep -q "write_request = pixel_valid && pair == 2'd0 && group" "$file"; then
    echo "r20_access_between: ERROR the damage did not apply"
    exit 1
fi
echo "r20_access_between: applied"
