#!/usr/bin/env bash
# Fault: pulse table read enabled two cycles late

set -eu
file=build/r15/src/rtl/eet_pulse_generator.v

# refuse a copy that a fault has damaged already
if grep -q '_gate_late' build/r15/src/rtl/*.v; then
    echo "r15_read_late2: ERROR build/r15/src/rtl holds a late enable already (make r15-sources)"
    exit 1
fi
before=$(sha256sum < "$file")

# Pass read_enable through two registers ahead of u_read_gate alone. Both are high in reset, as the enable is.
echo "r15_read_late2: read_enable two cycles late at u_read_gate in $file"
python3 tests/r15/late_enable.py "$file" u_read_gate --reset 1 --cycles 2

# the gate must take the registered enable, and no other gate may change
if [ "$(sha256sum < "$file")" = "$before" ] \
    || [ "$(grep -cF '.enable      (read_gate_late_2)' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'read_gate_late_1 <= read_enable;' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'read_gate_late_2 <= read_gate_late_1;' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'reg read_gate_late_2;' "$file")" -ne 1 ] \
    || [ "$(grep -c '\.enable .*_late' "$file")" -ne 1 ]; then
    echo "r15_read_late2: ERROR the damage did not apply"
    exit 1
fi
echo "r15_read_late2: applied"
