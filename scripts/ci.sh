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

jobs=${CI_JOBS:-8}

# Partition elaboration at 32, 48 and 64 templates, and at 0, which must fail
step elaborate bash -c 'scripts/elaborate.sh && ! ELABORATE_SIZES=0 scripts/elaborate.sh'

# Specification and testbench, both levels
step function-top signoff run signoff/tumut_eet.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/function_top
step function-plane signoff run signoff/eet_plane.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/function_plane

# Partition bench at its own ports, on the RTL and on its failing copy
step plane-bench make test-plane-bench

# Release 1.1 ECO: its function checks on the patched copies
step function-eco bash -c "make eco-sources test-eco-bench && signoff run signoff/tumut_eet_eco.toml -j $jobs --only lock,design,bench,coverage,mutants --out build/ci/function_eco"

# Partition through placement, equivalence and early sign-off
step flow-plane make ci-plane

# Top through placement, floorplan and rule checks, early sign-off
step flow-top make ci-top

# Release 1.1 ECO on the routed top, and the patch generator's failing cases
step layout-eco make layout-eco test-eco-patch

# Scan shift and reset X checks, and their failing cases
step scan-and-reset make scan-shift-plane scan-shift-top xcheck test-scan-shift test-xcheck

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
