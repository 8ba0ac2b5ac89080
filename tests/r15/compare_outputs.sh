#!/usr/bin/env bash
# Outputs of releases 1.3 and 1.5, cycle by cycle

set -u
build=build/r15_outputs
jobs=4
trace=tests/r15/output_trace.sv
plane_runs=build/r15/benches/plane.json
sources=fresh
fault=""
case "${1:-}" in
    --fault) fault=${2:?}; new=$fault ;;
    --as-is) sources=as-is; new=${2:-r15_as_is} ;;
    "") new=r15 ;;
    *) echo "usage: $0 [--fault NAME | --as-is [LABEL]]"; exit 2 ;;
esac

# Build both benches on one RTL copy with the trace bound to eet_plane and
# tumut_eet: name, RTL folder, top design. The partition bench is release
# 1.5's copy on both releases, because only it has the run priority.
build_benches() {
    local name=$1 rtl=$2 design=$3
    mkdir -p "$build/$name"
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"].append(sys.argv[2]); json.dump(d, sys.stdout, indent=2)' \
        "$design" $trace > "$build/$name/top.json" || return 1
    make --no-print-directory -C tb build DESIGN="$PWD/$build/$name/top.json" BUILD="$PWD/$build/$name/top" \
        JOBS=$jobs > /dev/null || return 1
    make --no-print-directory -f tb/Makefile plane-build PLANE_RTL="$rtl" \
        PLANE_BENCH="build/r15/src/tb/tb_eet_plane.sv $trace" PLANE_BUILD="$PWD/$build/$name/plane" JOBS=$jobs > /dev/null
}

# Run every run of both benches on one copy, as the sign-off starts them.
# The trace prints after the bench's verdict, so the runner counts every run
# as failed; the verdicts are counted from the logs instead.
run_benches() {
    local name=$1 bench logs
    rm -rf "$build/$name/runs"
    python3 tb/run_bench.py --design "$build/$name/top.json" --program "$build/$name/top/obj/Vtb_tumut_eet" \
        --logs "$build/$name/runs/top" --jobs $jobs > /dev/null
    python3 tb/run_bench.py --design $plane_runs --program "$build/$name/plane/obj/Vtb_eet_plane" \
        --logs "$build/$name/runs/plane" --jobs $jobs > /dev/null
    for bench in top plane; do
        logs=("$build/$name/runs/$bench"/*.log)
        echo "    $name $bench bench: ${#logs[@]} runs, $(grep -l '^BENCH PASS' "${logs[@]}" | wc -l) with BENCH PASS," \
            "$(grep -l '^BENCH FAIL' "${logs[@]}" | wc -l) with BENCH FAIL"
    done
}

if [ ! -f $plane_runs ]; then
    echo "compare_outputs: ERROR $plane_runs is missing (make $plane_runs)"
    exit 2
fi
# Release 1.3's top bench makes release 1.5's runs, whose run isolated_counts
# replays release 1.3's isolated and adds the mismatch counts, which are
# release 1.3's function as well.
r13_design=$build/tumut_eet_r13_runs.json
mkdir -p $build
if ! python3 -c 'import json, sys; a, b = (json.load(open(f)) for f in sys.argv[1:]); a["bench"]["plusargs"] = b["bench"]["plusargs"]; json.dump(a, sys.stdout, indent=2)' \
    designs/tumut_eet_r13.json designs/tumut_eet_r15.json > $r13_design.new; then
    echo "compare_outputs: ERROR no release 1.3 design with release 1.5's top runs"
    exit 2
fi
cmp -s $r13_design.new $r13_design && rm $r13_design.new || mv $r13_design.new $r13_design

# fresh sources, or release 1.5 as it stands
echo "compare_outputs: release 1.3 sources, release 1.5 sources ($sources${fault:+, with $fault})"
rm -f build/r13/src/sources.stamp
[ $sources = fresh ] && rm -f build/r15/src/sources.stamp
make --no-print-directory r13-sources r15-sources > /dev/null || exit 2
if [ -n "$fault" ]; then
    mkdir -p $build
    if ! "tests/faults/$fault.sh" > $build/damage.log 2>&1; then
        sed 's/^/    /' $build/damage.log
        echo "compare_outputs: ERROR $fault did not apply"
        exit 2
    fi
    grep -v '^late_enable:' $build/damage.log
fi

# Release 1.3's runs are kept while its sources, benches, trace and run
# lists are unchanged and its programs are there, which a trace of a
# difference runs again, so that a series of damaged copies builds it once.
r13_sum=$(cat build/r13/src/rtl/*.v build/r13/src/tb/*.sv build/r15/src/tb/tb_eet_plane.sv $trace $r13_design $plane_runs | sha256sum)
if [ -f $build/r13/runs.sum ] && [ "$(cat $build/r13/runs.sum)" = "$r13_sum" ] \
    && [ -x $build/r13/top/obj/Vtb_tumut_eet ] && [ -x $build/r13/plane/obj/Vtb_eet_plane ]; then
    echo "compare_outputs: release 1.3 runs kept from $build/r13/runs"
else
    echo "compare_outputs: building and running both benches on release 1.3"
    rm -f $build/r13/runs.sum
    build_benches r13 build/r13/src/rtl $r13_design || exit 2
    run_benches r13
    echo "$r13_sum" > $build/r13/runs.sum
fi

echo "compare_outputs: building and running both benches on release 1.5 ($new), core clock 8.695 ns, stream clock 7.518 ns"
build_benches "$new" build/r15/src/rtl designs/tumut_eet_r15.json || exit 2
run_benches "$new"

echo "compare_outputs: digests of every output in every core cycle, release 1.3 against release 1.5 ($new)"
status=0
for bench in top plane; do
    python3 tests/r15/compare_runs.py $bench "$build/r13/runs/$bench" "$build/$new/runs/$bench" \
        --names "release 1.3" "release 1.5 ($new)"
    result=$?
    [ $result -gt $status ] && status=$result
done

# leave clean sources behind after a fault
if [ -n "$fault" ]; then
    rm -f build/r15/src/sources.stamp
    make --no-print-directory r15-sources > /dev/null || exit 2
fi
case $status in
    0) echo "compare_outputs: releases 1.3 and 1.5 ($new) give the same outputs in every cycle of every run" ;;
    1) echo "compare_outputs: DIFFERENT, releases 1.3 and 1.5 ($new) give other outputs" ;;
    *) echo "compare_outputs: ERROR, the comparison did not complete" ;;
esac
exit $status
