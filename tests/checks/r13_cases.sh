#!/usr/bin/env bash
# Release 1.3 case checks on damaged cases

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
        echo "r13_cases: $text: $(grep '^check-cases:' "$folder/check.log" | tail -n 1), as it must"
    else
        echo "r13_cases: ERROR $text: $(grep '^check-cases:' "$folder/check.log" | tail -n 1)"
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

echo "r13_cases: clean copy of tests/cases"
fresh
check 0 isolated "isolated on a clean copy"

echo "r13_cases: one code of isolated.expect.hex changed"
damage isolated.expect.hex
check 1 isolated "isolated with a changed code"

echo "r13_cases: one code of codes.expect.hex, a release 1.2 case, changed"
fresh
damage codes.expect.hex
check 1 codes "codes with a changed code"

echo "r13_cases: isolated.expect.hex missing"
fresh
rm "$folder/cases/isolated.expect.hex"
check 1 isolated "isolated with no expect file"

# The generator must refuse the case where the page lacks the dots on odd columns.
echo "r13_cases: isolated case without its dots on odd columns"
if python3 - "$generator" "$folder/refused" > "$folder/refused.log" 2>&1 <<'PYTHON'
import sys
from pathlib import Path
sys.path.insert(0, str(Path(sys.argv[1]).parent))
import generate_cases as cases
drawn = cases.dot_page


def even_only(*arguments):
    images = drawn(*arguments)
    images[:, :, 1::2] = 0
    return images


cases.dot_page = even_only
Path(sys.argv[2]).mkdir(parents=True, exist_ok=True)
cases.generate("isolated", 64, Path(sys.argv[2]))
PYTHON
then
    echo "r13_cases: ERROR the generator wrote the case without its odd dots"
    status=1
else
    echo "r13_cases: the generator refused it, as it must: $(tail -n 1 "$folder/refused.log" | cut -c1-160)"
fi

if [ $status -eq 0 ]; then
    echo "r13_cases: every damaged input failed"
else
    echo "r13_cases: FAIL"
fi
exit $status
