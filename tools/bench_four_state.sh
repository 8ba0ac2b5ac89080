#!/bin/bash
# Bench runs in the four-state simulator

set -u
design=designs/tumut_eet.json
out=build/tb/four_state
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# List the sources and kit models
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $design > $out/files.f
printf '%s\n' $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v >> $out/files.f
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design)

# Take the runs named on the command line, else every run
runs=${*:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design)}

passed=0
failed=0
for run in $runs; do
    words=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][sys.argv[2]])' $design $run)

    # Turn a random start of Verilator into one of the four-state simulator
    start=""
    seed=$(echo "$words" | grep -o '+verilator+seed+[0-9]*' | grep -o '[0-9]*$')
    if echo "$words" | grep -q '+verilator+rand+reset+2'; then
        start="--two-state=random:${seed:-1} --two-state-module tumut_eet"
    fi
    plusargs=$(echo "$words" | sed 's/+verilator+[a-z+]*[0-9]*//g')

    echo "run $run"
    poppy sim -f $out/files.f -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top tb_tumut_eet \
        --seed 1 --threads 4 --build-threads 4 --cache $out/cache $start $plusargs +period_ns=$period \
        > $out/$run.log 2>&1
    if [ $? -eq 0 ] && ! grep -q "BENCH FAIL" $out/$run.log && grep -q "^BENCH PASS" $out/$run.log; then
        passed=$((passed + 1))
    else
        echo "FAIL $run: $(grep -m 1 ERROR $out/$run.log)"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
