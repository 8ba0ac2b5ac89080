#!/usr/bin/env bash
# Fault: group 1 read at a line head even on a one-group line

set -eu
file=build/r14/src/rtl/eet_line_store.v
before=$(sha256sum < "$file")

echo "r14_read_beyond_line: the line head's read ignores a one-group line in $file"
sed -i "s/line_groups > 11'd1;/line_groups > 11'd0;/" "$file"

if [ "$(sha256sum < "$file")" = "$before" ] || ! grep -q "line_groups > 11'd0;" "$file"; then
    echo "r14_read_beyond_line: ERROR the damage did not apply"
    exit 1
fi
echo "r14_read_beyond_line: applied"
