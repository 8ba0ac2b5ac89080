#!/usr/bin/env bash
# Fault: framer's output register enabled one cycle late

set -eu
file=build/r15/src/rtl/eet_framer.v

# refuse a copy that a fault has damaged already
if grep -q '_gate_late' build/r15/src/rtl/*.v; then
    echo "r15_output_late: ERROR build/r15/src/rtl holds a late enable already (make r15-sources)"
    exit 1
fi
before=$(sha256sum < "$file")

# Register in_valid | beam_valid ahead of u_output_gate alone. The register is low in reset, as the enable is.
echo "r15_output_late: in_valid | beam_valid one cycle late at u_output_gate in $file"
python3 tests/r15/late_enable.py "$file" u_output_gate --reset 0

# the gate must take the registered enable, and no other gate may change
if [ "$(sha256sum < "$file")" = "$before" ] \
    || [ "$(grep -cF '.enable      (output_gate_late)' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'output_gate_late <= in_valid | beam_valid;' "$file")" -ne 1 ] \
    || [ "$(grep -cF 'reg output_gate_late;' "$file")" -ne 1 ] \
    || [ "$(grep -c '\.enable .*_late' "$file")" -ne 1 ]; then
    echo "r15_output_late: ERROR the damage did not apply"
    exit 1
fi
echo "r15_output_late: applied"
