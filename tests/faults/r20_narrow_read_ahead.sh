#!/usr/bin/env bash
# Fault: read ahead in 11 bits, as in release 1.4

set -eu
file=build/r20/src/rtl/eet_line_store.v
before=$(sha256sum < "$file")

# In the last group of a 2,047-group line the read ahead wraps to group 0 and reads word 0 once
# more. Its data is staged after the line and replaced by the prefetch, so only the checker can
# see it.
echo "r20_narrow_read_ahead: read ahead and its comparison in 11 bits in $file"
sed -i -e "s/wire \[11:0\] read_ahead_group = {1'b0, group} + 12'd2;/wire [10:0] read_ahead_group = group + 11'd2;/" \
    -e "s/read_ahead_group < {1'b0, line_groups};/read_ahead_group < line_groups;/" "$file"

if [ "$(sha256sum < "$file")" = "$before" ] || ! grep -q "wire \[10:0\] read_ahead_group = group + 11'd2;" "$file" \
    || ! grep -q "read_ahead_group < line_groups;" "$file"; then
    echo "r20_narrow_read_ahead: ERROR the damage did not apply"
    exit 1
fi
echo "r20_narrow_read_ahead: applied"
