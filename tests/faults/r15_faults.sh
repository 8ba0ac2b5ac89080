#!/usr/bin/env bash
# Release 1.5 faults against both benches

set -u
build=build/tb_r15_fault
jobs=4
period=8.695
stream=7.518
top_runs=designs/tumut_eet_r15.json
plane_runs=build/r15/benches/plane.json
faults="${*:-r15_column_late r15_stage_1_pixel_0_late r15_stage_1_upper_pixel_0_late r15_stage_2_pixel_0_late
    r15_stage_3_pixel_0_late r15_stage_1_pixel_1_late r15_stage_1_upper_pixel_1_late r15_stage_2_pixel_1_late
    r15_stage_3_pixel_1_late r15_read_late r15_code_late r15_input_late r15_result_late r15_output_late}"

if [ ! -f "$plane_runs" ]; then
    echo "r15_faults: ERROR $plane_runs is missing (make $plane_runs)"
    exit 1
fi

# the partition bench's runs, as many as the release configuration lists
plane_count=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$plane_runs") || exit 1

# A fault script must refuse a copy that a fault has damaged already, in
# its own file or in another.
echo "r15_faults: r15_column_late, then r15_column_late and r15_output_late on its copy, which both must refuse"
rm -f build/r15/src/sources.stamp
make --no-print-directory r15-sources > /dev/null || exit 1
mkdir -p $build
tests/faults/r15_column_late.sh > /dev/null || exit 1
for again in r15_column_late r15_output_late; do
    if tests/faults/$again.sh > $build/refused.log 2>&1; then
        echo "r15_faults: ERROR $again applied to a damaged copy"
        exit 1
    fi
    grep 'ERROR' $build/refused.log | sed 's/^/    /'
done

status=0
rm -f $build/summary
for fault in $faults; do
    echo "r15_faults: $fault"

    # fresh release 1.5 sources, then the damage
    rm -f build/r15/src/sources.stamp
    make --no-print-directory r15-sources > /dev/null || exit 1
    if ! "tests/faults/$fault.sh" > $build/damage.log 2>&1; then
        sed 's/^/    /' $build/damage.log
        echo "r15_faults: ERROR $fault did not apply"
        echo "$fault|did not apply" >> $build/summary
        status=1
        continue
    fi
    grep -v '^late_enable:' $build/damage.log

    # both benches on the damaged copy
    echo "r15_faults: building both benches"
    make --no-print-directory -C tb build DESIGN="$PWD/$top_runs" BUILD="$PWD/$build/top" \
        JOBS=$jobs > /dev/null || exit 1
    make --no-print-directory -f tb/Makefile plane-build PLANE_RTL=build/r15/src/rtl \
        PLANE_BENCH=build/r15/src/tb/tb_eet_plane.sv PLANE_BUILD="$PWD/$build/plane" JOBS=$jobs > /dev/null || exit 1
    rm -rf "$build/$fault"
    echo "r15_faults: running both benches at core clock $period ns"
    python3 tb/run_bench.py --design "$top_runs" --program "$build/top/obj/Vtb_tumut_eet" \
        --logs "$build/$fault/top" --jobs $jobs | tail -n 1 | sed 's/^/    top bench: /'
    python3 tb/run_bench.py --design "$plane_runs" --program "$build/plane/obj/Vtb_eet_plane" \
        --logs "$build/$fault/plane" --jobs $jobs | tail -n 1 | sed 's/^/    partition bench: /'

    # Some run must end in the bench's own BENCH FAIL with its error count.
    # A crash or the watchdog is no verdict.
    echo "r15_faults: verdicts"
    tb/judge_clock.sh top "$build/$fault/top" 12 $period $stream 0 yes > "$build/$fault/top.verdicts"
    tb/judge_clock.sh partition "$build/$fault/plane" $plane_count $period none 0 no > "$build/$fault/plane.verdicts"
    grep -hv '^      ' "$build/$fault/top.verdicts" "$build/$fault/plane.verdicts" \
        | grep -v ' PASS  *latency 4P + 12, spread 0$\| PASS  *$' | sed 's/^/    /'
    top=$(awk '$2 == "top" && $3 == "FAIL" { printf "%s ", $1 }' "$build/$fault/top.verdicts")
    plane=$(awk '$2 == "partition" && $3 == "FAIL" { printf "%s ", $1 }' "$build/$fault/plane.verdicts")
    others=$(awk '$3 != "PASS" && $3 != "FAIL" && NF > 2 && $2 ~ /^(top|partition)$/ { printf "%s %s %s, ", $1, $2, $3 }' \
        "$build/$fault/top.verdicts" "$build/$fault/plane.verdicts")
    echo "r15_faults: $fault, BENCH FAIL in top runs [${top% }], partition runs [${plane% }]"
    grep -h -m 1 '^ERROR' "$build/$fault"/top/*.log | head -n 1 | sed 's/^/    first top error: /'
    grep -h -m 1 '^ERROR' "$build/$fault"/plane/*.log | head -n 1 | sed 's/^/    first partition error: /'
    [ -n "$others" ] && echo "r15_faults: runs without a verdict, which catch nothing: ${others%, }"
    if [ -n "$top$plane" ]; then
        echo "$fault|BENCH FAIL, top [${top% }], partition [${plane% }]" >> $build/summary
        continue
    fi

    # With both benches passing, every output of every run is compared with
    # release 1.3's in every cycle, on the same damaged copy.
    echo "r15_faults: no BENCH FAIL; the output comparison with release 1.3 on the same copy"
    tests/r15/compare_outputs.sh --as-is "$fault" > "$build/$fault/compare.log" 2>&1
    result=$?
    grep ': DIFFERENT\|first difference\|ERROR\|compare_outputs: releases' "$build/$fault/compare.log" | sed 's/^/    /'
    differ_top=$(awk '$1 == "top" && $3 == "DIFFERENT," { sub(":", "", $2); printf "%s ", $2 }' "$build/$fault/compare.log")
    differ_plane=$(awk '$1 == "plane" && $3 == "DIFFERENT," { sub(":", "", $2); printf "%s ", $2 }' "$build/$fault/compare.log")
    case $result in
        1) echo "$fault|output comparison, top [${differ_top% }], partition [${differ_plane% }]" >> $build/summary ;;
        0) # With every output equal, the activity check on the same copy must
           # see the gate open at an edge that loads nothing new.
           echo "r15_faults: every output equal; the activity check on the same copy"
           make --no-print-directory check-r15-activity > "$build/$fault/activity.log" 2>&1
           if [ $? -ne 0 ] && grep -q 'edges load nothing new\|loads withheld' "$build/$fault/activity.log"; then
               grep -m 2 'edges load nothing new\|loads withheld' "$build/$fault/activity.log" | cut -c1-140 | sed 's/^ */    /'
               echo "$fault|activity check, every output equal" >> $build/summary
           else
               echo "$fault|SURVIVES, both benches pass, every output equals release 1.3's and the activity check passes" >> $build/summary
               status=1
           fi ;;
        *) echo "$fault|comparison ERROR, see $build/$fault/compare.log" >> $build/summary
           status=1 ;;
    esac
done

# leave clean sources behind
rm -f build/r15/src/sources.stamp
make --no-print-directory r15-sources > /dev/null || exit 1
echo "r15_faults: caught by"
awk -F '|' '{ printf "    %-26s %s\n", $1, $2 }' $build/summary
if [ $status -eq 0 ]; then
    echo "r15_faults: every fault failed a bench run with BENCH FAIL or changed an output"
else
    echo "r15_faults: FAIL, $(grep -c '|SURVIVES' $build/summary) of $(wc -l < $build/summary) faults survive"
fi
exit $status
