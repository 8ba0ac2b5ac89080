#!/bin/bash
# GDS layer comparison on good and broken copies

set -uo pipefail
gds=${1:?give a routed GDS, its DEF, the KLayout technology and the cell GDS files}
def=${2:?give the DEF of the GDS}
technology=${3:?give the KLayout technology file of the GDS merge}
shift 3
cells="$*"
[[ -n $cells ]] || { echo "gds_xor test: give the cell GDS files"; exit 1; }
python=${PYTHON_EXE:-python3}
check=flow/checks/gds_xor.py
allowed=Via1,Metal2,Via2,Metal3,Via3,Metal4
work=build/xor/test
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
top=$("$python" -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); print(layout.top_cell().name)" "$gds") \
    || { echo "gds_xor test: cannot read $gds"; exit 1; }

passed=0
failed=0

# Compare the GDS with a copy and check the exit status and the reason.
expect() {
    local name=$1 status=$2 reason=$3 copy=$4 allow=${5:-$allowed} actual=0
    echo "gds_xor test: $name"
    "$python" "$check" "$gds" "$copy" --allow "$allow" --csv "$work/$name.csv" > "$work/$name.log" 2>&1 || actual=$?
    grep "^gds_xor: ERROR" "$work/$name.log" | head -3
    grep -E "^gds_xor: (read|compared|PASS|FAIL)" "$work/$name.log"
    if [[ $actual -eq $status ]] && grep -q -- "$reason" "$work/$name.log"; then
        echo "gds_xor test: $name exited $actual as expected"
        passed=$((passed + 1))
    else
        echo "gds_xor test: $name exited $actual, expected $status with '$reason'"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# Edit a copy of the GDS: move one top-cell shape or label of a layer by
# one 5 nm grid step, add a shape on a layer without a name, or rename the top.
edit() {
    "$python" - "$gds" "$@" <<'PYTHON'
import sys
import klayout.db as db

source, target, action = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Move a wire across its length, since its ends often lie under other shapes
# of the layer and a move along it can leave the merged mask as it was.
if action in ("shape", "label"):
    layer, datatype = (int(number) for number in sys.argv[4].split("/"))
    shapes = top.shapes(layout.find_layer(layer, datatype))
    wanted = (lambda shape: shape.is_text()) if action == "label" else \
        (lambda shape: shape.is_box() or shape.is_polygon() or shape.is_path())
    shape = next(shape for shape in shapes.each() if wanted(shape))
    box = shape.bbox()
    step = db.Trans(0, 5) if box.width() > box.height() else db.Trans(5, 0)
    move = step.disp.to_dtype(layout.dbu)
    print(f"gds_xor test: {action} on {layer}/{datatype} at {box.to_dtype(layout.dbu)} moved by ({move.x:g}, {move.y:g}) um")
    shape.transform(step)
elif action == "unnamed":
    top.shapes(layout.layer(255, 0)).insert(db.Box(0, 0, 1000, 1000))
    print("gds_xor test: box on 255/0 added")
elif action == "rename":
    top.name = top.name + "_renamed"
    print(f"gds_xor test: top cell renamed {top.name}")
layout.write(target)
PYTHON
}

expect itself 0 "^gds_xor: PASS changed none$" "$gds"

# The GDS merge run again on the same DEF gives a file that differs only in
# the dates of its header.
echo "gds_xor test: merging $def again"
klayout -zz -rd design_name="$top" -rd in_def="$def" -rd in_files="$cells" -rd seal_file= \
    -rd out_file="$work/merged_again.gds" -rd tech_file="$technology" -rd layer_map= \
    -r "${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py" > "$work/merged_again_merge.log" 2>&1 \
    || { tail -5 "$work/merged_again_merge.log"; echo "gds_xor test: merge failed"; }
"$python" - "$gds" "$work/merged_again.gds" <<'PYTHON'
import sys

# blank the dates of the library and structure headers (BGNLIB, BGNSTR)
def records(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        if data[position + 2] in (0x01, 0x05):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return data

old, new = (records(path) for path in sys.argv[1:3])
print(f"gds_xor test: merged again {'equal to' if old == new else 'different from'} the original apart from dates")
PYTHON
expect merged_again 0 "^gds_xor: PASS changed none$" "$work/merged_again.gds"

edit "$work/metal5_moved.gds" shape 67/0
expect metal5_moved 1 "^gds_xor: ERROR Metal5.drawing 67/0 changed" "$work/metal5_moved.gds"

edit "$work/metal3_moved.gds" shape 30/0
expect metal3_moved 0 "^gds_xor: PASS changed Metal3.drawing$" "$work/metal3_moved.gds"
expect metal3_kept 1 "^gds_xor: ERROR Metal3.drawing 30/0 changed" "$work/metal3_moved.gds" Metal2

edit "$work/label_moved.gds" label 67/25
expect label_moved 1 "^gds_xor: ERROR Metal5.text 67/25 changed: 0 shapes, 0.0000 um2, 2 labels" "$work/label_moved.gds"

edit "$work/unnamed_layer.gds" unnamed
expect unnamed_layer 1 "^gds_xor: ERROR 255/0 has no name" "$work/unnamed_layer.gds"

edit "$work/top_renamed.gds" rename
expect top_renamed 1 "^gds_xor: ERROR top cell ${top}_renamed" "$work/top_renamed.gds"

head -c 100000 "$gds" > "$work/truncated.gds"
expect truncated 1 "^gds_xor: ERROR cannot read" "$work/truncated.gds"

expect missing 1 "^gds_xor: ERROR no file" "$work/missing.gds"
expect unknown_layer 1 "^gds_xor: ERROR no layer Metal9" "$gds" "Metal3,Metal9"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
