#!/usr/bin/env bash
# Fault: read issued one cycle late

set -eu
file=build/r14/src/rtl/eet_line_store.v
before=$(sha256sum < "$file")

# Request group g + 1 in pair 0 of group g, as release 1.3 did, and drop the early request
# of group 1 at the line head. Capture and staging follow the read, one cycle late.
echo "r14_read_late: read of group g + 1 requested in pair 0 of group g in $file"
sed -i -e 's/wire \[10:0\] read_ahead_group = group + 11'"'"'d2;/wire [10:0] read_ahead_group = group + 11'"'"'d1;/' \
    -e 's/pixel_inside \&\& pair == 2'"'"'d3 \&\& previous_line_valid/pixel_inside \&\& pair == 2'"'"'d0 \&\& previous_line_valid/' \
    -e 's/wire read_line_head = next_line_start/wire read_line_head = 1'"'"'b0 \&\& next_line_start/' "$file"

# all three lines must have taken the change
if [ "$(sha256sum < "$file")" = "$before" ] || ! grep -q "read_ahead_group = group + 11'd1;" "$file" \
    || ! grep -q "pixel_inside && pair == 2'd0 && previous_line_valid" "$file" \
    || ! grep -q "read_line_head = 1'b0 && next_line_start" "$file"; then
    echo "r14_read_late: ERROR the damage did not apply"
    exit 1
fi
echo "r14_read_late: applied"
