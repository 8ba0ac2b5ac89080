#!/bin/bash
# Power estimates on the flow's databases of one level

set -uo pipefail
run=${1:?give the sign-off power run, the results folder of the flow and the output folder}
results=${2:?give the results folder of the flow}
out=${3:?give the output folder}
: "${LAYOUT_EXE:?give the layout tool}" "${POWER_EXE:?give OpenROAD}" "${PLATFORM_DIR:?give the platform}"
: "${POWER_LIBS:?give the Liberty files}" "${LEFS:?give the LEF files}"
stages=${STAGES:-$results}
script=flow/checks/power_estimate.tcl

rm -rf "$out"
mkdir -p "$out"
if [[ ! -s $results/6_final.odb ]]; then
    echo "power estimate: FAIL, no $results/6_final.odb"
    exit 1
fi

# estimate NAME, DATABASE, PARASITICS: the layout tool's own figure on the
# database, then OpenROAD's on the DEF that it writes
estimate() {
    local name=$1 database=$2 parasitics=$3
    echo "power estimate: $name, $parasitics parasitics on $database"
    DESIGN=$database EXPORT=$out/$name PARASITICS=$parasitics RESULT=$out/${name}_layout.tsv \
        PORTS_SDC=$run/power/ports.sdc ACTIVITY=$run/activity/activity.tcl \
        "$LAYOUT_EXE" -no_init -threads 1 -exit "$script" > "$out/${name}_layout.log" 2>&1
    if ! grep -q "^power estimate: .* mW" "$out/${name}_layout.log"; then
        tail -5 "$out/${name}_layout.log"
        echo "power estimate: FAIL, the layout tool's session on $database"
        exit 1
    fi
    DESIGN=$out/$name.def PARASITICS=$parasitics RESULT=$out/$name.tsv \
        PORTS_SDC=$run/power/ports.sdc ACTIVITY=$run/activity/activity.tcl \
        "$POWER_EXE" -no_init -threads 1 -exit "$script" > "$out/$name.log" 2>&1
    if ! grep -q "^power estimate: .* mW" "$out/$name.log"; then
        tail -5 "$out/$name.log"
        echo "power estimate: FAIL, the OpenROAD session on $out/$name.def"
        exit 1
    fi
    grep -h "^power estimate: .* mW" "$out/${name}_layout.log" "$out/$name.log"
}

for stage in 3_place 4_cts 5_1_grt; do
    if [[ ! -s $stages/$stage.odb ]]; then
        echo "power estimate: no $stages/$stage.odb, not estimated"
        continue
    fi
    parasitics=placement
    [[ $stage == 5_1_grt ]] && parasitics=global_routing
    estimate "$stage" "$stages/$stage.odb" "$parasitics"
done
estimate 6_final "$results/6_final.odb" placement
if [[ -s $results/6_final.spef ]]; then
    estimate 6_final_spef "$results/6_final.odb" "spef=$results/6_final.spef"
else
    echo "power estimate: no $results/6_final.spef, the flow's extraction not estimated"
fi
echo "power estimate: written to $out"
