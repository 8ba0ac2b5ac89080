#!/bin/bash
# Spare reach report on good and broken spare lists

set -uo pipefail
spares=${1:?give a spare list, its register list and the limit in um}
registers=${2:?give the register list}
limit=${3:?give the limit in um (150 partition, 300 top)}
check=flow/checks/spare_reach.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# Run the report on one case and compare its exit status; a failing case
# must also fail for the reason given.
expect() {
    local name=$1 status=$2 reason=$3 list=$4 actual=0
    echo "spare_reach test: $name"
    python3 "$check" "$list" "$registers" --limit "$limit" --csv "$work/$name.csv" \
        > "$work/$name.log" 2>&1 || actual=$?
    grep "^spare_reach: ERROR" "$work/$name.log" | head -3
    grep -E "^spare_reach: (PASS|FAIL)" "$work/$name.log"
    if [[ $actual -eq $status ]] && { [[ -z $reason ]] || grep -q "^spare_reach: ERROR .*$reason" "$work/$name.log"; }; then
        echo "spare_reach test: $name exited $actual as expected"
        passed=$((passed + 1))
    else
        echo "spare_reach test: $name exited $actual, expected $status${reason:+ with '$reason'}"
        failed=$((failed + 1))
    fi
}

expect given 0 "" "$spares"

# Remove one cluster at a time, the one at the worst point of the table first
# and then the others in list order, until a list without it fails. Where
# the clusters overlap, most single removals leave every register in reach
# of another, so the case takes the first that does not.
mapfile -t order < <(python3 - "$work/given.csv" "$spares" <<'PYTHON'
import csv, sys
rows = [row for row in csv.DictReader(open(sys.argv[1])) if row["worst_um"] != "none"]
lines = [line for line in open(sys.argv[2]) if not line.startswith("#")]
spares = list(csv.DictReader(lines))
clusters = list(dict.fromkeys(row["cluster"] for row in spares))
by_instance = {row["instance"]: row["cluster"] for row in spares}
if rows:
    worst = max(rows, key=lambda row: float(row["worst_um"]))
    first = by_instance[worst["spare"]]
    clusters.remove(first)
    clusters.insert(0, first)
print("\n".join(clusters))
PYTHON
)
if [[ ${#order[@]} -eq 0 ]]; then
    echo "spare_reach test: no cluster in $spares"
    failed=$((failed + 1))
else
    shown=""
    for cluster in "${order[@]}"; do
        python3 - "$spares" "$work/cluster_removed.csv" "$cluster" <<'PYTHON'
import csv, sys
lines = open(sys.argv[1]).readlines()
reader = csv.DictReader([line for line in lines if not line.startswith("#")])
with open(sys.argv[2], "w", newline="") as stream:
    stream.write("".join(line for line in lines if line.startswith("#")))
    writer = csv.DictWriter(stream, reader.fieldnames, lineterminator="\n")
    writer.writeheader()
    writer.writerows(row for row in reader if row["cluster"] != sys.argv[3])
PYTHON
        if ! python3 "$check" "$work/cluster_removed.csv" "$registers" --limit "$limit" > /dev/null 2>&1; then
            shown=$cluster
            break
        fi
        echo "spare_reach test: without cluster $cluster every register stays in reach of another"
    done
    if [[ -z $shown ]]; then
        echo "spare_reach test: no single cluster's removal breaks the reach"
        failed=$((failed + 1))
    else
        echo "spare_reach test: cluster $shown removed"
        expect cluster_removed 1 "over the limit\|no cluster" "$work/cluster_removed.csv"
    fi
fi

# Remove one role, the nand2 of the first cluster that has one.
python3 - "$spares" "$work/role_removed.csv" <<'PYTHON'
import csv, sys
lines = open(sys.argv[1]).readlines()
reader = csv.DictReader([line for line in lines if not line.startswith("#")])
rows = list(reader)
victim = next(row for row in rows if row["role"] == "nand2")
print(f"spare_reach test: {victim['instance']} removed")
with open(sys.argv[2], "w", newline="") as stream:
    stream.write("".join(line for line in lines if line.startswith("#")))
    writer = csv.DictWriter(stream, reader.fieldnames, lineterminator="\n")
    writer.writeheader()
    writer.writerows(row for row in rows if row is not victim)
PYTHON
expect role_removed 1 "incomplete" "$work/role_removed.csv"

# Mark the nand2 spares used, cluster by cluster in the order above, until
# the free ones leave a register out of reach. A used spare stays in the
# list, so every cluster is still complete.
marked=()
shown=""
for cluster in "${order[@]}"; do
    marked+=("$cluster")
    python3 - "$spares" "$work/nand2_used.csv" "${marked[@]}" <<'PYTHON'
import csv, sys
lines = open(sys.argv[1]).readlines()
reader = csv.DictReader([line for line in lines if not line.startswith("#")])
rows = list(reader)
for row in rows:
    if row["role"] == "nand2" and row["cluster"] in sys.argv[3:]:
        row["use"] = "used"
with open(sys.argv[2], "w", newline="") as stream:
    stream.write("".join(line for line in lines if line.startswith("#")))
    writer = csv.DictWriter(stream, reader.fieldnames, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
PYTHON
    if ! python3 "$check" "$work/nand2_used.csv" "$registers" --limit "$limit" > /dev/null 2>&1; then
        shown=$cluster
        break
    fi
done
if [[ -z $shown ]]; then
    echo "spare_reach test: no nand2 marked used breaks the reach"
    failed=$((failed + 1))
else
    echo "spare_reach test: nand2 marked used in clusters ${marked[*]}"
    expect nand2_used 1 "over the limit\|no free" "$work/nand2_used.csv"
    if grep -q "^spare_reach: used spare_${shown}_nand2 (cluster $shown, role nand2)" "$work/nand2_used.log" \
        && grep -q "Used spares by kind: [^ ]* ${#marked[@]}\." "$work/nand2_used.log"; then
        echo "spare_reach test: nand2_used lists the used spares and counts ${#marked[@]}"
        passed=$((passed + 1))
    else
        echo "spare_reach test: nand2_used does not list or count the used spares"
        failed=$((failed + 1))
    fi
fi

# A use other than free or used is not read.
sed '0,/,free,/s//,spare,/' "$spares" > "$work/bad_use.csv"
expect bad_use 2 "not free or used" "$work/bad_use.csv"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
