#!/usr/bin/env bash
# Release 2.0 benches on pages beyond their memories

set -u
bench=$1
folder=build/r20/bench_limits
status=0

# expect a run to end in BENCH FAIL with an error that says text
refused() {
    local log=$1 text=$2 what=$3
    if grep -q '^BENCH FAIL' "$log" && grep -q "$text" "$log" && ! grep -q 'watchdog: no verdict' "$log"; then
        echo "bench_limits: $what: BENCH FAIL, as it must: $(grep -m 1 "$text" "$log" | cut -c1-150)"
    else
        echo "bench_limits: ERROR $what: $(grep -E '^BENCH|ERROR' "$log" | head -n 2 | tr '\n' ' ')"
        status=1
    fi
}

rm -rf "$folder"
mkdir -p "$folder/tests/cases"

echo "bench_limits: partition bench, a page of 16,384 pixels"
"$bench/plane/obj/Vtb_eet_plane" +verilator+seed+1 +test=wider_than_image +period_ns=8.695 > "$folder/plane.log" 2>&1
refused "$folder/plane.log" "does not fit the bench's image" "partition page wider than the image"

# The case wide with its last page claimed as 17 lines of 16,376 pixels, whose
# 139,196 pairs run past the 131,072 expected words.
echo "bench_limits: top bench, wide with its last page marked as 17 lines"
cp tests/cases/wide.program.hex "$folder/tests/cases/"
sed 's/^A0000009200C3FF8$/A0000011200C3FF8/' tests/cases/wide.expect.hex > "$folder/tests/cases/wide.expect.hex"
if cmp -s tests/cases/wide.expect.hex "$folder/tests/cases/wide.expect.hex"; then
    echo "bench_limits: ERROR the mark of the last page was not found"
    exit 1
fi
(cd "$folder" && "$OLDPWD/$bench/obj/Vtb_tumut_eet" +verilator+seed+1 +test=wide +period_ns=8.695 > top.log 2>&1)
refused "$folder/top.log" "runs past the bench's" "top page past the expected codes"

if [ $status -eq 0 ]; then
    echo "bench_limits: both benches refused the pages they can't hold"
else
    echo "bench_limits: FAIL"
fi
exit $status
