#!/usr/bin/env bash
# Release 1.3 faults against both benches

set -u
build=build/tb_r13_fault
jobs=4
faults="r13_density_two r13_center_ignored r13_enable_ignored r13_reset_one"

# list the runs of a log folder that ended in the bench's own BENCH FAIL with errors counted
failing_runs() {
    local log
    for log in "$1"/*.log; do
        if grep -q '^BENCH FAIL' "$log" && grep -Eq ', [1-9][0-9]* errors$' "$log" \
            && ! grep -q 'watchdog: no verdict' "$log"; then
            echo -n "$(basename "$log" .log) "
        fi
    done
}

status=0
for fault in $faults; do
    echo "r13_faults: $fault"

    # fresh release 1.3 sources, then the damage
    rm -f build/r13/src/sources.stamp
    make --no-print-directory r13-sources > /dev/null || exit 1
    if ! "tests/faults/$fault.sh"; then
        status=1
        continue
    fi

    # both benches on the damaged copy
    make --no-print-directory -C tb build DESIGN="$PWD/designs/tumut_eet_r13.json" BUILD="$PWD/$build/top" \
        JOBS=$jobs > /dev/null || exit 1
    make --no-print-directory -f tb/Makefile plane-build PLANE_RTL=build/r13/src/rtl \
        PLANE_BENCH=build/r13/src/tb/tb_eet_plane.sv PLANE_BUILD="$PWD/$build/plane" JOBS=$jobs > /dev/null || exit 1
    rm -rf "$build/$fault"
    python3 tb/run_bench.py --design designs/tumut_eet_r13.json --program "$build/top/obj/Vtb_tumut_eet" \
        --logs "$build/$fault/top" --jobs $jobs | sed 's/^/    top /'
    python3 tb/run_bench.py --design build/r13/plane_bench.json --program "$build/plane/obj/Vtb_eet_plane" \
        --logs "$build/$fault/plane" --jobs $jobs | sed 's/^/    partition /'

    top=$(failing_runs "$build/$fault/top")
    plane=$(failing_runs "$build/$fault/plane")
    echo "r13_faults: $fault fails top bench runs [${top% }], partition bench runs [${plane% }]"
    for log in "$build/$fault"/top/*.log; do
        if grep -q '^BENCH FAIL' "$log"; then
            echo "    $(basename "$log" .log): $(grep -m 1 '^ERROR' "$log")"
        fi
    done
    if [ -z "$top$plane" ]; then
        echo "r13_faults: ERROR no run caught $fault"
        status=1
    fi
done

# leave clean sources behind
rm -f build/r13/src/sources.stamp
make --no-print-directory r13-sources > /dev/null || exit 1
if [ $status -eq 0 ]; then
    echo "r13_faults: every fault failed some run"
else
    echo "r13_faults: FAIL"
fi
exit $status
