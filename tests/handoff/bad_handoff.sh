#!/bin/bash
# Hand-off timing check on bad inputs
#
# Usage: MODE=func CORNER=slow SDC=... SPEF=... SIGNOFF_FACTS=... LIBS=... NETLIST=...
#        TOLERANCE_PS=... tests/handoff/bad_handoff.sh
# The check must pass on the inputs as given, and fail on each bad copy.

set -uo pipefail
work=${WORK:-build/tumut_eet/handoff/test}
rm -rf "$work"
mkdir -p "$work"
good_sdc=$SDC
good_spef=$SPEF
good_facts=$SIGNOFF_FACTS

# run_check NAME [VARIABLE=VALUE ...]
run_check() {
    local name=$1
    shift
    env "$@" RESULT="$work/$name.tsv" REPORT="$work/$name.rpt" \
        sta -no_init -no_splash -threads "${STA_THREADS:-6}" -exit flow/checks/handoff_timing.tcl > "$work/$name.log" 2>&1
}

# make the bad inputs
echo "bad_handoff: making the bad inputs in $work"
sed -E 's/-max 3\.4 \$stream_inputs/-max 3.45 $stream_inputs/' "$good_sdc" > "$work/input_delay.sdc"
# Count the stream budgets from the clock port, ahead of the stream side's
# tree, in place of the register at its mean arrival.
sed -E '/-clock clk_stream/s/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin [get_ports clk_stream]/' \
    "$good_sdc" > "$work/wrong_reference.sdc"
sed -E 's/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin [get_pins {no_such_register\/CLK}]/' \
    "$good_sdc" > "$work/missing_reference.sdc"
grep -v "^worst	max	" "$good_facts" > "$work/no_setup_figure.tsv"
sed -E 's/^(worst	min	).*/\1n\/a/' "$good_facts" > "$work/unparsed_hold_figure.tsv"
for made in input_delay wrong_reference missing_reference; do
    if cmp -s "$good_sdc" "$work/$made.sdc"; then
        echo "bad_handoff: ERROR the $made case is the same as $good_sdc"
        exit 1
    fi
done

# each case: name, expected message, settings
cases=(
    "input_delay|endpoints [0-9]+ compared, [1-9][0-9]* beyond the tolerance|SDC=$work/input_delay.sdc"
    "wrong_reference|ps FAIL|SDC=$work/wrong_reference.sdc"
    "missing_reference|FAIL: SDC|SDC=$work/missing_reference.sdc"
    "missing_spef|FAIL: missing or empty input|SPEF=$work/none.spef"
    "no_setup_figure|FAIL: no 'worst max' line|SIGNOFF_FACTS=$work/no_setup_figure.tsv"
    "unparsed_hold_figure|FAIL: sign-off figure not a number|SIGNOFF_FACTS=$work/unparsed_hold_figure.tsv"
)

echo "bad_handoff: check on the inputs as given"
passed=0
failed=0
if run_check good; then
    grep "^handoff timing: .* WNS" "$work/good.log"
    echo "bad_handoff: good inputs passed"
    passed=$((passed + 1))
else
    tail -3 "$work/good.log"
    echo "bad_handoff: ERROR the check failed on the inputs as given"
    failed=$((failed + 1))
fi

for entry in "${cases[@]}"; do
    IFS='|' read -r name expected setting <<< "$entry"
    echo "bad_handoff: check on $name"
    if run_check "$name" "$setting"; then
        echo "bad_handoff: ERROR $name passed"
        failed=$((failed + 1))
    elif grep -q -E "$expected" "$work/$name.log"; then
        grep -E "^handoff timing: .*(FAIL|WNS)" "$work/$name.log" | head -3
        echo "bad_handoff: $name caught"
        passed=$((passed + 1))
    else
        tail -3 "$work/$name.log"
        echo "bad_handoff: ERROR $name failed without '$expected'"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
