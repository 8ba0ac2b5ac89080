#!/bin/bash
# Reserved track check on good and bad abstracts

set -uo pipefail
abstract=${1:?give a hand-off LEF written with the reserved tracks open, and optionally its routed database}
tech_lef=${TECH_LEF:-${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}/lef/sg13g2_tech.lef}
check=flow/checks/abstract_tracks.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# Run the check on one case and compare its exit status.
expect() {
    local name=$1 status=$2 lef=$3 actual=0
    echo "abstract_tracks test: $name"
    python3 "$check" "$lef" "$tech_lef" > "$work/$name.log" 2>&1 || actual=$?
    grep -E "^abstract_tracks: (PASS|FAIL|ERROR)" "$work/$name.log"
    if [[ $actual -eq $status ]]; then
        echo "abstract_tracks test: $name exited $actual as expected"
        passed=$((passed + 1))
    else
        echo "abstract_tracks test: $name exited $actual, expected $status"
        sed -n 1,20p "$work/$name.log"
        failed=$((failed + 1))
    fi
}

expect open_tracks 0 "$abstract"

# Cover the whole outline on Metal5, as the layout tool's bloated abstract does.
awk '$1 == "SIZE" { width = $2; height = $4 }
     { print }
     $1 == "OBS" { printf "    LAYER Metal5 ;\n     RECT  0 0 %s %s ;\n", width, height }' \
    "$abstract" > "$work/bloated.lef"
expect bloated 1 "$work/bloated.lef"

# Move the first Metal5 pin shape onto the track at y = 1.68 um.
awk '$1 == "PIN" { in_pin = 1 }
     $1 == "OBS" { in_pin = 0 }
     $1 == "LAYER" { metal5 = in_pin && $2 == "Metal5" }
     $1 == "RECT" && metal5 && !moved { print "        RECT  0 1.58 1 1.78 ;"; moved = 1; next }
     { print }' \
    "$abstract" > "$work/pin_on_track.lef"
if cmp -s "$abstract" "$work/pin_on_track.lef"; then
    echo "abstract_tracks test: $abstract has no Metal5 pin to move"
    failed=$((failed + 1))
else
    expect pin_on_track 1 "$work/pin_on_track.lef"
fi

# Unreadable inputs must fail too.
awk '{ print } $1 == "OBS" { print "    LAYER Metal5 ;\n     POLYGON  0 0 1 0 1 1 ;" }' "$abstract" > "$work/polygon.lef"
expect polygon 2 "$work/polygon.lef"
: > "$work/empty.lef"
expect empty 2 "$work/empty.lef"
expect missing 2 "$work/missing.lef"

# With a routed database, the abstract writer must refuse a Metal5 pin on a
# reserved track. The pin is added in memory only.
database=${2:-}
if [[ -n $database ]]; then
    echo "abstract_tracks test: pin_on_band, writer on $database"
    cat > "$work/pin_on_band.tcl" <<'TCL'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal5]
set scale [$block getDbUnitsPerMicron]

# Add a pin shape on the track at y = 1.68 um to the first Metal5 pin.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer && ![info exists moved]} { set moved $bterm }
        }
    }
}
set bpin [odb::dbBPin_create $moved]
odb::dbBox_create $bpin $layer 0 [expr {round(1.58 * $scale)}] $scale [expr {round(1.78 * $scale)}]
$bpin setPlacementStatus PLACED
puts "pin_on_band: [$moved getName] given a Metal5 shape on y = 1.68"

set abstract_lef $::env(WORK)/pin_on_band.lef
source flow/scripts/abstract.tcl
TCL
    status=0
    DATABASE=$database WORK=$work "${LAYOUT_EXE:?give the layout tool in LAYOUT_EXE}" -no_init -threads "${THREADS:-6}" -exit "$work/pin_on_band.tcl" \
        > "$work/pin_on_band.log" 2>&1 || status=$?
    grep -E "^(pin_on_band|abstract):|Error" "$work/pin_on_band.log"
    if [[ $status -ne 0 ]] && grep -q "pin shapes on Metal5 lie on reserved bands" "$work/pin_on_band.log"; then
        echo "abstract_tracks test: pin_on_band refused, exit $status"
        passed=$((passed + 1))
    else
        echo "abstract_tracks test: pin_on_band not refused, exit $status"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
