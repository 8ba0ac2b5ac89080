#!/bin/bash
# Partition elaboration at each accepted size
set -u
cd "$(dirname "$0")/.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
files="rtl/eet_plane.v rtl/eet_plane_registers.v rtl/eet_line_store.v rtl/eet_window.v
       rtl/eet_matcher.v rtl/eet_pulse_generator.v rtl/eet_sram_512x64.v rtl/eet_clock_gate.v"
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sizes=${ELABORATE_SIZES:-32 48 64}
failed=0

# Elaborate eet_plane at each size and stop on any error.
for templates in $sizes; do
    log=build/ci/elaborate_$templates.log
    mkdir -p build/ci
    # Take any error, or any warning on the project's own files, as a failure.
    if verilator --lint-only -Wno-fatal -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
           -DFUNCTIONAL --top-module eet_plane -GTEMPLATES=$templates \
           $models $files > "$log" 2>&1 && ! grep -E "^%Error|^%Warning-[A-Z]*: rtl/" "$log" > /dev/null; then
        echo "elaborate: eet_plane at TEMPLATES=$templates: clean"
    else
        echo "elaborate: eet_plane at TEMPLATES=$templates: errors"
        grep -m 10 -E "^%Error|^%Warning-[A-Z]*: rtl/" "$log"
        failed=1
    fi
done
exit $failed
