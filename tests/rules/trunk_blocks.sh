#!/bin/bash
# The hardened blocks with a tree of their own, as the caller names them
#
# Usage: LAYOUT_EXE=... CHIP_LEFS="TECH.lef CELLS.lef" tests/rules/trunk_blocks.sh TOP_DATABASE TOP_LEF
# TOP_DATABASE is the routed top's database of the layout tool and TOP_LEF
# its abstract. The routed top must pass with and without RULES_TRUNK_BLOCKS.
# A small chip holds the abstract, with its clock net run into the top's
# clk_core: on Metal4 it must pass either way; on Metal2 it must pass while
# tumut_eet is not named (the net is then a leaf net, as at an SRAM) and fail
# on the clock rule once it is, from the .odb in the layout tool and from
# the DEF on the LEFs in OpenROAD.

set -euo pipefail
top_database=${1:?give the routed top database}
top_lef=${2:?give the top abstract}
openroad_exe=${OPENROAD_EXE:-openroad}
work=build/rules/trunk_blocks
rm -rf "$work"
mkdir -p "$work"
lefs="$CHIP_LEFS $top_lef"

for case in good:Metal4 bad:Metal2; do
    chip=chip_${case%%:*}
    WORK=$work CHIP=$chip LAYER=${case##*:} CHIP_LEFS="$lefs" "$LAYOUT_EXE" -no_init -exit tests/rules/trunk_blocks.tcl \
        > "$work/$chip.build.log" 2>&1 \
        || { tail -20 "$work/$chip.build.log"; echo "trunk_blocks: $chip could not be built"; exit 1; }
    grep "^trunk_blocks:" "$work/$chip.build.log"
done

failed=0

# check NAME EXPECTED TOOL DESIGN [BLOCKS]: run the report, with
# RULES_TRUNK_BLOCKS=BLOCKS where BLOCKS is given, and compare its result
# (PASS or FAIL, with the exit status to match) with EXPECTED.
check() {
    local name=$1 expected=$2 tool=$3 design=$4
    local status=0
    local -a setting=()
    if [[ $# -ge 5 ]]; then
        setting=(RULES_TRUNK_BLOCKS="$5")
    fi
    env "${setting[@]}" RULES_DESIGN="$design" RULES_LEFS="$lefs" "$tool" -no_init -exit flow/rules/report.tcl \
        > "$work/$name.rpt" 2>&1 || status=$?
    local result
    result=$(awk '$1 == "result" { print $2 }' "$work/$name.rpt")
    local counts
    counts=$(awk '$1 == "clock" && $2 == "nets" { print $3 " clock, " $6 " trunk nets" }' "$work/$name.rpt")
    local clock_rule
    clock_rule=$(awk '$1 == "rule" && $2 == "clock_layers" { print $6 }' "$work/$name.rpt")
    local blocks
    blocks=$(awk '$1 == "trunk" && $2 == "blocks" { $1 = ""; $2 = ""; sub(/^ +/, ""); print }' "$work/$name.rpt")
    local verdict=ok
    if [[ "$result" != "$expected" ]] || { [[ $expected == PASS ]] && [[ $status -ne 0 ]]; } \
        || { [[ $expected == FAIL ]] && [[ $status -eq 0 ]]; }; then
        verdict=WRONG
        failed=1
    fi
    echo "trunk_blocks: $name: trunk blocks ${blocks:-?}, ${counts:-no counts}, clock_layers ${clock_rule:-?}," \
        "result ${result:-none} (exit $status), expected $expected: $verdict"
}

check top_default PASS "$LAYOUT_EXE" "$top_database"
check top_named PASS "$LAYOUT_EXE" "$top_database" "eet_plane tumut_eet"
check good_default PASS "$LAYOUT_EXE" "$work/chip_good.odb"
check good_named PASS "$LAYOUT_EXE" "$work/chip_good.odb" "tumut_eet"
check bad_default PASS "$LAYOUT_EXE" "$work/chip_bad.odb"
check bad_named FAIL "$LAYOUT_EXE" "$work/chip_bad.odb" "tumut_eet"
check bad_def_default PASS "$openroad_exe" "$work/chip_bad.def"
check bad_def_named FAIL "$openroad_exe" "$work/chip_bad.def" "tumut_eet"

grep -h "^offender clock_layers" "$work/bad_named.rpt" | head -3

if [[ $failed -eq 0 ]]; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
fi
exit $failed
