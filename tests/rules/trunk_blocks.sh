#!/bin/bash
# The hardened blocks with a tree of their own and those whose clock pins are
# leaves, as the caller names them
#
# Usage: LAYOUT_EXE=... CHIP_LEFS="TECH.lef CELLS.lef" tests/rules/trunk_blocks.sh TOP_DATABASE TOP_LEF
# TOP_DATABASE is the routed top's database of the layout tool and TOP_LEF
# its abstract. The routed top must pass with and without RULES_TRUNK_BLOCKS.
# A small chip holds the abstract, with its clock net run into the top's
# clk_core on Metal4 or on Metal2. With tumut_eet named in neither
# RULES_TRUNK_BLOCKS nor RULES_LEAF_BLOCKS it must fail on both layers,
# naming the block; named as a trunk block it must pass on Metal4 and fail on
# the clock rule on Metal2; named as a leaf block (the net is then a leaf
# net, as at an SRAM) it must pass on both; named in both lists it must fail
# with an error. The chips are read from the .odb in the layout tool and from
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

# check NAME EXPECTED TOOL DESIGN [SETTING...]: run the report with the
# settings given (RULES_TRUNK_BLOCKS=..., RULES_LEAF_BLOCKS=...), and compare
# its result (PASS or FAIL, with the exit status to match) with EXPECTED. A
# FAIL is expected for a reason, given as FAIL:REASON: clock_layers, the
# clock rule's violations alone; named_blocks, the block rule's alone, with
# an offender line that names u_tumut_eet and tumut_eet; error, an error
# line and no rule lines.
check() {
    local name=$1 expected=${2%%:*} reason="" tool=$3 design=$4
    [[ $2 == *:* ]] && reason=${2#*:}
    shift 4
    local status=0
    env "$@" RULES_DESIGN="$design" RULES_LEFS="$lefs" "$tool" -no_init -exit flow/rules/report.tcl \
        > "$work/$name.rpt" 2>&1 || status=$?
    local report=$work/$name.rpt
    local result
    result=$(awk '$1 == "result" { print $2 }' "$report")
    local counts
    counts=$(awk '$1 == "clock" && $2 == "nets" { print $3 " clock, " $6 " trunk nets" }' "$report")
    local clock_rule
    clock_rule=$(awk '$1 == "rule" && $2 == "clock_layers" { print $6 }' "$report")
    local block_rule
    block_rule=$(awk '$1 == "rule" && $2 == "named_blocks" { print $6 }' "$report")
    local blocks
    blocks=$(awk '$1 == "trunk" && $2 == "blocks" { $1 = ""; $2 = ""; sub(/^ +/, ""); print }' "$report")
    local leaves
    leaves=$(awk '$1 == "leaf" && $2 == "blocks" { $1 = ""; $2 = ""; sub(/^ +/, ""); print }' "$report")
    local verdict=ok
    if [[ "$result" != "$expected" ]] || { [[ $expected == PASS ]] && [[ $status -ne 0 ]]; } \
        || { [[ $expected == FAIL ]] && [[ $status -eq 0 ]]; }; then
        verdict=WRONG
    elif [[ $expected == FAIL ]]; then
        case $reason in
            clock_layers)
                [[ ${clock_rule:-0} -gt 0 && ${block_rule:-1} -eq 0 ]] || verdict=WRONG ;;
            named_blocks)
                [[ ${clock_rule:-1} -eq 0 && ${block_rule:-0} -gt 0 ]] \
                    && grep -q "^offender named_blocks u_tumut_eet tumut_eet " "$report" || verdict=WRONG ;;
            error)
                grep -q "^error: .*tumut_eet named both" "$report" && ! grep -q "^rule " "$report" \
                    || verdict=WRONG ;;
        esac
    fi
    [[ $verdict == ok ]] || failed=1
    echo "trunk_blocks: $name: trunk blocks ${blocks:-?}, leaf blocks ${leaves:-?}, ${counts:-no counts}," \
        "clock_layers ${clock_rule:--}, named_blocks ${block_rule:--}, result ${result:-none} (exit $status)," \
        "expected $expected${reason:+ on $reason}: $verdict"
}

check top_default PASS "$LAYOUT_EXE" "$top_database"
check top_named PASS "$LAYOUT_EXE" "$top_database" RULES_TRUNK_BLOCKS="eet_plane tumut_eet"
check top_leaf PASS "$LAYOUT_EXE" "$top_database" RULES_LEAF_BLOCKS="tumut_eet"
for input in odb def; do
    tool=$LAYOUT_EXE
    [[ $input == def ]] && tool=$openroad_exe
    for chip in good bad; do
        design=$work/chip_$chip.$input
        prefix=$chip
        [[ $input == def ]] && prefix=${chip}_def
        # tumut_eet in neither list, on either layer
        check ${prefix}_default FAIL:named_blocks "$tool" "$design"
        # a trunk block: its clock net must be on Metal4 or Metal5
        if [[ $chip == good ]]; then
            check ${prefix}_named PASS "$tool" "$design" RULES_TRUNK_BLOCKS="tumut_eet"
        else
            check ${prefix}_named FAIL:clock_layers "$tool" "$design" RULES_TRUNK_BLOCKS="tumut_eet"
        fi
        # a leaf block: its clock net is free
        check ${prefix}_leaf PASS "$tool" "$design" RULES_LEAF_BLOCKS="tumut_eet"
        # in both lists
        check ${prefix}_both FAIL:error "$tool" "$design" RULES_TRUNK_BLOCKS="tumut_eet" RULES_LEAF_BLOCKS="tumut_eet"
    done
done

grep -h "^offender clock_layers" "$work/bad_named.rpt" | head -3 || true
grep -h "^offender named_blocks" "$work/bad_default.rpt" | head -3 || true
grep -h "^error:" "$work/bad_both.rpt" || true

if [[ $failed -eq 0 ]]; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
fi
exit $failed
