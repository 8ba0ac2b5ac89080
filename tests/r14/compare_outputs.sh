#!/usr/bin/env bash
# Outputs of releases 1.3 and 1.4, cycle by cycle

set -u
build=build/r14_outputs
jobs=4
periods="7.407 8.695"
digest=tests/r14/output_digest.sv

# Both benches on one RTL copy, with the digest bound to eet_plane and tumut_eet
# in place of the line store checker: name, RTL folder, top design
build_benches() {
    local name=$1 rtl=$2 design=$3
    mkdir -p "$build/$name"
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"] = [f for f in d["bench"]["files"] if "line_store_schedule" not in f] + [sys.argv[2]]; json.dump(d, sys.stdout, indent=2)' \
        "$design" $digest > "$build/$name/top.json"
    make --no-print-directory -C tb build DESIGN="$PWD/$build/$name/top.json" BUILD="$PWD/$build/$name/top" \
        JOBS=$jobs > /dev/null || return 1
    make --no-print-directory -f tb/Makefile plane-build PLANE_RTL="$rtl" \
        PLANE_BENCH="${rtl%/rtl}/tb/tb_eet_plane.sv $digest" PLANE_BUILD="$PWD/$build/$name/plane" JOBS=$jobs > /dev/null
}

# Every run of one bench at one period, as the sign-off starts it: program,
# run list (a design file), log folder, period
run_all() {
    local program=$1 runs=$2 logs=$3 period=$4
    mkdir -p "$logs"
    python3 -c 'import json, sys; [print(n, a) for n, a in json.load(open(sys.argv[1]))["bench"]["plusargs"].items()]' "$runs" \
        | while read -r name words; do
            echo "$program +verilator+seed+1 $words +period_ns=$period > $logs/$name.log 2>&1"
        done | xargs -P $jobs -I {} sh -c {}
}

# Compare the digests and verdicts of two log folders; print one line a run
compare() {
    local bench=$1 old=$2 new=$3 differ=0 runs=0 log name
    for log in "$old"/*.log; do
        name=$(basename "$log" .log)
        runs=$((runs + 1))
        if [ "$(grep -c '^DIGEST .* end$' "$log")" -eq 0 ] || [ ! -f "$new/$name.log" ]; then
            echo "    $bench $name: ERROR no digest"
            differ=$((differ + 1))
        elif cmp -s <(grep -E '^(DIGEST|BENCH)' "$log") <(grep -E '^(DIGEST|BENCH)' "$new/$name.log"); then
            echo "    $bench $name: identical, $(grep -m 1 '^BENCH' "$log"), $(grep -c '^DIGEST' "$log") digests"
        else
            echo "    $bench $name: DIFFERENT"
            diff <(grep -E '^(DIGEST|BENCH)' "$log") <(grep -E '^(DIGEST|BENCH)' "$new/$name.log") | head -4 | sed 's/^/        /'
            differ=$((differ + 1))
        fi
    done
    [ "$runs" -gt 0 ] && [ "$differ" -eq 0 ]
}

for period in $periods; do
    if [ ! -f build/r14/benches/plane_$period.json ]; then
        echo "compare_outputs: ERROR build/r14/benches/plane_$period.json is missing (make test-r14-bench builds it)"
        exit 1
    fi
done

echo "compare_outputs: fresh release 1.3 and 1.4 sources"
rm -f build/r13/src/sources.stamp build/r14/src/sources.stamp
make --no-print-directory r13-sources r14-sources > /dev/null || exit 1

echo "compare_outputs: building both benches on releases 1.3 and 1.4"
build_benches r13 build/r13/src/rtl designs/tumut_eet_r13.json || exit 1
build_benches r14 build/r14/src/rtl designs/tumut_eet_r14.json || exit 1

status=0
for period in $periods; do
    echo "compare_outputs: every run at core clock $period ns"
    for name in r13 r14; do
        python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["clocks"][0]["period_ns"] = float(sys.argv[2]); json.dump(d, sys.stdout)' \
            "$build/$name/top.json" "$period" > "$build/$name/top_$period.json"
        rm -rf "$build/$name/runs/$period"
        run_all "$build/$name/top/obj/Vtb_tumut_eet" "$build/$name/top_$period.json" "$build/$name/runs/$period/top" $period
        run_all "$build/$name/plane/obj/Vtb_eet_plane" build/r14/benches/plane_$period.json \
            "$build/$name/runs/$period/plane" $period
    done
    compare top "$build/r13/runs/$period/top" "$build/r14/runs/$period/top" || status=1
    compare partition "$build/r13/runs/$period/plane" "$build/r14/runs/$period/plane" || status=1
done

# The comparison must see a damaged release 1.4: the read one cycle late.
echo "compare_outputs: the partition bench on release 1.4 with the read one cycle late, which must differ"
tests/faults/r14_read_late.sh > /dev/null || exit 1
make --no-print-directory -f tb/Makefile plane-build PLANE_RTL=build/r14/src/rtl \
    PLANE_BENCH="build/r14/src/tb/tb_eet_plane.sv $digest" PLANE_BUILD="$PWD/$build/late/plane" JOBS=$jobs > /dev/null || exit 1
rm -rf "$build/late/runs"
run_all "$build/late/plane/obj/Vtb_eet_plane" build/r14/benches/plane_7.407.json "$build/late/runs" 7.407
if compare partition "$build/r13/runs/7.407/plane" "$build/late/runs" > "$build/late/compare.txt"; then
    echo "compare_outputs: ERROR no difference found on the damaged copy"
    status=1
else
    echo "compare_outputs: $(grep -c DIFFERENT "$build/late/compare.txt") of 6 partition runs differ on the damaged copy, as they must"
fi

# leave clean sources behind
rm -f build/r14/src/sources.stamp
make --no-print-directory r14-sources > /dev/null || exit 1
if [ $status -eq 0 ]; then
    echo "compare_outputs: releases 1.3 and 1.4 give the same outputs in every run"
else
    echo "compare_outputs: FAIL"
fi
exit $status
