#!/bin/bash
# SRAM cycle pricing on a hand-made trace, cut counts and a short Liberty

set -uo pipefail
liberty=${1:?give the SRAM Liberty, the release 1.3 and 1.5 count folders and a work folder}
before=${2:?give the release 1.3 count folder}
after=${3:?give the release 1.5 count folder}
work=${4:?give a work folder}
script=flow/checks/sram_cycles.py
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# expect NAME, STATUS, LINE, COMMAND: run a case and judge its status and output
expect() {
    local name=$1 status=$2 line=$3 actual=0
    shift 3
    "$@" > "$work/$name.log" 2>&1 || actual=$?
    grep -E "ERROR|energy_pj|: eet_plane_r15 .* mW" "$work/$name.log" | head -2
    if [[ $actual -eq $status ]] && grep -qF -- "$line" "$work/$name.log"; then
        echo "power_cycles test: $name exited $actual as expected"
        passed=$((passed + 1))
    else
        echo "power_cycles test: $name exited $actual, expected $status with '$line'"
        failed=$((failed + 1))
    fi
}

# levels LIBERTY, COUNTS, NAME: the release 1.5 levels against release 1.3
levels() {
    python3 "$script" levels --liberty "$1" --counts "$2" --design designs/tumut_eet_r15.json \
        --log "$after/runs/workload.log" --partition eet_plane_r15 --top tumut_eet_r15 \
        --before-counts "$before/counts.txt" --before eet_plane_r13 tumut_eet_r13 --out "$work/$3"
}

# The trace drives one SRAM for 20 edges: 4 idle, 3 writes, 3 reads, 2
# idle with A_REN high, one edge each with all three high, with A_WEN alone
# and with A_WEN and A_REN, then 5 idle. The kit's energies give
#   A_CLK   3 x 80.0160 + 3 x 68.8967 + 2 x 0.3537 + 91.4230 + 0.5537 + 2.1267 = 541.5489 pJ
#   A_ADDR  3 x 0.0098 + 2 x 0.0049 + 0.0018                               =   0.0410 pJ
#   A_DIN   8 x 0.2260 + 4 x 0.1028 + 4 x 0.0978                           =   2.6104 pJ
#   A_BM    64 x 0.2260 + 64 x 0.0978                                      =  20.7232 pJ
#   A_MEN   2 x 0.1725 + 2 x 0.0055                                        =   0.3560 pJ
#   A_WEN   2 x 0.0045 + 0.0044 + 0.0050                                   =   0.0184 pJ
#   A_REN   0.0061 + 2 x 0.0031 + 0.0066                                   =   0.0189 pJ
# and 565.3168 pJ in all.
echo "power_cycles test: hand-made trace"
mkdir -p "$work/trace"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style "-DTRACE_REPORT=\"$work/trace/counts.txt\"" \
    --top-module sram_cycles_trace --Mdir "$work/trace/obj" tests/checks/sram_cycles_trace.sv flow/checks/sram_cycles.sv \
    > "$work/trace/build.log" 2>&1 || { grep -m 10 "%Error" "$work/trace/build.log"; exit 1; }
"$work/trace/obj/Vsram_cycles_trace" > "$work/trace/run.log" 2>&1 || { cat "$work/trace/run.log"; exit 1; }
expect trace 0 "edges=20 clock_pj=541.5489 pins_pj=23.7679 energy_pj=565.3168" \
    python3 "$script" energy --liberty "$liberty" --counts "$work/trace/counts.txt" --srams 1

# the release 1.5 counts as they are
echo "power_cycles test: release 1.5 counts"
expect intact 0 "sram_cycles: tb_tumut_eet.dut.u_plane_c.u_line_store.g_bank[0].u_memory.u_macro edges=16701" \
    python3 "$script" energy --liberty "$liberty" --counts "$after/counts.txt" --srams 12

# the counts cut short inside an SRAM's block
echo "power_cycles test: counts cut short"
head -n -100 "$after/counts.txt" > "$work/cut.txt"
expect cut_short 2 "(cut short)" levels "$liberty" "$work/cut.txt" cut_short

# one count written as text
echo "power_cycles test: a count as text"
sed '0,/rises=9210/s//rises=n\/a/' "$after/counts.txt" > "$work/text.txt"
cmp -s "$after/counts.txt" "$work/text.txt" && { echo "power_cycles test: ERROR no count to damage"; exit 1; }
expect text 2 "line not understood" levels "$liberty" "$work/text.txt" text

# the Liberty without A_CLK's table for reads
echo "power_cycles test: Liberty without the read state of A_CLK"
python3 - "$liberty" "$work/no_read.lib" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
clock = text.index("pin(A_CLK)")
when = text.index('when : "A_MEN  & !A_WEN & A_REN"', clock)
start = text.rindex("internal_power()", clock, when)
depth, end = 0, text.index("{", start)
for end in range(end, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(sys.argv[2], "w").write(text[:start] + text[end + 1:])
print(f"removed {text[start:end + 1].count(chr(10)) + 1} lines of the read state's table")
EOF
expect no_read_table 2 "internal_power tables of A_CLK hold when A_MEN & !A_WEN & A_REN" \
    levels "$work/no_read.lib" "$after/counts.txt" no_read_table

echo "power_cycles test: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
