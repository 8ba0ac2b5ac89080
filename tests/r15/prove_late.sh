#!/usr/bin/env bash
# Late enables against release 1.5 at the partition's ports

set -u
build=${R15_PROOF_BUILD:-build/r15/prove}
jobs=${R15_PROOF_JOBS:-2}
limit=${R15_PROOF_SECONDS:-3600}
formal=tests/r15/formal
files="eet_plane.v eet_plane_registers.v eet_line_store.v eet_sram_512x64.v eet_window.v eet_matcher.v
    eet_pulse_generator.v eet_clock_gate.v"
faults="$*"

if [ -z "$faults" ]; then
    echo "prove_late: ERROR name the faults to prove, for example r15_column_late"
    exit 2
fi

for tool in yosys sby yosys-abc yices-smt2; do
    if ! command -v $tool > /dev/null; then
        echo "prove_late: ERROR $tool is not installed"
        exit 2
    fi
done

# Build one side as the module NAME from an RTL folder: the library's clock
# gate as its latch, the SRAMs cut out so that their pins become ports, each
# clock gate turned into the enable of the registers that it clocks, and
# every register's output made a port.
build_side() {
    local name=$1 rtl=$2 out=$3 sources="" file
    for file in $files; do
        sources="$sources $rtl/$file"
    done
    yosys -q -l "$out/$name.log" -p "read_slang $formal/cells.v $sources --top eet_plane
        read_verilog -formal $formal/side.sv
        hierarchy -check -top late_side
        proc; flatten; opt_clean
        expose -evert t:RM_IHPSG13_1P_512x64_c2_bm_bist
        formalff -declockgate
        opt_clean
        tee -q -o $out/plain.ports select -list o:* i:*
        expose -dff
        rename late_side $name
        write_rtlil $out/$name.il
        write_json $out/$name.json" > /dev/null
}

# Write the job of one fault. The proof is an induction over two steps from
# any power-up that both sides share. The trace search starts both sides
# with every register at zero, one such power-up, so that a trace that it
# finds is a difference. From a free shared power-up neither PDR nor BMC had
# found the trace of r15_column_late after 5 minutes; from zero PDR found it
# in 5. The x bits past the end of a part-select each become a free input,
# so no verdict rests on them.
write_job() {
    local work=$1 job=$2 top=$3
    {
        if [ "$job" = proof ]; then
            printf '[options]\nmode prove\ndepth 2\ntimeout %s\n\n[engines]\nsmtbmc yices\n\n' "$limit"
        else
            printf '[options]\nmode prove\ntimeout %s\n\n[engines]\nabc pdr\n\n' "$limit"
        fi
        printf '[script]\nread_rtlil gold.il\nread_rtlil gate.il\nread_verilog -formal %s\n' "$(basename "$top")"
        printf 'hierarchy -check -top late_proof\nproc\nflatten\ntechmap t:$shiftx\nsetundef -anyseq\n'
        [ "$job" = trace ] && printf 'setundef -zero -init\n'
        printf '\n[files]\n%s\n%s\n%s\n' "$PWD/$build/gold/gold.il" "$PWD/$work/gate.il" "$PWD/$top"
    } > "$work/$job.sby"
}

# true sources
echo "prove_late: release 1.5 sources, true and with each fault"
rm -rf $build
mkdir -p $build/gold
rm -f build/r15/src/sources.stamp
make --no-print-directory r15-sources > /dev/null || exit 2
cp -r build/r15/src/rtl $build/gold/rtl
build_side gold $build/gold/rtl $build/gold || { echo "prove_late: ERROR the true side did not build"; exit 2; }
touch $build/summary $build/queue

# Damage a fresh copy for each fault and write its jobs. A fault of a stage
# that late_proof.py knows gets the proof; every fault gets the trace search,
# which runs where the proof fails.
for fault in $faults; do
    work=$build/$fault
    mkdir -p $work
    rm -f build/r15/src/sources.stamp
    make --no-print-directory r15-sources > /dev/null || exit 2
    if ! tests/faults/$fault.sh > $work/damage.log 2>&1; then
        sed 's/^/    /' $work/damage.log
        echo "$fault|ERROR, the fault did not apply" >> $build/summary
        continue
    fi
    cp -r build/r15/src/rtl $work/rtl
    case $fault in
        r15_stage_[123]_pixel_[01]_late) stage="--stage ${fault:10:1} --pixel ${fault:18:1}" ;;
        r15_read_late) stage="--stage read" ;;
        *) stage="" ;;
    esac
    if ! build_side gate $work/rtl $work || ! cmp -s $build/gold/plain.ports $work/plain.ports \
        || ! python3 tests/r15/late_proof.py $build/gold/gold.json $work/gate.json --plain $work/plain.ports \
            --zero --out $work/outputs.sv > $work/top.log \
        || { [ -n "$stage" ] && ! python3 tests/r15/late_proof.py $build/gold/gold.json $work/gate.json \
            --plain $work/plain.ports $stage --out $work/invariant.sv > $work/top.log; }; then
        sed 's/^/    /' $work/top.log 2>/dev/null
        echo "$fault|ERROR, the proof could not be built" >> $build/summary
        continue
    fi
    echo "prove_late: $fault: $(sed 's/^late_proof: //' $work/top.log)"
    write_job $work trace $work/outputs.sv
    [ -n "$stage" ] && write_job $work proof $work/invariant.sv
    echo "$fault" >> $build/queue
done

# leave clean sources behind
rm -f build/r15/src/sources.stamp
make --no-print-directory r15-sources > /dev/null || exit 2

# Run the jobs side by side. The proof runs its base case and induction
# step on a thread each; the trace search runs only where there is no proof.
echo "prove_late: $(wc -l < $build/queue) faults, $jobs at a time, $limit s each at most"
run_fault() {
    cd "$1" || exit 1
    if [ -f proof.sby ]; then
        /usr/bin/time -f %e -o proof.seconds sby -f proof.sby > proof.log 2>&1
        if [ "$(cut -d' ' -f1 proof/status 2>/dev/null)" = PASS ]; then
            echo "prove_late: $(basename "$1") proved"
            exit 0
        fi
    fi
    /usr/bin/time -f %e -o trace.seconds sby -f trace.sby > trace.log 2>&1
    echo "prove_late: $(basename "$1") searched for a trace"
}
export -f run_fault
sed "s|^|$build/|" $build/queue | xargs -r -P "$jobs" -I '{}' bash -c 'run_fault {}'

# A pass of the induction is a proof and a trace is a difference; anything
# else, a trace search that found nothing included, is no answer.
while read -r fault; do
    work=$build/$fault
    proof=$(cut -d' ' -f1 $work/proof/status 2>/dev/null)
    trace=$(cut -d' ' -f1 $work/trace/status 2>/dev/null)
    if [ "$proof" = PASS ]; then
        echo "$fault|EQUIVALENT, proved by induction in $(tail -n 1 $work/proof.seconds) s" >> $build/summary
    elif [ "$trace" = FAIL ]; then
        step=$(grep -o 'failed assertion .* step [0-9]*' $work/trace.log | grep -o '[0-9]*$' | head -n 1)
        echo "$fault|DIFFERENT, an output differs in step $step of $work/trace/engine_0/trace.vcd" \
            "(${proof:+proof $proof, }$(tail -n 1 $work/trace.seconds) s)" >> $build/summary
    elif [ "$trace" = PASS ]; then
        echo "$fault|UNDECIDED, proof ${proof:-not run}, equal from the all-zero power-up alone" >> $build/summary
    else
        echo "$fault|UNDECIDED, proof ${proof:-not run}, trace search ${trace:-without a status}" >> $build/summary
    fi
done < $build/queue

echo "prove_late: verdicts"
awk -F '|' '{ printf "    %-26s %s\n", $1, $2 }' $build/summary
if grep -q '|DIFFERENT' $build/summary; then
    echo "prove_late: FAIL, $(grep -c '|DIFFERENT' $build/summary) of $(wc -l < $build/summary) faults change an output"
    exit 1
elif grep -qv '|EQUIVALENT' $build/summary; then
    echo "prove_late: FAIL, $(grep -vc '|EQUIVALENT' $build/summary) of $(wc -l < $build/summary) faults have no verdict"
    exit 2
fi
echo "prove_late: all $(wc -l < $build/summary) faults are equal to release 1.5 at the partition's ports"
