#!/usr/bin/env bash
# Activity check against its faults

set -u
build=build/r15/activity
rtl=build/r15/src/rtl

# fault, and the failure that the check must report for it
faults=(held_open bank_unmasked)
declare -A rows=([held_open]='u_window\.u_column_gate ' [bank_unmasked]='u_line_store\.g_bank\[1\] ')
declare -A expected=(
    [held_open]='u_window\.u_column_gate: .* edges load nothing new'
    [bank_unmasked]='u_line_store\.g_bank\[1\]: .* edges of A_DIN while the bank is idle'
)

status=0
for fault in "${faults[@]}"; do
    copy=$build/$fault
    echo "activity_faults: $fault, a copy of $rtl with tests/activity/$fault.patch"
    rm -rf "$copy/rtl" "$copy/table.txt"
    mkdir -p "$copy"
    cp -r "$rtl" "$copy/rtl"
    if ! patch -s -d "$copy" -p1 < "tests/activity/$fault.patch"; then
        echo "activity_faults: ERROR tests/activity/$fault.patch did not apply"
        status=1
        continue
    fi

    if make --no-print-directory r15-activity-copy ACTIVITY_NAME="$fault" ACTIVITY_RTL="$copy/rtl" \
        > "$copy/check.log" 2>&1; then
        echo "activity_faults: ERROR the check passed on $fault"
        status=1
        continue
    fi

    # A build or bench failure gives no verdict, which does not count.
    if ! grep -q '^Verdict: FAIL' "$copy/table.txt" 2> /dev/null; then
        echo "activity_faults: ERROR no verdict on $fault, see $copy/check.log"
        tail -n 5 "$copy/check.log" | sed 's/^/    /'
        status=1
        continue
    fi
    grep -E "^u_plane_[cmyk] +${rows[$fault]}" "$copy/table.txt" | sed 's/^/    /'
    sed -n '/^Verdict:/,$p' "$copy/table.txt" | sed 's/^/    /'
    if grep -Eq "${expected[$fault]}" "$copy/table.txt"; then
        echo "activity_faults: $fault failed the check, as it must"
    else
        echo "activity_faults: ERROR the check failed on $fault, but not with /${expected[$fault]}/"
        status=1
    fi
done

echo "activity_faults: the release 1.5 RTL"
if make --no-print-directory check-r15-activity > "$build/check.log" 2>&1; then
    echo "activity_faults: $(grep '^activity:' "$build/check.log")"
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

if [ $status -eq 0 ]; then
    echo "activity_faults: the check failed on both faults, the short map and the cut report, and passed on the RTL"
else
    echo "activity_faults: FAIL"
fi
exit $status
