#!/bin/bash
# Power tables on intact and damaged instance tables

set -uo pipefail
run=${1:?give the sign-off power run, the breakdown folder and a work folder}
breakdown=${2:?give the breakdown folder}
work=${3:?give a work folder}
tables=flow/checks/power_tables.py
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# copy_run NAME: the run as links, with a table of its own to damage
copy_run() {
    local copy=$work/$1/run
    mkdir -p "$copy/power"
    for item in activity layout parasitics report.json; do
        ln -s "$(realpath "$run/$item")" "$copy/$item"
    done
    for item in "$run"/power/*; do
        [[ $(basename "$item") == instances.tsv ]] || ln -s "$(realpath "$item")" "$copy/power/"
    done
    cp "$run/power/instances.tsv" "$copy/power/instances.tsv"
    echo "$copy/power/instances.tsv"
}

# expect NAME, STATUS, LINE: run the tables on the copy and judge them
expect() {
    local name=$1 status=$2 line=$3 actual=0
    python3 "$tables" --level "$name" --run "$work/$name/run" --breakdown "$breakdown" --out "$work/$name/tables" \
        > "$work/$name/tables.log" 2>&1 || actual=$?
    grep -E "FAIL|PASS" "$work/$name/tables.log" | head -3
    if [[ $actual -eq $status ]] && grep -qF -- "$line" "$work/$name/tables.log"; then
        echo "power_breakdown test: $name exited $actual as expected"
        passed=$((passed + 1))
    else
        echo "power_breakdown test: $name exited $actual, expected $status with '$line'"
        failed=$((failed + 1))
    fi
}

# the run as it is
echo "power_breakdown test: intact"
copy_run intact > /dev/null
expect intact 0 "PASS"

# the largest instance's power zeroed, every row kept
echo "power_breakdown test: largest row zeroed"
table=$(copy_run zeroed)
largest=$(tail -n +2 "$table" | sort -t$'\t' -k6,6 -g -r | head -1 | cut -f1)
awk -F'\t' -v OFS='\t' -v name="$largest" '$1 == name { $3 = 0; $4 = 0; $5 = 0; $6 = 0 } { print }' "$table" \
    > "$table.new" && mv "$table.new" "$table"
echo "power_breakdown test: zeroed $largest"
expect zeroed 1 "units, total"

# every row's power scaled: 0.2% low is inside the limit, 1% low is not
for scale in 0.998 0.99; do
    name=scaled_$scale
    echo "power_breakdown test: every row times $scale"
    table=$(copy_run "$name")
    awk -F'\t' -v OFS='\t' -v scale="$scale" 'NR > 1 { for (column = 3; column <= 6; column++) $column = $column * scale }
        { print }' "$table" > "$table.new" && mv "$table.new" "$table"
    if [[ $scale == 0.998 ]]; then
        expect "$name" 0 "PASS"
    else
        expect "$name" 1 "clock gate groups, total"
    fi
done

# a row taken out
echo "power_breakdown test: row removed"
table=$(copy_run removed)
grep -vF -- "$largest	" "$table" > "$table.new" && mv "$table.new" "$table"
expect removed 1 "instances not in both tables"

# a power that is not a number
echo "power_breakdown test: text in a power column"
table=$(copy_run text)
awk -F'\t' -v OFS='\t' 'NR == 2 { $6 = "n/a" } { print }' "$table" > "$table.new" && mv "$table.new" "$table"
expect text 1 "is not a number"

echo "power_breakdown test: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
