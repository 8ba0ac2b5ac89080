#!/bin/bash
# Hand-off input check on bad copies
#
# Usage: tests/handoff/bad_inputs.sh REPORT_JSON DEF NETLIST
# The check must pass on the files as given, and fail on each bad copy.

set -uo pipefail
record=${1:?give the sign-off report.json}
def_file=${2:?give the routed DEF that the sign-off recorded}
netlist=${3:?give the hand-off netlist}
key=$def_file
work=${WORK:-build/tumut_eet/handoff/test_inputs}
rm -rf "$work"
mkdir -p "$work"

# run_check NAME DEF NETLIST
run_check() {
    python3 flow/checks/handoff_inputs.py --record "$record" --recorded "$key=$2" \
        --netlist "$3" --def "$2" > "$work/$1.log" 2>&1
}

# make the bad copies
echo "bad_inputs: making the bad copies in $work"
{ cat "$def_file"; echo "# changed"; } > "$work/changed.def"
sed '/^endmodule/i\ sg13g2_buf_1 extra_buffer (.A(clk_core));' "$netlist" > "$work/foreign.v"
first=$(grep -m1 -n -E '^ sg13g2_(dfrbpq|sdfrbpq)_1 ' "$netlist" | cut -d: -f1)
if [[ -z "$first" ]]; then
    echo "bad_inputs: ERROR no register instance found in $netlist"
    exit 1
fi
last=$(awk -v start="$first" 'NR >= start && /\);$/ { print NR; exit }' "$netlist")
sed "${first},${last}d" "$netlist" > "$work/short.v"
echo "bad_inputs: removed lines $first to $last of $netlist"

cases=(
    "changed_def|is not the sign-off's|$work/changed.def|$netlist"
    "foreign_instance|not in|$def_file|$work/foreign.v"
    "missing_register|lacks cells with logic|$def_file|$work/short.v"
)

passed=0
failed=0
echo "bad_inputs: check on the files as given"
if run_check good "$def_file" "$netlist"; then
    grep "^handoff inputs:" "$work/good.log"
    passed=$((passed + 1))
else
    tail -3 "$work/good.log"
    echo "bad_inputs: ERROR the check failed on the files as given"
    failed=$((failed + 1))
fi

for entry in "${cases[@]}"; do
    IFS='|' read -r name expected case_def case_netlist <<< "$entry"
    echo "bad_inputs: check on $name"
    if run_check "$name" "$case_def" "$case_netlist"; then
        echo "bad_inputs: ERROR $name passed"
        failed=$((failed + 1))
    elif grep -q "$expected" "$work/$name.log"; then
        grep "FAIL" "$work/$name.log"
        echo "bad_inputs: $name caught"
        passed=$((passed + 1))
    else
        tail -3 "$work/$name.log"
        echo "bad_inputs: ERROR $name failed without '$expected'"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
