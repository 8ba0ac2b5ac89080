#!/bin/bash
# Scan shift simulation
#
# Usage: tools/scan_shift.sh [-o DIR] [-s SEED] plane NETLIST
#        tools/scan_shift.sh [-o DIR] [-s SEED] top NETLIST PARTITION_NETLIST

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
    plane) top=eet_plane; define=""; count=1 ;;
    top) top=tumut_eet; define="-DSCAN_TOP"; count=2 ;;
    *) echo "scan-shift: ERROR give plane or top, then the netlists"; exit 2 ;;
esac
out=${out:-build/dft/scan_$level}

# check the netlists and the kit's models
if [ $# -ne $count ]; then
    echo "scan-shift: ERROR $level takes $count netlists, $# given"
    exit 1
fi
for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
        echo "scan-shift: ERROR no netlist $netlist"
        exit 1
    fi
done
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# the wide-format derivative names its 1024x64 in SRAM
macro=${SRAM:-RM_IHPSG13_1P_512x64_c2_bm_bist}
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram/$macro.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
for model in $models $liberty; do
    if [ ! -s $model ]; then
        echo "scan-shift: ERROR no cell model $model"
        exit 1
    fi
done
command -v poppy > /dev/null || { echo "scan-shift: ERROR no simulator (poppy) on PATH"; exit 1; }
mkdir -p $out

# trace the chains
echo "scan-shift: $level, tracing the chains of $*"
python3 tests/scan/scan_chains.py --top $top --liberty $liberty --out $out/chains.txt \
    --flops $out/flops.txt "$@" | tee $out/trace.log
traced=${PIPESTATUS[0]}
if [ ! -s $out/chains.txt ]; then
    echo "scan-shift: ERROR no chain traced"
    exit 1
fi

# shift every chain from X
{ echo tests/scan/tb_scan_shift.sv; printf '%s\n' "$@" $models; } > $out/files.f
echo "scan-shift: $level, shifting $(wc -l < $out/chains.txt) chains with seed $seed"
poppy sim -f $out/files.f -nospecify -DFUNCTIONAL $define --top tb_scan_shift --seed $seed \
    --threads 4 --build-threads 4 --cache $out/cache +chains=$out/chains.txt 2>&1 \
    | tee $out/simulation.log | grep --line-buffered -v "^scan: chain [0-9]*  "
simulated=${PIPESTATUS[0]}

# print the table and judge
echo
echo "chain  length  compared  mismatches"
awk '/^scan: chain [0-9]+  length/ { printf "%5d  %6d  %8d  %10d\n", $3, $5, $7, $9 }
     /^scan: chain [0-9]+  not traced/ { printf "%5d  not traced\n", $3 }' $out/simulation.log | tee $out/table.txt
rows=$(wc -l < $out/table.txt)
expected=$(sed -n 's/^scan: [0-9]* of \([0-9]*\) chains traced.*/\1/p' $out/trace.log)
status=0
if [ $traced -ne 0 ]; then
    echo "scan-shift: FAIL, the trace found errors (see $out/trace.log)"
    status=1
fi
if [ $simulated -ne 0 ] || ! grep -q "^SCAN PASS" $out/simulation.log; then
    echo "scan-shift: FAIL, the shift simulation did not pass (see $out/simulation.log)"
    status=1
fi
if [ -z "$expected" ] || [ "$rows" -ne "$expected" ]; then
    echo "scan-shift: FAIL, $rows of $expected chains reported"
    status=1
fi
[ $status -eq 0 ] && echo "scan-shift: PASS, $level, $rows chains"
exit $status
