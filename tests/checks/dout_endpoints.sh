#!/bin/bash
# Read data endpoint check on good and broken netlists

set -uo pipefail
plane=${1:?give the routed partition netlist and the routed top netlist}
top=${2:?give the routed top netlist}
: "${LAYOUT_EXE:?give the layout tool}" "${LIBS:?give the Liberty files}" "${WIDE_SRAM_LIB:?give the 1024x64 SRAM Liberty}"
check=flow/checks/dout_endpoints.tcl
work=${WORK:-build/dout_endpoints/test}
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Run the check on one case with the layout tool, or with OpenSTA when the
# runner is sta, and judge its exit status and the line it must print.
expect() {
    local name=$1 status=$2 line=$3 netlists=$4 libs=${5:-$LIBS} runner=${6:-layout} actual=0
    echo "dout_endpoints test: $name"
    if [[ $runner == sta ]]; then
        LIBS="$libs" NETLISTS="$netlists" TOP_MODULE=$top_module REPORT="$work/$name.csv" \
            sta -no_init -no_splash -exit "$check" > "$work/$name.log" 2>&1 || actual=$?
    else
        LIBS="$libs" NETLISTS="$netlists" TOP_MODULE=$top_module REPORT="$work/$name.csv" \
            "$LAYOUT_EXE" -no_init -threads 1 -exit "$check" > "$work/$name.log" 2>&1 || actual=$?
    fi
    { grep -F "$line" "$work/$name.log" | head -4; grep -E "^dout endpoints: (PASS|FAIL)" "$work/$name.log"; } | awk '!seen[$0]++'
    if [[ $actual -eq $status ]] && grep -qF "$line" "$work/$name.log"; then
        echo "dout_endpoints test: $name exited $actual as expected"
        passed=$((passed + 1))
    else
        echo "dout_endpoints test: $name exited $actual, expected $status with '$line'"
        failed=$((failed + 1))
    fi
}

# Compare the endpoint lists of the two tools on one case.
agree() {
    local name=$1 layout=$2 opensta=$3
    if [[ -s $work/$layout.csv ]] && cmp -s "$work/$layout.csv" "$work/$opensta.csv"; then
        echo "dout_endpoints test: $name: OpenSTA lists the same $(($(wc -l < "$work/$layout.csv") - 1)) endpoints"
        passed=$((passed + 1))
    else
        echo "dout_endpoints test: $name: OpenSTA's endpoint list differs from the layout tool's"
        diff "$work/$layout.csv" "$work/$opensta.csv" | head -6
        failed=$((failed + 1))
    fi
}

# build the broken copies around one read data bit of bank 0
bit=5
echo "dout_endpoints test: building the cases from $plane"
python3 tests/checks/dout_netlists.py --bit $bit "$plane" "$work/netlists" || failed=$((failed + 1))
sram="u_line_store.g_bank[0].u_memory.u_macro"
kit_libs=$(tr ' ' '\n' <<< "$LIBS" | grep -v "RM_IHPSG13_1P_" | tr '\n' ' ')

top_module=eet_plane
expect given 0 "dout endpoints: PASS" "$plane"
expect extra_register 1 "$sram/A_DOUT[$bit] reaches dout_probe/D (not a capture register of bank 0)" \
    "$work/netlists/extra_register.v"
expect unconnected 1 "$sram/A_DOUT[$bit] reaches no endpoint" "$work/netlists/unconnected.v"
expect wrong_bank 1 "$sram/A_DOUT[$bit] reaches u_line_store.g_bank[1].capture[$bit]" "$work/netlists/wrong_bank.v"
expect scan_pin 1 "/SCD (register pin SCD)" "$work/netlists/scan_pin.v"
expect clock_pin 1 "/CLK (register clock pin)" "$work/netlists/clock_pin.v"
expect reset_pin 1 "/RESET_B (register pin RESET_B)" "$work/netlists/reset_pin.v"
expect output_port 1 "$sram/A_DOUT[$bit] reaches dout_probe (output port)" "$work/netlists/output_port.v"
expect no_sram 1 "dout endpoints: FAIL: no SRAM" "$work/netlists/no_sram.v"
expect no_sram_liberty 1 "without a Liberty cell" "$plane" "$kit_libs"
head -c 1000000 "$plane" > "$work/netlists/truncated.v"
expect truncated 1 "dout endpoints: FAIL: " "$work/netlists/truncated.v"
expect missing_netlist 1 "dout endpoints: FAIL: missing or empty input" "$work/netlists/none.v"
expect two_wide_banks 0 "dout endpoints: PASS, 2 SRAMs, 128 pins, 128 endpoints" "$work/netlists/two_wide_banks.v" \
    "$LIBS $WIDE_SRAM_LIB"

# The same walk in OpenSTA must find the same endpoints.
expect given_opensta 0 "dout endpoints: PASS" "$plane" "$LIBS" sta
agree given given given_opensta
expect extra_register_opensta 1 "reaches dout_probe/D" "$work/netlists/extra_register.v" "$LIBS" sta
agree extra_register extra_register extra_register_opensta

# flat cases
top_module=tumut_eet
expect flat 0 "dout endpoints: PASS" "$plane $top"
expect flat_extra_register 1 "/dout_probe/D (not a capture register of bank 0)" "$work/netlists/extra_register.v $top"
count=$(grep -c "reaches u_plane_./dout_probe/D" "$work/flat_extra_register.log")
if [[ $count -eq 4 ]]; then
    echo "dout_endpoints test: flat_extra_register names the added register in each of the 4 partitions"
    passed=$((passed + 1))
else
    echo "dout_endpoints test: flat_extra_register names the added register $count times, not 4"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
