#!/bin/bash
# Partition bench runs in the four-state simulator

set -u
config=signoff/eet_plane.toml
design=designs/eet_plane.json
out=build/tb/plane_four_state
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# List the sources and kit models
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design > $out/files.f
echo tb/tb_eet_plane.sv >> $out/files.f
printf '%s\n' $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v >> $out/files.f
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design)

# Take the runs of the extra bench in the sign-off configuration
python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
bench = [entry for entry in config["extra_bench"] if entry["top"] == "tb_eet_plane"][0]
print("\n".join(bench["plusargs"]))' $config > $out/runs.txt || exit 1

passed=0
failed=0
while read -r words; do
    run=$(echo "$words" | grep -o 'test=[a-z_]*' | cut -d= -f2)

    # Turn a random start of Verilator into one of the four-state simulator
    start=""
    seed=$(echo "$words" | grep -o '+verilator+seed+[0-9]*' | grep -o '[0-9]*$')
    if echo "$words" | grep -q '+verilator+rand+reset+2'; then
        start="--two-state=random:${seed:-1} --two-state-module eet_plane"
    fi
    plusargs=$(echo "$words" | sed 's/+verilator+[a-z+]*[0-9]*//g')

    echo "run $run"
    poppy sim -f $out/files.f -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top tb_eet_plane \
        --seed 1 --threads 4 --build-threads 4 --cache $out/cache $start $plusargs +period_ns=$period \
        > $out/$run.log 2>&1 < /dev/null
    if [ $? -eq 0 ] && ! grep -q "BENCH FAIL" $out/$run.log && grep -q "^BENCH PASS" $out/$run.log; then
        passed=$((passed + 1))
    else
        echo "FAIL $run: $(grep -m 1 ERROR $out/$run.log)"
        failed=$((failed + 1))
    fi
done < $out/runs.txt
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
