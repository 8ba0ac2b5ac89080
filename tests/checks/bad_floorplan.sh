#!/bin/bash
# Floorplan check on a broken copy of the placed top
#
# Usage: LAYOUT_EXE=... tests/checks/bad_floorplan.sh DATABASE
# DATABASE is the top's placed database. The copy gets a mirrored partition,
# a channel wider than 40 um, a cell in a partition's halo, an output pin on
# the wrong edge and layer and a wide TopMetal2 line too near a strap. The
# check must fail on each of these.

set -euo pipefail
source_database=${1:?give the placed top database to copy}
work=build/tumut_eet/bad_floorplan
rm -rf "$work"
mkdir -p "$work"

echo "bad_floorplan: copying $source_database"
cp "$source_database" "$work/source.odb"

echo "bad_floorplan: building the bad case"
WORK=$work "$LAYOUT_EXE" -no_init -exit tests/checks/bad_floorplan.tcl > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "bad_floorplan: the bad case could not be built"; exit 1; }
grep "^bad_floorplan:" "$work/build.log"

echo "bad_floorplan: check on the copy as it was"
source_status=0
CHECK_DESIGN=$work/source.odb "$LAYOUT_EXE" -no_init -exit flow/checks/floorplan.tcl > "$work/source.rpt" 2>&1 \
    || source_status=$?
grep -E "^(check|result) " "$work/source.rpt" || { echo "bad_floorplan: no report on the copy"; exit 1; }

echo "bad_floorplan: check on the bad case"
bad_status=0
CHECK_DESIGN=$work/bad.odb "$LAYOUT_EXE" -no_init -exit flow/checks/floorplan.tcl > "$work/bad.rpt" 2>&1 \
    || bad_status=$?
grep -E "^(check|result|  )" "$work/bad.rpt" || { echo "bad_floorplan: no report on the bad case"; exit 1; }

# Each broken item must fail, and the check must exit non-zero.
failed=0
for check in macro_orientation channels keepout pins topmetal2_spacing; do
    if grep -q "^check $check FAIL" "$work/bad.rpt"; then
        echo "bad_floorplan: $check caught"
    else
        echo "bad_floorplan: $check not caught"
        failed=1
    fi
done
if [[ $bad_status -eq 0 ]]; then
    echo "bad_floorplan: the check exited 0 on the bad case"
    failed=1
fi
echo "bad_floorplan: check exit status $source_status on the copy, $bad_status on the bad case"

if [[ $failed -eq 0 ]]; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
fi
exit $failed
