#!/bin/bash
# Hold a metal-only change's start to what was released

set -euo pipefail
start=${1:?give the rebuilt routed DEF, its GDS, the released SHA-256 and the copy to make}
gds=${2:?give the GDS}
released=${3:?give the released SHA-256}
copy=${4:?give the copy to make}

echo "start check: $start against the released $released"
actual=$(sha256sum "$start" | cut -d' ' -f1)
if [ "$actual" != "$released" ]; then
    echo "start check: FAIL, $start is $actual, not the released DEF; the metal change stops here"
    exit 1
fi

# the copy, and the hashes of what it starts from
mkdir -p "$(dirname "$copy")"
cp "$start" "$copy.new"
cp "$gds" "$(dirname "$copy")/6_final.gds"
{ echo "$actual  $(basename "$copy")"; (cd "$(dirname "$copy")" && sha256sum 6_final.gds); } > "$(dirname "$copy")/start.sha256"
mv "$copy.new" "$copy"
cat "$(dirname "$copy")/start.sha256"
echo "start check: PASS, the start is the released DEF"
