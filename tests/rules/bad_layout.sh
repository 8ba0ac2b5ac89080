#!/bin/bash
# Manufacturability report on a broken copy of a real layout
#
# Usage: LAYOUT_EXE=... tests/rules/bad_layout.sh DATABASE
# DATABASE is a placed or routed database of the layout tool. The copy gets a
# Metal5 strap over a reserved track, two abutted cells that need padding and
# a clock trunk on Metal2. The report must fail on it, with every rule's count
# above that of the copy as it was.

set -euo pipefail
source_database=${1:?give the database to copy}
work=build/rules/bad_layout
rm -rf "$work"
mkdir -p "$work"

echo "bad_layout: copying $source_database"
cp "$source_database" "$work/source.odb"

echo "bad_layout: building the bad case"
WORK=$work "$LAYOUT_EXE" -no_init -exit tests/rules/bad_layout.tcl > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "bad_layout: the bad case could not be built"; exit 1; }
grep "^bad_layout:" "$work/build.log"

echo "bad_layout: report on the copy as it was"
source_status=0
RULES_DESIGN=$work/source.odb "$LAYOUT_EXE" -no_init -exit flow/rules/report.tcl > "$work/source.rpt" 2>&1 \
    || source_status=$?
grep -E "^(rule|result) " "$work/source.rpt" || { echo "bad_layout: no report on the copy"; exit 1; }

echo "bad_layout: report on the bad case"
bad_status=0
RULES_DESIGN=$work/bad.odb "$LAYOUT_EXE" -no_init -exit flow/rules/report.tcl > "$work/bad.rpt" 2>&1 \
    || bad_status=$?
grep -E "^(rule|result|offender) " "$work/bad.rpt" | head -12 || { echo "bad_layout: no report on the bad case"; exit 1; }

# Every rule must count more on the bad case, and the report must exit non-zero.
failed=0
for rule in clock_layers cell_padding reserved_tracks; do
    before=$(awk -v rule=$rule '$1 == "rule" && $2 == rule { print $6 }' "$work/source.rpt")
    after=$(awk -v rule=$rule '$1 == "rule" && $2 == rule { print $6 }' "$work/bad.rpt")
    if [[ -z "$before" || -z "$after" || "$after" -le "$before" ]]; then
        echo "bad_layout: $rule not caught (${before:-none} before, ${after:-none} after)"
        failed=1
    else
        echo "bad_layout: $rule caught ($before before, $after after)"
    fi
done
if [[ $bad_status -eq 0 ]]; then
    echo "bad_layout: the report exited 0 on the bad case"
    failed=1
fi
echo "bad_layout: report exit status $source_status on the copy, $bad_status on the bad case"

if [[ $failed -eq 0 ]]; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
fi
exit $failed
