#!/usr/bin/env bash
# Release 2.0 case checks on damaged cases

set -u
generator=$1
folder=$2
status=0

# expect the check on the named cases in folder to fail (1) or pass (0)
check() {
    local want=$1 names=$2 text=$3 result=0
    make --no-print-directory -f tb/Makefile check-cases GENERATOR="$generator" BUILD="$PWD/$folder/build" \
        CASES="$PWD/$folder/cases" CASE_NAMES="$names" > "$folder/check.log" 2>&1 || result=1
    if [ $result -eq "$want" ]; then
        echo "r20_cases: $text: $(grep '^check-cases:' "$folder/check.log" | tail -n 1), as it must"
    else
        echo "r20_cases: ERROR $text: $(grep '^check-cases:' "$folder/check.log" | tail -n 1)"
        status=1
    fi
}

fresh() {
    rm -rf "$folder/cases"
    mkdir -p "$folder"
    cp -r tests/cases "$folder/cases"
}

echo "r20_cases: clean copy of tests/cases"
fresh
check 0 wide "wide on a clean copy"

# change one code of the widest page, keeping the line's length
echo "r20_cases: one code of the widest page in wide.expect.hex changed"
line=$(grep -n '^A0000009200C3FF8$' "$folder/cases/wide.expect.hex" | cut -d: -f1)
line=$((line + 8188 + 1023 * 4))
sed -i "${line}s/^./$( [ "$(sed -n "${line}p" "$folder/cases/wide.expect.hex" | cut -c1)" = 0 ] && echo 1 || echo 0)/" \
    "$folder/cases/wide.expect.hex"
check 1 wide "wide with a changed code"

# expect the generator to refuse wide once the widest page is damaged by the given function body
refuse() {
    local text=$1 damage=$2
    echo "r20_cases: wide case with $text"
    if python3 - "$generator" "$folder/refused" "$damage" > "$folder/refused.log" 2>&1 <<'PYTHON'
import sys
from pathlib import Path
sys.path.insert(0, str(Path(sys.argv[1]).parent))
import generate_cases as cases
drawn = cases.boundary_images
exec("def damage(images):\n" + sys.argv[3])


def damaged(rng, lines, width):
    images = drawn(rng, lines, width)
    if lines == cases.WIDEST_LINES:
        damage(images)
    return images


cases.boundary_images = damaged
Path(sys.argv[2]).mkdir(parents=True, exist_ok=True)
cases.generate("wide", 64, Path(sys.argv[2]))
PYTHON
    then
        echo "r20_cases: ERROR the generator wrote the case with $text"
        status=1
    else
        echo "r20_cases: the generator refused it, as it must: $(tail -n 1 "$folder/refused.log" | cut -c1-160)"
    fi
}

refuse "the same pixels on both sides of the SRAM boundary" "
    left = 8 * (cases.BANK_WORDS - 1)
    images[:, :, left + 8:left + 16] = images[:, :, left:left + 8]"
refuse "the second SRAM's groups past group 1,024 white in every line" "
    images[:, :, 8 * (cases.BANK_WORDS + 1):] = 0"
refuse "every line's second SRAM groups past group 1,024 those of line 0" "
    images[:, 1:, 8 * (cases.BANK_WORDS + 1):] = images[:, :1, 8 * (cases.BANK_WORDS + 1):]"

if [ $status -eq 0 ]; then
    echo "r20_cases: every damaged input failed"
else
    echo "r20_cases: FAIL"
fi
exit $status
