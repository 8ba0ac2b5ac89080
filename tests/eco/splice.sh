#!/bin/bash
# The splice of the changed nets' wires on its inputs and on broken copies

set -uo pipefail
folder=${1:?give the metal change folder (start and eco below it)}
eco=$folder/eco
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

run() {
    python3 flow/scripts/splice_routes.py --start "$folder/start/6_final.def" --edited "$1" --routed "$2" \
        --changed "$eco/changed_nets.txt" --metals Metal2,Metal3,Metal4 --cuts Via1,Via2,Via3 \
        --drc "$eco/route_drc.rpt" --output "$work/out.def" --table "$work/out.csv"
}

expect() {
    local name=$1 expected=$2 actual=0
    shift 2
    echo "splice test: $name"
    run "$@" > "$work/$name.log" 2>&1 || actual=$?
    grep "ERROR\|PASS\|FAIL" "$work/$name.log" | head -3
    if [ $actual -eq $expected ]; then
        echo "splice test: $name exited $actual as expected"
    else
        echo "splice test: $name exited $actual, expected $expected"
        status=1
    fi
}

expect given 0 "$eco/edited.def" "$eco/routed.def"

# a changed net's wire moved to Metal5
net=$(awk '$2 == "route" { print $1; exit }' "$eco/changed_nets.txt")
awk -v net="$net" '$1 == "-" && $2 == net { inside = 1 } inside && /NEW Metal3/ && !done { sub(/NEW Metal3/, "NEW Metal5"); done = 1 } /;$/ { inside = 0 } { print }' \
    "$eco/routed.def" > "$work/metal5.def"
expect metal5 1 "$eco/edited.def" "$work/metal5.def"

# a held net's wire changed in the edited DEF
awk '!done && /^      NEW Metal2 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$/ { $5 = $5 + 420; done = 1 } { print }' \
    "$eco/edited.def" > "$work/held.def"
expect held_changed 1 "$work/held.def" "$eco/routed.def"

[ $status -eq 0 ] && echo "splice test: PASS" || echo "splice test: FAIL"
exit $status
