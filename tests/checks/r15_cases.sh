#!/usr/bin/env bash
# Release 1.5 case checks on damaged cases and a refused drawing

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
        echo "r15_cases: $text: $(grep '^check-cases:' "$folder/check.log" | tail -n 1), as it must"
    else
        echo "r15_cases: ERROR $text: $(grep '^check-cases:' "$folder/check.log" | tail -n 1)"
        status=1
    fi
}

# change the last code of the first page, keeping the line's length
damage() {
    local file=$folder/cases/$1 line
    line=$(grep -n '^A0' "$file" | head -n 1 | cut -d: -f1)
    line=$((line + 1))
    sed -i "${line}s/.\$/$( [ "$(sed -n "${line}p" "$file" | tail -c 2)" = 0 ] && echo 1 || echo 0)/" "$file"
}

fresh() {
    rm -rf "$folder/cases"
    mkdir -p "$folder"
    cp -r tests/cases "$folder/cases"
}

echo "r15_cases: clean copy of tests/cases"
fresh
check 0 isolated_counts "isolated_counts on a clean copy"

echo "r15_cases: one code of isolated_counts.expect.hex changed"
damage isolated_counts.expect.hex
check 1 isolated_counts "isolated_counts with a changed code"

echo "r15_cases: isolated_counts.program.hex missing"
fresh
rm "$folder/cases/isolated_counts.program.hex"
check 1 isolated_counts "isolated_counts with no program file"

# The generator must refuse the case where a pair of templates gets no near tie.
echo "r15_cases: isolated_counts case without a near tie for one pair of templates"
if python3 - "$generator" "$folder/refused" > "$folder/refused.log" 2>&1 <<'PYTHON'
import sys
from pathlib import Path
sys.path.insert(0, str(Path(sys.argv[1]).parent))
import generate_cases as cases
drawn = cases.near_tie_window


def without_first(rng, first, second, enabled):
    return None if (first, second) == (0, 4) else drawn(rng, first, second, enabled)


cases.near_tie_window = without_first
Path(sys.argv[2]).mkdir(parents=True, exist_ok=True)
cases.generate("isolated_counts", 64, Path(sys.argv[2]))
PYTHON
then
    echo "r15_cases: ERROR the generator wrote the case without the near tie of templates 0 and 4"
    status=1
else
    echo "r15_cases: the generator refused it, as it must: $(tail -n 1 "$folder/refused.log" | cut -c1-160)"
fi

if [ $status -eq 0 ]; then
    echo "r15_cases: every damaged input failed"
else
    echo "r15_cases: FAIL"
fi
exit $status
