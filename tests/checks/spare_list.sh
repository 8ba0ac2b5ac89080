#!/bin/bash
# Spare list on the partition's routed DEF and edited copies of it

set -uo pipefail
def=${1:?give the partition routed DEF (release 1.2)}
committed=${2:?give the committed spare list of that DEF}
platform=${PLATFORM_DIR:?set PLATFORM_DIR to the flow platform of the kit}
work=${SPARE_TEST_DIR:-build/spare_list_test}
rm -rf "$work"
mkdir -p "$work"

tech_lef=$platform/lef/sg13g2_tech.lef
cell_lef=$platform/lef/sg13g2_stdcell.lef
sram_lef=$platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for file in "$def" "$committed" "$tech_lef" "$cell_lef" "$sram_lef" "$liberty"; do
    if [[ ! -s $file ]]; then
        echo "spare_list test: ERROR no file $file"
        exit 1
    fi
done
command -v openroad > /dev/null || { echo "spare_list test: ERROR no openroad on PATH"; exit 1; }

passed=0
failed=0
pass() { echo "spare_list test: $1"; passed=$((passed + 1)); }
fail() { echo "spare_list test: FAILED $1"; failed=$((failed + 1)); }

# Run the list on one case: run_list NAME DEF CELL_LEF LIBERTY
run_list() {
    local name=$1 status=0
    echo "spare_list test: $name"
    DESIGN_DEF=$2 LEFS="$tech_lef $3 $sram_lef" LIB_FILES=$4 SPARE_LIST=$work/$name.csv \
        REGISTER_LIST=$work/${name}_registers.csv \
        openroad -no_init -threads 4 -exit flow/scripts/spare_list.tcl > "$work/$name.log" 2>&1 || status=$?
    grep "^spare list: \(ERROR\|FAIL\|PASS\)" "$work/$name.log" | head -4
    return $status
}

# The rows of a list without its comment line.
rows() { grep -v "^#" "$1"; }

# the DEF as it is
if run_list given "$def" "$cell_lef" "$liberty" && diff -q <(rows "$work/given.csv") <(rows "$committed") > /dev/null; then
    pass "given: passes with the rows of $committed"
else
    fail "given: the list does not pass or differs from $committed"
fi
registers=$(($(rows "$work/given_registers.csv" | wc -l) - 1))

# Two logic spare inputs and the spare flop's D of cluster c05 go onto the
# outputs of three registers, and its clock gate's GATE onto the high tie.
mapfile -t sources < <(rows "$work/given_registers.csv" | tail -n +2 | cut -d, -f1 | grep -v '[\\[]' | head -3)
if [[ ${#sources[@]} -ne 3 ]]; then
    fail "used: no three plain register names in the register list"
else
    if CONNECT="spare_c05_nand2/A=${sources[0]}/Q spare_c05_nor2/B=${sources[1]}/Q spare_c05_flop/D=${sources[2]}/Q \
        spare_c05_clock_gate/GATE=spare_c05_tiehi/L_HI" \
        DESIGN_DEF=$def LEFS="$tech_lef $cell_lef $sram_lef" EDITED_DEF=$work/used.def \
        openroad -no_init -threads 4 -exit tests/checks/spare_use.tcl > "$work/used_edit.log" 2>&1; then
        grep "^spare use:" "$work/used_edit.log"
    else
        tail -5 "$work/used_edit.log"
    fi
    if run_list used "$work/used.def" "$cell_lef" "$liberty"; then
        used_rows=$(rows "$work/used.csv" | grep -c ',used,')
        grep ',used,' "$work/used.csv" | cut -d, -f1,3,9,10
        if [[ $used_rows -eq 4 ]] \
            && grep -q "^spare_c05_nand2,.*,used,A=net " "$work/used.csv" \
            && grep -q "^spare_c05_nor2,.*,used,A=0 (spare_c05_tielo_0); B=net " "$work/used.csv" \
            && grep -q "^spare_c05_flop,.*,used,CLK=clk_core; D=net [^;]*; RESET_B=1 (spare_c05_tiehi)" "$work/used.csv" \
            && grep -q "^spare_c05_clock_gate,.*,used,CLK=clock clk_core; GATE=1 (spare_c05_tiehi); SCE=net " "$work/used.csv"; then
            pass "used: the four spares are marked used with their new nets"
        else
            fail "used: $used_rows spares marked used, or their inputs are not given as nets"
        fi
        reach=0
        python3 flow/checks/spare_reach.py "$work/used.csv" "$work/used_registers.csv" --limit 150 \
            > "$work/used_reach.log" 2>&1 || reach=$?
        grep "^spare_reach: used\|Used spares by kind\|^spare_reach: \(PASS\|FAIL\)" "$work/used_reach.log"
        # The clusters hold the 150 um reach with little to spare, so taking
        # three of c05's spares leaves its registers too far from the next.
        grep "^spare_reach: ERROR" "$work/used_reach.log"
        if [[ $reach -eq 1 ]] && grep -q "Used spares by kind: sg13g2_nand2_1 1, sg13g2_nor2_1 1, sg13g2_sdfrbpq_1 1\." \
            "$work/used_reach.log" && [[ $(grep -c "^spare_reach: ERROR clk_core .* over the limit" "$work/used_reach.log") -eq 3 ]]; then
            pass "used: the reach report counts the three used spares and fails on their three kinds"
        else
            fail "used: the reach report exited $reach, or does not count the used spares or fail on their kinds"
        fi
    else
        fail "used: the list fails on the edited DEF"
    fi
fi

# A nand2 spare whose cell is a NOR gate with the same pins.
sed 's/^\( *- spare_c07_nand2\) sg13g2_nand2_1 /\1 sg13g2_nor2_1 /' "$def" > "$work/wrong_function.def"
if grep -q "^ *- spare_c07_nand2 sg13g2_nor2_1 " "$work/wrong_function.def"; then
    if ! run_list wrong_function "$work/wrong_function.def" "$cell_lef" "$liberty" \
        && grep -q "ERROR spare_c07_nand2: master sg13g2_nor2_1, the role nand2 takes" "$work/wrong_function.log"; then
        pass "wrong_function: the NOR gate in the nand2 role fails the list"
    else
        fail "wrong_function: the NOR gate in the nand2 role was taken"
    fi
else
    fail "wrong_function: no component line of spare_c07_nand2 in $def"
fi

# Renamed kit cells: the scan flop, the clock gate, the low tie and the
# two-drive buffer get new names in copies of the DEF, LEF and Liberty.
renames="s/\bsg13g2_sdfrbpq_1\b/eet_scan_flop/g; s/\bsg13g2_slgcp_1\b/eet_clock_gate/g; s/\bsg13g2_tielo\b/eet_tie_low/g; s/\bsg13g2_buf_2\b/eet_buffer_2/g"
sed "$renames" "$def" > "$work/renamed.def"
sed "$renames" "$cell_lef" > "$work/renamed.lef"
sed "$renames" "$liberty" > "$work/renamed.lib"
if run_list renamed "$work/renamed.def" "$work/renamed.lef" "$work/renamed.lib" \
    && diff -q <(rows "$work/renamed.csv") <(rows "$committed" | sed "$renames") > /dev/null \
    && [[ $(($(rows "$work/renamed_registers.csv" | wc -l) - 1)) -eq $registers ]]; then
    pass "renamed: the same spares and all $registers registers under the new names"
else
    fail "renamed: the list differs from the committed one with the names changed"
fi

# The renamed cells with the kit's own Liberty, where the flops have no
# function and would drop out of the register list.
if ! run_list renamed_unknown "$work/renamed.def" "$work/renamed.lef" "$liberty" \
    && grep -q "ERROR [0-9]* cells of master eet_scan_flop .* have no Liberty cell" "$work/renamed_unknown.log"; then
    pass "renamed_unknown: the flops without a Liberty cell fail the list"
else
    fail "renamed_unknown: the flops without a Liberty cell were not caught"
fi

# no Liberty at all
if ! run_list no_liberty "$def" "$cell_lef" "" && grep -q "FAIL no Liberty files" "$work/no_liberty.log"; then
    pass "no_liberty: the list fails without Liberty files"
else
    fail "no_liberty: the list ran without Liberty files"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
