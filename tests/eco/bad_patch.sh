#!/bin/bash
# ECO patch generator on bad inputs
#
# Usage: tests/eco/bad_patch.sh LIBERTY PLANE_LEF START_NETLIST PATCHED_NETLIST WORK_FOLDER
#
# The generator must refuse a patched netlist that changes nothing and one
# that lacks a register of the start, and must give the reference patch on
# the real inputs.
set -u
liberty=$1
lef=$2
start=$3
patched=$4
work=$5
mkdir -p "$work"
failed=0

generate() {
    local name=$1
    local netlist=$2
    python3 flow/scripts/eco_patch.py --liberty "$liberty" --lef "$lef" --start "$start" --new "$netlist" \
        --tcl "$work/$name.tcl" --report "$work/$name.rpt" > "$work/$name.log" 2>&1
}

expect_refusal() {
    local name=$1
    local netlist=$2
    local message=$3
    if generate "$name" "$netlist"; then
        echo "bad patch: $name: the generator wrote a patch"
        failed=1
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "bad patch: $name: refused without '$message'"
        tail -3 "$work/$name.log"
        failed=1
    else
        echo "bad patch: $name: refused ($(grep -m1 "$message" "$work/$name.log" | cut -c1-100))"
    fi
}

# the start netlist against itself
expect_refusal unchanged "$start" "nothing to change"

# a register of the start missing from the patched netlist
awk '/error_found\$_DFF/ { skip = 1 } skip && /\);/ { skip = 0; next } !skip' "$patched" > "$work/missing_register.v"
expect_refusal missing_register "$work/missing_register.v" "points in one netlist only"

# the real inputs
if generate real "$patched" && grep -q "^changed points: " "$work/real.rpt"; then
    echo "bad patch: real inputs: $(grep '^changed points' "$work/real.rpt"), $(grep '^cells added' "$work/real.rpt")"
else
    echo "bad patch: real inputs gave no patch"
    failed=1
fi

[ "$failed" -eq 0 ] && echo "bad patch: every case behaved"
exit "$failed"
