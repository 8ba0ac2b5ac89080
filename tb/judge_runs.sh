#!/usr/bin/env bash
# Bench verdicts on two releases

set -u

# bench name, logs on release 1.3, logs on release 1.2, runs that the change alters
bench=$1
new=$2
release=$3
shift 3
altered=" $* "

# Print PASS, FAIL or why there is no verdict. A failure counts only with the bench's own
# BENCH FAIL and error count, never from a crash or the watchdog.
verdict() {
    local log=$1
    if [ ! -s "$log" ]; then
        echo "no log"
    elif grep -q 'watchdog: no verdict' "$log"; then
        echo "watchdog"
    elif grep -q '^BENCH FAIL' "$log"; then
        if grep -Eq ', [1-9][0-9]* errors$' "$log"; then echo FAIL; else echo "no error count"; fi
    elif [ "$(grep -Ev '^(FIGURE |SIGNOFF |- )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)" = "BENCH PASS" ]; then
        echo PASS
    else
        echo "no verdict"
    fi
}

errors() {
    grep -Eo ', [0-9]+ errors$' "$1" | grep -Eo '[0-9]+' | tail -n 1
}

runs=0
wrong=0
failed=0
for log in "$new"/*.log; do
    [ -f "$log" ] || continue
    name=$(basename "$log" .log)
    runs=$((runs + 1))
    now=$(verdict "$log")
    before=$(verdict "$release/$name.log")
    if [[ "$altered" == *" $name "* ]]; then
        want=FAIL
    else
        want=PASS
    fi
    shown="$before"
    if [ "$before" = FAIL ]; then
        shown="FAIL ($(errors "$release/$name.log") errors)"
        failed=$((failed + 1))
    fi
    if [ "$now" = PASS ] && [ "$before" = "$want" ]; then
        mark=ok
    else
        mark=WRONG
        wrong=$((wrong + 1))
    fi
    printf '  %-14s release 1.3 %-10s release 1.2 %-22s must %-4s %s\n' "$name" "$now" "$shown" "$want" "$mark"
    if [ "$before" = FAIL ] && [ "$want" = FAIL ]; then
        grep -m 3 '^ERROR' "$release/$name.log" | sed 's/^/      /'
    fi
done

for name in $altered; do
    if [ ! -f "$new/$name.log" ]; then
        echo "  $name: no run of this name"
        wrong=$((wrong + 1))
    fi
done

if [ "$runs" -eq 0 ]; then
    echo "$bench: ERROR no run logs in $new"
    exit 1
fi
if [ "$wrong" -eq 0 ]; then
    echo "$bench: PASS, all $runs runs pass on release 1.3; on release 1.2 the altered runs fail ($failed) and the rest pass"
else
    echo "$bench: FAIL, $wrong of $runs runs not as they must be"
    exit 1
fi
