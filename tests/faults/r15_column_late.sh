#!/usr/bin/env bash
# Fault: window's column shift enabled one cycle late

set -eu
file=build/r15/src/rtl/eet_window.v

# refuse a copy that a fault has damaged already
if grep -q '_gate_late' build/r15/src/rtl/*.v; then
    echo "r15_column_late: ERROR build/r15/src/rtl holds a late enable already (make r15-sources)"
    exit 1
fi
before=$(sha256sum < "$file")

# Register column_enable ahead of u_column_gate alone. The register is high in reset, as the enable is.
echo "r15_column_late: column_enable one cycle late at u_column_gate in $file"
python3 tests/r15/late_enable.py "$file" u_column_gate --reset 1

# the gate must take the registered enable, and no other gate may change
if [ "$(sha256sum < "$file")" = "$before" ] \
    || [ "$(grep -cF '.enable      (column_gate_late)' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'column_gate_late <= column_enable;' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'reg column_gate_late;' "$file")" -ne 1 ] \
    || [ "$(grep -c '\.enable .*_late' "$file")" -ne 1 ]; then
    echo "r15_column_late: ERROR the damage did not apply"
    exit 1
fi
echo "r15_column_late: applied"
