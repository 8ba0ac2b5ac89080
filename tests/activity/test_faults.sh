#!/usr/bin/env bash
# Activity check against its faults

set -u
build=build/r15/activity
rtl=build/r15/src/rtl

# fault, the table rows to show, and the failure that the check must report for it
faults=(held_open bank_unmasked pulse_table_missed result_held_open white_left_bit_1 stage_2_compare_dropped
    read_compare_dropped)
declare -A rows=(
    [held_open]='u_window\.u_column_gate '
    [bank_unmasked]='u_line_store\.g_bank\[1\] '
    [pulse_table_missed]='u_pulse_generator\.u_read_gate '
    [result_held_open]='u_trapping\.u_(input|result)_gate '
    [white_left_bit_1]='u_window\.u_column_gate '
    [stage_2_compare_dropped]='u_matcher\.g_pixel\[0\]\.u_stage_2_gate '
    [read_compare_dropped]='u_pulse_generator\.u_read_gate '
)
declare -A expected=(
    [held_open]='u_window\.u_column_gate: .* edges load nothing new'
    [bank_unmasked]='u_line_store\.g_bank\[1\]: .* edges of A_DIN while the bank is idle'
    [pulse_table_missed]='u_pulse_generator\.u_read_gate: .* loads withheld'
    [result_held_open]='u_trapping\.u_input_gate: at .* edges a reader took a value that the gate had withheld'
    [white_left_bit_1]='u_window\.u_column_gate: .* edges load nothing new'
    [stage_2_compare_dropped]='u_matcher\.g_pixel\[[01]\]\.u_stage_2_gate: .* edges load nothing new'
    [read_compare_dropped]='u_pulse_generator\.u_read_gate: .* edges load nothing new'
)

# Mutants that the workload run cannot tell from the RTL. The check must pass
# on them, with the gate's row shown, until the run or the check can see them.
misses=(address_0_stuck address_0_inverted read_enable_unreset read_enable_held stage_2_unreset)
rows[address_0_stuck]='u_matcher\.g_pixel\[0\]\.u_stage_2_gate '
rows[address_0_inverted]='u_matcher\.g_pixel\[0\]\.u_stage_2_gate '
rows[read_enable_unreset]='u_pulse_generator\.u_read_gate '
rows[read_enable_held]='u_pulse_generator\.u_read_gate '
rows[stage_2_unreset]='u_matcher\.g_pixel\[0\]\.u_stage_2_gate '

# Copy the RTL, apply the fault and run the check. The status is the check's,
# or 3 where the patch does not apply.
check_copy() {
    local fault=$1 copy=$build/$1
    rm -rf "$copy/rtl" "$copy/table.txt"
    mkdir -p "$copy"
    cp -r "$rtl" "$copy/rtl"
    if ! patch -s -d "$copy" -p1 < "tests/activity/$fault.patch"; then
        echo "activity_faults: ERROR tests/activity/$fault.patch did not apply"
        return 3
    fi
    local start=$SECONDS
    make --no-print-directory r15-activity-copy ACTIVITY_NAME="$fault" ACTIVITY_RTL="$copy/rtl" \
        > "$copy/check.log" 2>&1
    local result=$?
    echo "activity_faults: $fault checked in $((SECONDS - start)) s"
    grep -E "^u_plane_[cmyk] +${rows[$fault]}|^top +${rows[$fault]}" "$copy/table.txt" 2> /dev/null | sed 's/^/    /'
    return $result
}

# The copies are checked ACTIVITY_FAULT_JOBS at a time, each with its own
# output, status and folder, on sources made once beforehand; their reports
# are then read in order.
fault_jobs=${ACTIVITY_FAULT_JOBS:-3}
mkdir -p $build
if ! make --no-print-directory r15-sources r13-sources > "$build/sources.log" 2>&1; then
    echo "activity_faults: ERROR the release 1.3 and 1.5 sources were not made, see $build/sources.log"
    exit 1
fi
start_all=$SECONDS
for fault in "${faults[@]}" "${misses[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$fault_jobs" ]; do wait -n; done
    rm -f "$build/$fault.out" "$build/$fault.status"
    { check_copy "$fault" > "$build/$fault.out" 2>&1; echo $? > "$build/$fault.status"; } &
done
wait
echo "activity_faults: $((${#faults[@]} + ${#misses[@]})) copies checked in $((SECONDS - start_all)) s, $fault_jobs at a time"

# the output and status of one copy's check; no status is no verdict (3)
copy_result() {
    cat "$build/$1.out" 2> /dev/null
    return "$(cat "$build/$1.status" 2> /dev/null || echo 3)"
}

status=0
for fault in "${faults[@]}"; do
    echo "activity_faults: $fault, a copy of $rtl with tests/activity/$fault.patch"
    copy_result "$fault"
    result=$?
    [ $result -eq 3 ] && { status=1; continue; }
    if [ $result -eq 0 ]; then
        echo "activity_faults: ERROR the check passed on $fault"
        status=1
        continue
    fi

    # A build or bench failure gives no verdict, which does not count.
    copy=$build/$fault
    if ! grep -q '^Verdict: FAIL' "$copy/table.txt" 2> /dev/null; then
        echo "activity_faults: ERROR no verdict on $fault, see $copy/check.log"
        tail -n 5 "$copy/check.log" | sed 's/^/    /'
        status=1
        continue
    fi
    sed -n '/^Verdict:/,$p' "$copy/table.txt" | sed 's/^/    /'
    if grep -Eq "${expected[$fault]}" "$copy/table.txt"; then
        echo "activity_faults: $fault failed the check, as it must"
    else
        echo "activity_faults: ERROR the check failed on $fault, but not with /${expected[$fault]}/"
        status=1
    fi
done

for fault in "${misses[@]}"; do
    echo "activity_faults: $fault, a copy of $rtl with tests/activity/$fault.patch, a listed miss"
    copy_result "$fault"
    result=$?
    [ $result -eq 3 ] && { status=1; continue; }
    copy=$build/$fault
    if [ $result -eq 0 ] && grep -q '^Verdict: PASS' "$copy/table.txt"; then
        echo "activity_faults: MISS the check passes on $fault, as listed"
    elif grep -q '^Verdict: FAIL' "$copy/table.txt" 2> /dev/null; then
        sed -n '/^Verdict:/,$p' "$copy/table.txt" | sed 's/^/    /'
        echo "activity_faults: ERROR the check now fails on $fault, so the list of misses is out of date"
        status=1
    else
        echo "activity_faults: ERROR no verdict on $fault, see $copy/check.log"
        tail -n 5 "$copy/check.log" | sed 's/^/    /'
        status=1
    fi
done

echo "activity_faults: the release 1.5 RTL"
start=$SECONDS
if make --no-print-directory check-r15-activity > "$build/check.log" 2>&1; then
    echo "activity_faults: $(grep '^activity:' "$build/check.log") ($((SECONDS - start)) s)"
else
    echo "activity_faults: ERROR the check failed on the release 1.5 RTL, see $build/check.log"
    sed -n '/^Verdict:/,$p' "$build/check.log" | head -n 10 | sed 's/^/    /'
    status=1
fi

# A map that misses a new gate, and a report cut short, must fail too.
echo "activity_faults: a map without the framer's gate"
python3 -c 'import json, sys; m = json.load(open(sys.argv[1])); del m["levels"][1]["gates"]["u_framer.u_output_gate"]; json.dump(m, sys.stdout, indent=2)' \
    tests/activity/r15_rtl.json > "$build/map_short.json"
if python3 tests/activity/monitor.py "$build/map_short.json" --rtl $rtl --base-rtl build/r13/src/rtl \
    --report "$build/map_short.txt" --bypass-rtl "$build/map_short_rtl" --out "$build/map_short.sv" \
    > "$build/map_short.log" 2>&1; then
    echo "activity_faults: ERROR the monitor took a map without u_framer.u_output_gate"
    status=1
elif grep -q 'u_output_gate in eet_framer is not in the map' "$build/map_short.log"; then
    echo "activity_faults: $(grep 'not in the map' "$build/map_short.log"), as it must"
else
    echo "activity_faults: ERROR the monitor refused the map for another cause"
    sed 's/^/    /' "$build/map_short.log"
    status=1
fi

echo "activity_faults: the release report without its last level"
head -n -10 "$build/release/activity.txt" > "$build/report_short.txt" 2> /dev/null
if python3 tests/activity/check.py tests/activity/r15_rtl.json --report "$build/report_short.txt" --run "a cut report" \
    --table "$build/report_short.table" > "$build/report_short.log" 2>&1; then
    echo "activity_faults: ERROR the check passed a report cut short"
    status=1
elif grep -q 'no complete report' "$build/report_short.log"; then
    echo "activity_faults: $(grep -m 1 'no complete report' "$build/report_short.log" | sed 's/^ *//'), as it must"
else
    echo "activity_faults: ERROR the check refused the cut report for another cause"
    status=1
fi

echo "activity_faults: the release report with a bypass copy that differs at an open edge"
sed '0,/\(u_window\.u_column_gate .*disagreed=\)0 /s//\11 /' "$build/release/activity.txt" > "$build/report_disagreed.txt" 2> /dev/null
if python3 tests/activity/check.py tests/activity/r15_rtl.json --report "$build/report_disagreed.txt" \
    --run "a report with a disagreement" --table "$build/report_disagreed.table" > "$build/report_disagreed.log" 2>&1; then
    echo "activity_faults: ERROR the check passed a report whose bypass copy differs at 1 open edge"
    status=1
elif grep -q 'the bypass copy differs' "$build/report_disagreed.log"; then
    echo "activity_faults: $(grep -m 1 'the bypass copy differs' "$build/report_disagreed.log" | sed 's/^ *//'), as it must"
else
    echo "activity_faults: ERROR the check refused the report with a disagreement for another cause"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "activity_faults: the check failed on all ${#faults[@]} faults, the short map and both damaged reports, and passed" \
         "on the RTL; it misses the ${#misses[@]} listed mutants ${misses[*]}"
else
    echo "activity_faults: FAIL"
fi
exit $status
