#!/bin/bash
# The start check on the released DEF and on a copy with one filler moved

set -uo pipefail
def=${1:?give the released routed DEF, its GDS and SHA-256}
gds=${2:?give the GDS}
released=${3:?give the released SHA-256}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

echo "start check test: the released DEF must pass"
if flow/scripts/start_check.sh "$def" "$gds" "$released" "$work/good/6_final.def" > "$work/good.log"; then
    echo "start check test: passed as expected"
else
    echo "start check test: ERROR the released DEF failed"
    status=1
fi

# one filler a site over, as a rebuild with another thread count might give
echo "start check test: a DEF with one filler moved must fail"
awk 'done == 0 && /^    - FILLER_[0-9_]* .* PLACED \( [0-9]+ / { $(NF-4) = $(NF-4) + 480; done = 1 } { print }' "$def" > "$work/moved.def"
if cmp -s "$def" "$work/moved.def"; then
    echo "start check test: ERROR no filler was moved"
    status=1
elif flow/scripts/start_check.sh "$work/moved.def" "$gds" "$released" "$work/bad/6_final.def" > "$work/bad.log"; then
    echo "start check test: ERROR the moved filler passed"
    status=1
elif [ -e "$work/bad/6_final.def" ]; then
    echo "start check test: ERROR the failing check left a copy"
    status=1
else
    grep "FAIL" "$work/bad.log"
    echo "start check test: failed as expected"
fi
[ $status -eq 0 ] && echo "start check test: PASS" || echo "start check test: FAIL"
exit $status
