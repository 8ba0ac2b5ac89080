#!/usr/bin/env bash
# Release 1.5 priority faults against the partition bench

set -u
build=build/tb_r15_priority
jobs=4
period=8.695
config=signoff/eet_plane_r15.toml
caught="r15_priority_right_wins r15_priority_order_inverted r15_priority_right_wins_12_15
    r15_priority_order_inverted_4_7"
unreachable="r15_priority_right_wins_12_13 r15_priority_order_inverted_6_7"

# the partition bench's runs in the sign-off's list, which must hold the priority run
runs=$(python3 -c 'import sys, tomllib; b = [b for b in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"] if b["top"] == "tb_eet_plane"]; print(len(b[0]["plusargs"]) if len(b) == 1 and "+test=priority" in b[0]["plusargs"] else 0)' $config)
if [ "$runs" -eq 0 ]; then
    echo "r15_priority: ERROR $config has no partition bench with the run +test=priority"
    exit 1
fi

# Build the partition bench on the release 1.5 copy and make every run of
# the sign-off's list. Print the verdicts, and the first error of the
# priority run.
run_partition() {
    local name=$1
    echo "r15_priority: $name, building the partition bench"
    make --no-print-directory -f tb/Makefile plane-build PLANE_RTL=build/r15/src/rtl \
        PLANE_BENCH=build/r15/src/tb/tb_eet_plane.sv PLANE_BUILD="$PWD/$build/plane" JOBS=$jobs > /dev/null || exit 1
    rm -rf "$build/$name"
    echo "r15_priority: $name, $runs runs at core clock $period ns"
    python3 tb/run_bench.py --config $config --bench tb_eet_plane --program "$build/plane/obj/Vtb_eet_plane" \
        --logs "$build/$name" --jobs $jobs | tail -n 1 | sed 's/^/    /'
    tb/judge_clock.sh partition "$build/$name" "$runs" $period none 0 no > "$build/$name.verdicts"
    grep -v '^      ' "$build/$name.verdicts" | sed 's/^/    /'
    grep -m 1 '^ERROR' "$build/$name/test=priority.log" | sed 's/^/    first priority error: /'
}

# the verdict of one run, as the judge gave it
verdict() {
    awk -v run="$2" '$1 == run && $2 == "partition" { print $3 }' "$build/$1.verdicts"
}

# the contest that a fault in one place damages, as the priority run names it
contest_of() {
    case $1 in
        r15_priority_right_wins_12_13) echo "stage 2, group 1, member 4 against 5:" ;;
        r15_priority_order_inverted_6_7) echo "stage 2, group 0, member 6 against 7:" ;;
    esac
}

# fresh release 1.5 sources, then the damage
fresh_sources() {
    rm -f build/r15/src/sources.stamp
    make --no-print-directory r15-sources > /dev/null || exit 1
}

mkdir -p $build
rm -f $build/summary
status=0

# Every run must pass on the release 1.5 RTL.
fresh_sources
run_partition release
if [ "$(grep -c ' partition  *PASS  *$' $build/release.verdicts)" -ne "$runs" ]; then
    echo "release|FAIL, not every run passes" >> $build/summary
    status=1
else
    echo "release|every run passes" >> $build/summary
fi

# A damaged copy must refuse a second damage.
tests/faults/r15_priority_right_wins.sh > /dev/null || exit 1
for again in r15_priority_right_wins r15_priority_order_inverted_6_7; do
    if tests/faults/$again.sh > $build/refused.log 2>&1; then
        echo "r15_priority: ERROR $again applied to a damaged copy"
        exit 1
    fi
    echo "r15_priority: $again refuses a damaged copy"
done

# The faults in every contest must fail the priority run with the bench's
# BENCH FAIL and its error count, and so must the faults in the contests
# above the two of the sign-off's draw. The faults in those two contests
# are run and listed, and the log of the priority run shows why no window
# can reach them.
for fault in $caught $unreachable; do
    fresh_sources
    if ! tests/faults/$fault.sh; then
        echo "$fault|did not apply" >> $build/summary
        status=1
        continue
    fi
    run_partition $fault
    failed=$(awk '$2 == "partition" && $3 == "FAIL" { printf "%s ", $1 }' "$build/$fault.verdicts")
    others=$(awk '$2 == "partition" && $3 != "PASS" && $3 != "FAIL" { printf "%s %s, ", $1, $3 }' "$build/$fault.verdicts")
    [ -n "$others" ] && echo "r15_priority: runs without a verdict, which catch nothing: ${others%, }"
    priority=$(verdict $fault test=priority)
    case " $(echo $caught) " in
        *" $fault "*)
            if [ "$priority" = FAIL ]; then
                echo "$fault|caught, BENCH FAIL in [${failed% }]" >> $build/summary
            else
                echo "$fault|NOT CAUGHT by the priority run ($priority), BENCH FAIL in [${failed% }]" >> $build/summary
                status=1
            fi ;;
        *)
            if [ -n "$failed" ]; then
                echo "$fault|caught, BENCH FAIL in [${failed% }]" >> $build/summary
            else
                echo "$fault|not caught, listed: every run passes" >> $build/summary
            fi
            grep -hF "$(contest_of $fault)" "$build/$fault/test=priority.log" | sed 's/^/    /' ;;
    esac
done

# leave clean sources behind
fresh_sources
echo "r15_priority: verdicts"
awk -F '|' '{ printf "    %-32s %s\n", $1, $2 }' $build/summary
if [ $status -eq 0 ]; then
    echo "r15_priority: PASS, every run passes on release 1.5, and the priority run fails on the $(echo $caught | wc -w) faults that it must catch"
else
    echo "r15_priority: FAIL"
fi
exit $status
