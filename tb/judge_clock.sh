#!/usr/bin/env bash
# Bench verdicts at one clock setting

set -u

# bench name, log folder, runs expected, core clock, stream clock (none for the
# partition), line store checkers per run, latency figures (yes or no)
bench=$1
logs=$2
expected=$3
core_ns=$4
stream_ns=$5
checkers=$6
latency=$7

# Print PASS, ASSERTION, FAIL or why there is no verdict, as one word. A failure counts
# only with the bench's own BENCH FAIL and error count or the line store checker's $error.
verdict() {
    local log=$1
    if [ ! -s "$log" ]; then
        echo no_log
    elif grep -q 'Assertion failed in .*u_line_store_schedule' "$log"; then
        echo ASSERTION
    elif grep -q 'watchdog: no verdict' "$log"; then
        echo watchdog
    elif grep -q '^BENCH FAIL' "$log"; then
        if grep -Eq ', [1-9][0-9]* errors$' "$log"; then echo FAIL; else echo no_error_count; fi
    elif grep -q '%Error' "$log"; then
        echo crash
    elif [ "$(grep -Ev '^(FIGURE |SIGNOFF |- )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)" = "BENCH PASS" ]; then
        echo PASS
    else
        echo no_verdict
    fi
}

if [ "$stream_ns" = none ]; then
    clocks="core clock $core_ns ns"
else
    clocks="core clock $core_ns ns, stream clock $stream_ns ns"
fi

runs=0
wrong=0
for log in "$logs"/*.log; do
    [ -f "$log" ] || continue
    name=$(basename "$log" .log)
    runs=$((runs + 1))
    problems=""

    # verdict, clocks and the checkers that judged the run
    now=$(verdict "$log")
    [ "$now" = PASS ] || problems="$problems, $now"
    grep -q "^test [a-z_]*: $clocks" "$log" || problems="$problems, not at $clocks"
    judged=$(grep '^line_store_schedule: ' "$log" | sort -u | wc -l)
    [ "$judged" -eq "$checkers" ] || problems="$problems, $judged of $checkers line store checkers judged a read"

    # latency of every pixel: four line periods and 12 cycles, the same for all
    shown=""
    if [ "$latency" = yes ]; then
        spread=$(sed -n 's/^FIGURE latency_spread_cycles //p' "$log")
        excess=$(sed -n 's/^FIGURE latency_excess_cycles //p' "$log")
        shown="latency 4P + ${excess:-?}, spread ${spread:-?}"
        [ "$excess" = 12 ] && [ "$spread" = 0 ] || problems="$problems, $shown"
    fi

    if [ -z "$problems" ]; then
        printf '  %-12s %-10s %-14s %s\n' "$name" "$bench" "$now" "$shown"
    else
        printf '  %-12s %-10s %-14s WRONG: %s\n' "$name" "$bench" "$now" "${problems#, }"
        grep -m 3 '^ERROR\|%Error' "$log" | sed 's/^/      /'
        wrong=$((wrong + 1))
    fi
done

if [ "$runs" -ne "$expected" ]; then
    echo "$bench at $clocks: ERROR $runs run logs in $logs, $expected expected"
    exit 1
fi
if [ "$wrong" -ne 0 ]; then
    echo "$bench at $clocks: FAIL, $wrong of $runs runs not as they must be"
    exit 1
fi
echo "$bench at $clocks: PASS, all $runs runs"
