#!/bin/bash
# Scan shift check on broken netlists
#
# Usage: tests/scan/bad_netlist.sh PARTITION_NETLIST

set -u
netlist=${1:-}
out=build/dft/bad_scan
if [ ! -s "$netlist" ]; then
    echo "bad-scan: ERROR no netlist $netlist"
    exit 1
fi
rm -rf $out
mkdir -p $out
cell_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# find a flop deep in chains 1 and 2 of the good netlist
echo "bad-scan: tracing $netlist"
python3 tests/scan/scan_chains.py --top eet_plane --liberty $cell_liberty $sram_liberty --out $out/chains.txt \
    --flops $out/flops.txt "$netlist" > $out/trace.log || { echo "bad-scan: ERROR the good netlist does not trace"; exit 1; }
broken=$(awk '$1 == 1 && $2 == 100 { print $3 }' $out/flops.txt)
unshifted=$(awk '$1 == 2 && $2 == 200 { print $3 }' $out/flops.txt)
if [ -z "$broken" ] || [ -z "$unshifted" ]; then
    echo "bad-scan: ERROR chains 1 and 2 are too short for the test"
    exit 1
fi

# Tie one pin of a flop in a copy of the netlist.
tie_pin() {
    python3 - "$netlist" "$1" "$2" "$3" <<'EOF'
import re, sys
source, instance, pin, copy = sys.argv[1:]
text = open(source).read()
name = "\\" + instance + " " if re.search(r"[^\w$]", instance) else instance
start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
if not start:
    sys.exit(f"bad-scan: ERROR no instance {instance}")
end = text.index(";", start.end())
statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", text[start.start():end])
if count != 1:
    sys.exit(f"bad-scan: ERROR {instance} has no pin {pin}")
open(copy, "w").write(text[:start.start()] + statement + text[end:])
print(f"bad-scan: {copy}: {instance}.{pin} tied low")
EOF
}

failures=0

# Expect a failure of the check that names the chain.
expect_failure() {
    local case=$1
    local pattern=$2
    tools/scan_shift.sh -o $out/$case plane $out/$case.v > $out/$case.log 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" $out/$case.log; then
        echo "bad-scan: $case: the check failed as it must ($(grep -m 1 "$pattern" $out/$case.log | sed 's/^ *//'))"
    else
        echo "bad-scan: $case: ERROR the check exited $status without '$pattern' (see $out/$case.log)"
        failures=$((failures + 1))
    fi
}

# break chain 1 after its hundredth flop
tie_pin "$broken" SCD $out/broken_chain.v || exit 1
expect_failure broken_chain "chain 1: broken after 100 flops"

# take scan_en off one flop of chain 2
tie_pin "$unshifted" SCE $out/scan_enable.v || exit 1
expect_failure scan_enable "scan: chain 2 bit"

echo "bad-scan: $((2 - failures)) of 2 broken netlists failed the check"

# Rename the scan flops, a buffer and an inverter in copies of the netlist
# and the Liberty file. The tracer must find the same chains, and must fail
# where the Liberty file keeps the old names.
renames="s/\bsg13g2_sdfrbpq_1\b/eet_scan_flop/g; s/\bsg13g2_sdfrbpq_2\b/eet_scan_flop_2/g; s/\bsg13g2_buf_2\b/eet_buffer_2/g; s/\bsg13g2_inv_1\b/eet_inverter/g"
sed "$renames" "$netlist" > $out/renamed.v
sed "$renames" $cell_liberty > $out/renamed.lib
renamed_failures=0
echo "bad-scan: renamed: tracing $out/renamed.v on $out/renamed.lib"
if python3 tests/scan/scan_chains.py --top eet_plane --liberty $out/renamed.lib $sram_liberty --out $out/renamed_chains.txt \
    --flops $out/renamed_flops.txt $out/renamed.v > $out/renamed.log 2>&1 \
    && cmp -s $out/renamed_chains.txt $out/chains.txt && cmp -s $out/renamed_flops.txt $out/flops.txt; then
    echo "bad-scan: renamed: the same $(wc -l < $out/chains.txt) chains and $(wc -l < $out/flops.txt) flops"
else
    echo "bad-scan: renamed: ERROR the chains differ from those of the kit's names (see $out/renamed.log)"
    renamed_failures=$((renamed_failures + 1))
fi
echo "bad-scan: renamed_unknown: tracing $out/renamed.v on the kit's Liberty file"
if ! python3 tests/scan/scan_chains.py --top eet_plane --liberty $cell_liberty $sram_liberty --out $out/unknown_chains.txt \
    $out/renamed.v > $out/renamed_unknown.log 2>&1 && grep -q "which no Liberty file or module describes" $out/renamed_unknown.log; then
    echo "bad-scan: renamed_unknown: the trace failed as it must ($(grep -m 1 "^scan: ERROR" $out/renamed_unknown.log | cut -c1-120))"
else
    echo "bad-scan: renamed_unknown: ERROR the trace took cells that no Liberty file describes"
    renamed_failures=$((renamed_failures + 1))
fi
echo "bad-scan: $((2 - renamed_failures)) of 2 renamed cases as expected"
[ $failures -eq 0 ] && [ $renamed_failures -eq 0 ]
