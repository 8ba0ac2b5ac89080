#!/usr/bin/env bash
# Fault: pulse table read enabled one cycle late

set -eu
file=build/r15/src/rtl/eet_pulse_generator.v

# refuse a copy that a fault has damaged already
if grep -q '_gate_late' build/r15/src/rtl/*.v; then
    echo "r15_read_late: ERROR build/r15/src/rtl holds a late enable already (make r15-sources)"
    exit 1
fi
before=$(sha256sum < "$file")

# Register read_open ahead of u_read_gate alone. The register is high in reset, as the enable is.
echo "r15_read_late: read_open one cycle late at u_read_gate in $file"
python3 tests/r15/late_enable.py "$file" u_read_gate --reset 1

# the gate must take the late enable, and no other gate may change
if [ "$(sha256sum < "$file")" = "$before" ] \
    || [ "$(grep -cF '.enable      (read_gate_late)' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'read_gate_late <= read_open;' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'reg read_gate_late;' "$file")" -ne 1 ] \
    || [ "$(grep -c '\.enable .*_late' "$file")" -ne 1 ]; then
    echo "r15_read_late: ERROR the damage did not apply"
    exit 1
fi
echo "r15_read_late: applied"
