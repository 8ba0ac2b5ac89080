#!/bin/bash
# Floorplan check of the wide-format partition on a broken copy
#
# Usage: LAYOUT_EXE=... tests/checks/bad_floorplan_wide.sh DATABASE
# DATABASE is the routed release 2.0 partition. The copy gets a register
# beside an SRAM, which the per-SRAM keep-out must catch, and the check run
# as if three SRAMs were expected must fail on the two that stand there.

set -euo pipefail
source_database=${1:?give the routed wide partition database}
work=build/eet_plane_wide/bad_floorplan
rm -rf "$work"
mkdir -p "$work"
cp "$source_database" "$work/source.odb"
export FLOORPLAN_SRAM=RM_IHPSG13_1P_1024x64_c2_bm_bist FLOORPLAN_SRAM_COUNT=2 FLOORPLAN_KEEPOUT=macros

echo "bad_floorplan_wide: building the bad case"
WORK=$work "$LAYOUT_EXE" -no_init -exit tests/checks/bad_floorplan_wide.tcl > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "bad_floorplan_wide: the bad case could not be built"; exit 1; }
grep "^bad_floorplan_wide:" "$work/build.log"

echo "bad_floorplan_wide: check on the copy as it was"
CHECK_DESIGN=$work/source.odb "$LAYOUT_EXE" -no_init -exit flow/checks/floorplan.tcl > "$work/source.rpt" 2>&1 \
    || { grep -E "^(check|result)" "$work/source.rpt"; echo "bad_floorplan_wide: the copy as it was failed"; exit 1; }
grep -E "^check (macro_orientation|keepout)" "$work/source.rpt"

echo "bad_floorplan_wide: check on the register beside an SRAM"
if CHECK_DESIGN=$work/bad.odb "$LAYOUT_EXE" -no_init -exit flow/checks/floorplan.tcl > "$work/bad.rpt" 2>&1; then
    echo "bad_floorplan_wide: FAIL, the check passed the register beside an SRAM"; exit 1
fi
grep -q "^check keepout FAIL" "$work/bad.rpt" || { echo "bad_floorplan_wide: FAIL, no keep-out failure"; exit 1; }
grep -E "^check keepout|lies in the keep-out" "$work/bad.rpt" | head -3

echo "bad_floorplan_wide: check expecting three SRAMs"
if FLOORPLAN_SRAM_COUNT=3 CHECK_DESIGN=$work/source.odb "$LAYOUT_EXE" -no_init -exit flow/checks/floorplan.tcl \
    > "$work/count.rpt" 2>&1; then
    echo "bad_floorplan_wide: FAIL, the check passed two SRAMs where three were expected"; exit 1
fi
grep -E "^check macro_orientation" "$work/count.rpt"
echo "bad_floorplan_wide: PASS, both broken cases failed"
