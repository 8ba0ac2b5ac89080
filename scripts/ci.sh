#!/bin/bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one step, keep its log, count the result.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$(date +%s)
    echo "ci: $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: PASS ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name: FAIL ($(( $(date +%s) - start )) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Start one step in the background; finish_steps waits for it and counts it.
background=""
background_step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name: $* (in the background)"
    rm -f "build/ci/$name.status"
    (
        start=$(date +%s)
        if "$@" >"$log" 2>&1; then verdict=PASS; else verdict=FAIL; fi
        echo "$verdict $(( $(date +%s) - start ))" > "build/ci/$name.status"
    ) &
    background="$background $name"
}

finish_steps() {
    wait
    local name verdict seconds
    for name in $background; do
        verdict=FAIL
        seconds=0
        [ -s "build/ci/$name.status" ] && read -r verdict seconds < "build/ci/$name.status"
        if [ "$verdict" = PASS ]; then
            passed=$((passed + 1))
            echo "ci: $name: PASS ($seconds s)"
        else
            failed=$((failed + 1))
            failures="$failures $name"
            echo "ci: $name: FAIL ($seconds s), last lines of build/ci/$name.log:"
            tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
        fi
    done
    background=""
}

jobs=${CI_JOBS:-5}

# Partition elaboration at 32, 48 and 64 templates, and at 0, which must fail
step elaborate bash -c 'scripts/elaborate.sh && ! ELABORATE_SIZES=0 scripts/elaborate.sh'

# Release 1.5's sources, which three steps below share
step r15-sources make r15-sources

# Specification and testbench of both levels and of the ECO, side by side
background_step function-top signoff run signoff/tumut_eet.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/function_top
background_step function-eco bash -c "make eco-sources test-eco-bench && signoff run signoff/tumut_eet_eco.toml -j $jobs --only lock,design,bench,coverage,mutants --out build/ci/function_eco"
background_step function-plane bash -c "signoff run signoff/eet_plane.toml -j 3 --only lock,design,bench,coverage,mutants --out build/ci/function_plane && make test-plane-bench"

# Release 1.3's function checks: the patched benches on release 1.3 (all
# pass) and on release 1.2 (the altered runs fail), the cases against the
# patched model and the partition's function checks. The faults run in the
# release sign-off (and by make test-r13-faults).
background_step function-r13 bash -c "make r13-sources check-r13-cases test-r13-bench && signoff run signoff/eet_plane_r13.toml -j $jobs --only lock,design,bench,coverage,mutants --out build/ci/function_r13"

# Release 1.4's function checks: both benches with the line store checker at
# the grade's clocks and at 115 MHz, and the partition's design, bench and
# coverage checks. Its mutants and faults run in the release sign-off (and
# by make test-r14-faults), to keep this run near 20 minutes.
background_step function-r14 bash -c "make r14-sources test-r14-bench && signoff run signoff/eet_plane_r14.toml -j $jobs --only lock,design,bench,coverage --out build/ci/function_r14"

# Release 2.0's function checks at the product's clocks: both benches with
# the line store checker, the locked top bench's runs on the derivative,
# wide and widths failing on release 1.4, and the partition's design,
# bench, coverage and mutant checks on the top bench with the case wide.
background_step function-wide bash -c "make r20-sources test-r20-bench test-r20-locked test-r20-wide-on-r14 && signoff run signoff/eet_plane_wide.toml -j $jobs --only lock,design,bench,coverage,mutants --out build/ci/function_wide"

# Release 1.5's function checks: the locked benches on its RTL, the gated
# clocks' and idle banks' activity with its failing copies, and both
# levels' design, bench, coverage and mutant checks, which count the
# patched lines. The sources are made first, so that the three steps share
# them. Its faults and the output comparison run in the release sign-off
# (make signoff-1.5).
background_step function-r15-bench make test-r15-bench check-r15-cases test-check-r15-cases check-r15-activity test-r15-activity
background_step function-r15-plane signoff run signoff/eet_plane_r15.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/function_r15_plane
background_step function-r15-top signoff run signoff/tumut_eet_r15.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/function_r15_top
finish_steps

# Partition through placement, equivalence and early sign-off
step flow-plane make ci-plane

# Top through placement, floorplan and rule checks, early sign-off
step flow-top make ci-top

# Release 1.1 ECO on the routed top, and the patch generator's failing cases
step layout-eco make layout-eco test-eco-patch

# Release 2.0's partition through placement, the equivalence check and
# early sign-off. The released levels' layouts (releases 1.2 to 1.4), which
# make signoff rebuilds byte for byte with their own checks, leave this run
# to keep it near 20 minutes.
step flow-wide make ci-plane-wide

# Release 1.5's partition through placement, its equivalence check and the
# early sign-off after the tree
step flow-r15 make ci-plane-r15

# Scan shift and reset X checks, and their failing cases
step scan-and-reset make scan-shift-plane scan-shift-top xcheck test-scan-shift test-xcheck

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
