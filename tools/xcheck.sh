#!/bin/bash
# Control outputs after reset, in four states
#
# Usage: tools/xcheck.sh [-o DIR] [-s SEED] plane RTL_FOLDER|NETLIST
#        tools/xcheck.sh [-o DIR] [-s SEED] top RTL_FOLDER|NETLIST PARTITION_NETLIST

set -u -o pipefail

out=""
seed=${SEED:-1}
while getopts "o:s:" option; do
    case $option in
        o) out=$OPTARG ;;
        s) seed=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
level=${1:-}
shift || true

case $level in
    plane) define="" ;;
    top) define="-DXCHECK_TOP" ;;
    *) echo "xcheck: ERROR give plane or top, then the RTL folder or the netlists"; exit 2 ;;
esac
out=${out:-build/dft/xcheck_$level}
beats=tests/cases/workload.program.hex

# collect the sources: an RTL folder, or the netlists
sources=()
if [ $# -ge 1 ] && [ -d "$1" ]; then
    kind="RTL in $1"
    sources=($(ls "$1"/*.v 2> /dev/null))
    if [ ${#sources[@]} -eq 0 ]; then
        echo "xcheck: ERROR no Verilog in $1"
        exit 1
    fi
else
    kind="netlists $*"
    count=$([ $level = top ] && echo 2 || echo 1)
    if [ $# -ne $count ]; then
        echo "xcheck: ERROR the $level netlist check takes $count netlists, $# given"
        exit 1
    fi
    for netlist in "$@"; do
        if [ ! -s "$netlist" ]; then
            echo "xcheck: ERROR no netlist $netlist"
            exit 1
        fi
        sources+=("$netlist")
    done
fi

# check the kit's models and the beats
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# the wide-format derivative names its 1024x64 in SRAM
macro=${SRAM:-RM_IHPSG13_1P_512x64_c2_bm_bist}
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram/$macro.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $models $beats; do
    if [ ! -s $file ]; then
        echo "xcheck: ERROR no file $file"
        exit 1
    fi
done
command -v poppy > /dev/null || { echo "xcheck: ERROR no simulator (poppy) on PATH"; exit 1; }
mkdir -p $out

# run from X
{ echo tests/xcheck/tb_xcheck.sv; printf '%s\n' "${sources[@]}" $models; } > $out/files.f
echo "xcheck: $level, $kind, seed $seed"
poppy sim -f $out/files.f -nospecify -DFUNCTIONAL $define --top tb_xcheck --seed $seed \
    --threads 4 --build-threads 4 --cache $out/cache +beats=$beats 2>&1 | tee $out/simulation.log
simulated=${PIPESTATUS[0]}

# judge
outputs=$(grep -c "^xcheck: [a-z_]* checked [0-9]* cycles" $out/simulation.log)
expected=$([ $level = top ] && echo 9 || echo 3)
status=0
if [ $simulated -ne 0 ] || ! grep -q "^XCHECK PASS" $out/simulation.log; then
    echo "xcheck: FAIL, $level, $kind (see $out/simulation.log)"
    status=1
fi
if [ "$outputs" -ne $expected ]; then
    echo "xcheck: FAIL, $outputs of $expected control outputs reported"
    status=1
fi
[ $status -eq 0 ] && echo "xcheck: PASS, $level, $kind"
exit $status
