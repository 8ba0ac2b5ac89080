#!/usr/bin/env bash
# Release 2.0 faults against both benches

set -u
build=build/tb_r20_fault
jobs=4
period=8.695
stream=7.518
faults="r20_bank_boundary r20_old_limit r20_narrow_read_ahead r20_capture_early r20_access_between r20_bank1_bit"
top_runs=build/r20/benches/top.json
plane_runs=build/r20/benches/plane.json
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

for runs in "$top_runs" "$plane_runs"; do
    if [ ! -f "$runs" ]; then
        echo "r20_faults: ERROR $runs is missing (make $runs)"
        exit 1
    fi
done

status=0
for fault in $faults; do
    echo "r20_faults: $fault"

    # fresh release 2.0 sources, then the damage
    rm -f build/r20/src/sources.stamp
    make --no-print-directory r20-sources > /dev/null || exit 1
    if ! "tests/faults/$fault.sh"; then
        status=1
        continue
    fi

    # both benches, with the line store checker, on the damaged copy
    echo "r20_faults: building both benches"
    make --no-print-directory -C tb build DESIGN="$PWD/$top_runs" BUILD="$PWD/$build/top" KIT_MODELS="$models" \
        JOBS=$jobs > /dev/null || exit 1
    make --no-print-directory -f tb/Makefile plane-build PLANE_RTL=build/r20/src/rtl \
        PLANE_BENCH="build/r20/src/tb/tb_eet_plane.sv tb/line_store_schedule.sv" PLANE_DESIGN="$PWD/designs/eet_plane_wide.json" \
        PLANE_BUILD="$PWD/$build/plane" KIT_MODELS="$models" JOBS=$jobs > /dev/null || exit 1
    rm -rf "${build:?}/$fault"
    echo "r20_faults: running both benches at core clock $period ns"
    python3 tb/run_bench.py --design "$top_runs" --program "$build/top/obj/Vtb_tumut_eet" \
        --logs "$build/$fault/top" --jobs $jobs | tail -n 1 | sed 's/^/    top bench: /'
    python3 tb/run_bench.py --design "$plane_runs" --program "$build/plane/obj/Vtb_eet_plane" \
        --logs "$build/$fault/plane" --jobs $jobs | tail -n 1 | sed 's/^/    partition bench: /'

    # The judge must reject the runs, and some run must fail with the bench's
    # BENCH FAIL or the checker's $error.
    echo "r20_faults: verdicts"
    rejected=0
    tb/judge_clock.sh top "$build/$fault/top" 12 $period $stream 4 yes > "$build/$fault/top.verdicts" || rejected=$((rejected + 1))
    tb/judge_clock.sh partition "$build/$fault/plane" 6 $period none 1 no > "$build/$fault/plane.verdicts" \
        || rejected=$((rejected + 1))
    grep -hv '^      ' "$build/$fault/top.verdicts" "$build/$fault/plane.verdicts" | sed 's/^/    /'
    caught=""
    for kind in ASSERTION FAIL; do
        top=$(awk -v kind=$kind '$2 == "top" && $3 == kind { printf "%s ", $1 }' "$build/$fault/top.verdicts")
        plane=$(awk -v kind=$kind '$2 == "partition" && $3 == kind { printf "%s ", $1 }' "$build/$fault/plane.verdicts")
        echo "r20_faults: $fault, $kind in top runs [${top% }], partition runs [${plane% }]"
        caught="$caught$top$plane"
    done
    if [ "$rejected" -eq 0 ]; then
        echo "r20_faults: ERROR the judge passed both benches on $fault"
        status=1
    fi
    grep -h -m 1 'Assertion failed' "$build/$fault"/top/*.log "$build/$fault"/plane/*.log | head -n 1 \
        | sed 's/.*u_line_store_schedule: /    first assertion: /'
    grep -h -m 1 '^ERROR' "$build/$fault"/top/*.log "$build/$fault"/plane/*.log | head -n 1 | sed 's/^/    first bench error: /'
    if [ -z "$caught" ]; then
        echo "r20_faults: ERROR no run caught $fault with a verdict"
        status=1
    fi
done

# leave clean sources behind
rm -f build/r20/src/sources.stamp
make --no-print-directory r20-sources > /dev/null || exit 1
if [ $status -eq 0 ]; then
    echo "r20_faults: every fault failed some run with a verdict"
else
    echo "r20_faults: FAIL"
fi
exit $status
