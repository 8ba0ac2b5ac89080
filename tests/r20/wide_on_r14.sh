#!/usr/bin/env bash
# Release 2.0 runs on release 1.4

set -u
build=build/tb_r20_on_r14
jobs=4
period=8.695
top_runs="wide"
plane_runs="widths"
mkdir -p "$build"

# The release 2.0 benches, without the checker, on the release 1.4 RTL: the
# top's design with the patched bench, the partition's with the patched
# partition bench.
echo "wide_on_r14: bench descriptions in $build"
python3 - designs/tumut_eet_r14.json designs/eet_plane_r14.json "$build" $period "$top_runs" "$plane_runs" <<'PYTHON' || exit 1
import json, sys
top, plane, folder, period, top_runs, plane_runs = sys.argv[1:]
design = json.load(open(top))
design["clocks"][0]["period_ns"] = float(period)
design["bench"]["files"] = ["build/r20/src/tb/tb_tumut_eet.sv"]
design["bench"]["plusargs"] = {name: f"+test={name}" for name in top_runs.split()}
json.dump(design, open(f"{folder}/top.json", "w"), indent=2)
design = json.load(open(plane))
design["clocks"][0]["period_ns"] = float(period)
design["bench"] = dict(top="tb_eet_plane", plusargs={name: f"+test={name}" for name in plane_runs.split()})
json.dump(design, open(f"{folder}/plane.json", "w"), indent=2)
PYTHON

echo "wide_on_r14: building the top bench on release 1.4"
make --no-print-directory -C tb build DESIGN="$PWD/$build/top.json" BUILD="$PWD/$build/top" JOBS=$jobs > /dev/null || exit 1
echo "wide_on_r14: building the partition bench on release 1.4"
make --no-print-directory -f tb/Makefile plane-build PLANE_RTL=build/r14/src/rtl PLANE_BENCH=build/r20/src/tb/tb_eet_plane.sv \
    PLANE_DESIGN="$PWD/designs/eet_plane_r14.json" PLANE_BUILD="$PWD/$build/plane" JOBS=$jobs > /dev/null || exit 1

rm -rf "$build/runs"
echo "wide_on_r14: top runs [$top_runs], partition runs [$plane_runs] at core clock $period ns"
python3 tb/run_bench.py --design "$build/top.json" --program "$build/top/obj/Vtb_tumut_eet" --logs "$build/runs" \
    --jobs $jobs | sed 's/^/    top bench: /'
python3 tb/run_bench.py --design "$build/plane.json" --program "$build/plane/obj/Vtb_eet_plane" --logs "$build/runs" \
    --jobs $jobs | sed 's/^/    partition bench: /'

# Each run must end in the bench's own BENCH FAIL with an error count. A
# missing log, a crash or the watchdog is no verdict.
status=0
for name in $top_runs $plane_runs; do
    log=$build/runs/$name.log
    if [ ! -s "$log" ]; then
        verdict="no log"
    elif grep -q 'watchdog: no verdict' "$log"; then
        verdict=watchdog
    elif grep -q '%Error' "$log"; then
        verdict=crash
    elif grep -q '^BENCH FAIL' "$log" && grep -Eq ', [1-9][0-9]* errors$' "$log"; then
        verdict="FAIL ($(grep -Eo '[0-9]+ errors$' "$log"))"
    elif grep -q '^BENCH PASS' "$log"; then
        verdict=PASS
    else
        verdict="no verdict"
    fi
    case $verdict in
        FAIL*) echo "  $name: $verdict on release 1.4, as it must";;
        *) echo "  $name: ERROR $verdict on release 1.4, where it must fail"; status=1;;
    esac
    grep -m 3 '^ERROR' "$log" | sed 's/^/      /'
done

if [ $status -eq 0 ]; then
    echo "wide_on_r14: every changed run failed on release 1.4 with the bench's verdict"
else
    echo "wide_on_r14: FAIL"
fi
exit $status
