#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/regfile/unit
threads=${THREADS:-4}
rtl=$root/rtl
unit=$root/tb/unit
misses=0

mkdir -p "$out"

if ! command -v verilator > /dev/null; then
    echo "regfile gates: verilator not found"
    exit 1
fi

build_bench() {
    local label=$1
    local wrappers=$2
    (cd "$root" && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 1 \
        --timescale 1ns/1fs --top-module regfile_gates_tb -Mdir "$out/$label" -o Vregfile_gates_tb \
        "$unit/regfile_gates_tb.sv" "$wrappers/esm_rf128x64.v" "$wrappers/esm_rf64x64.v" \
        "$rtl/esm_cg.v" "$rtl/models/fakeregfile_128x64.v" "$rtl/models/fakeregfile_64x64.v" \
        "$unit/infra_cells.v") > "$out/$label.build.log" 2>&1
    echo $? > "$out/$label.build.status"
}

# faulty copies of the wrappers
make_fault() {
    local fault=$1
    local folder=$out/wrappers_$fault
    local wrapper
    mkdir -p "$folder"
    for wrapper in esm_rf128x64 esm_rf64x64; do
        case $fault in
            open)
                sed -E "s/\.enable( *)\((write|read)_enable\)/.enable\1(1'b1)/" "$rtl/$wrapper.v" ;;
            closed)
                sed -E "s/\.enable( *)\((write|read)_enable\)/.enable\1(1'b0)/" "$rtl/$wrapper.v" ;;
            late)
                sed -E -e "s/\.enable( *)\((write|read)_enable\)/.enable\1(\2_enable_late)/" \
                    -e "s/^( *)esm_cg u_(write|read)_gate \(/\1reg \2_enable_late;\n\1always @(posedge \2_clock) \2_enable_late <= \2_enable;\n\n&/" \
                    "$rtl/$wrapper.v" ;;
        esac > "$folder/$wrapper.v"
        # each copy must have changed both gates
        if [ "$(grep -c -E "\.enable *\((1'b1|1'b0|(write|read)_enable_late)\)" "$folder/$wrapper.v")" != 2 ]; then
            echo "regfile gates: fault $fault did not apply to $wrapper"
            return 1
        fi
        if [ "$fault" = late ] && [ "$(grep -c -E "_enable_late <= (write|read)_enable;" "$folder/$wrapper.v")" != 2 ]; then
            echo "regfile gates: fault $fault did not add its registers to $wrapper"
            return 1
        fi
    done
}

# link period and phase in ns, and a seed, for each run
settings="2.0:0.3:1 1.4815:0.55:2 4.0:1.1:3"

run_good() {
    local label=$1
    local period phase seed log status summary
    for setting in $settings; do
        IFS=: read -r period phase seed <<< "$setting"
        log=$out/${label}_link$period.log
        (cd "$root" && timeout 120 "$out/$label/Vregfile_gates_tb" +link_period_ns=$period +link_phase_ns=$phase \
            +seed=$seed) > "$log" 2>&1
        status=$?
        summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
        if [ $status -eq 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ] \
            && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'Assertion failed|%Error' "$log"; then
            echo "pass    $label  link $period ns  $summary"
        else
            echo "miss    $label  link $period ns  ${summary:-no summary} (exit $status, $log)"
            misses=$((misses + 1))
        fi
    done
}

# every register without an initial value, the wrappers' check registers too, starts at a random
# value of its own
start_seeds="101 102 103 104"

run_any_start() {
    local label=$1
    local period phase seed start log status summary
    for setting in $settings; do
        IFS=: read -r period phase seed <<< "$setting"
        for start in $start_seeds; do
            log=$out/${label}_link${period}_start$start.log
            (cd "$root" && timeout 120 "$out/$label/Vregfile_gates_tb" +link_period_ns=$period +link_phase_ns=$phase \
                +seed=$seed +any_start +verilator+rand+reset+2 +verilator+seed+$start) > "$log" 2>&1
            status=$?
            summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
            if [ $status -eq 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ] \
                && grep -q '^design assertions on at ' "$log" \
                && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'Assertion failed|%Error' "$log"; then
                echo "pass    $label  link $period ns  start $start  $summary"
            else
                echo "miss    $label  link $period ns  start $start  ${summary:-no summary} (exit $status, $log)"
                misses=$((misses + 1))
            fi
        done
    done
}

# A faulty run is caught only when the bench's own checks fail. The wrappers' assertions would stop
# the run at their first failure, so their error limit is raised to let the bench reach its summary.
run_fault() {
    local label=$1
    local period phase seed log status summary failures write_assertions read_assertions
    for setting in $settings; do
        IFS=: read -r period phase seed <<< "$setting"
        log=$out/${label}_link$period.log
        (cd "$root" && timeout 120 "$out/$label/Vregfile_gates_tb" +link_period_ns=$period +link_phase_ns=$phase \
            +seed=$seed +verilator+error+limit+1000000) > "$log" 2>&1
        status=$?
        summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
        failures=$(sed -n -E 's/^check (.*): FAIL .*/\1/p' "$log" | paste -s -d, - | sed 's/,/, /g')
        write_assertions=$(grep -c 'Assertion failed in .*\.write_edge_each_write' "$log")
        read_assertions=$(grep -c 'Assertion failed in .*\.read_edge_each_read' "$log")
        if [ $status -ne 0 ] && [ -n "$summary" ] && [ "${summary#* passed, }" != "0 failed" ] \
            && grep -q '^BENCH FAIL$' "$log" && [ -n "$failures" ]; then
            echo "caught  $label  link $period ns  $summary ($failures), wrapper assertions $write_assertions write_edge_each_write, $read_assertions read_edge_each_read"
        else
            echo "missed  $label  link $period ns  ${summary:-no summary} (exit $status, $log)"
            misses=$((misses + 1))
        fi
    done
}

# The four builds run side by side, one compile job each and at most $threads at once, which is
# faster than one after another with $threads jobs each.
started=0
for label in good open closed late; do
    rm -f "$out/$label.build.status"
    if [ $label = good ]; then
        build_bench good "$rtl" &
    elif make_fault $label; then
        build_bench $label "$out/wrappers_$label" &
    fi
    started=$((started + 1))
    if [ $started -ge "$threads" ]; then
        wait -n
        started=$((started - 1))
    fi
done
wait

for label in good open closed late; do
    if [ "$(cat "$out/$label.build.status" 2> /dev/null)" != 0 ]; then
        echo "miss    $label  build failed ($out/$label.build.log)"
        misses=$((misses + 1))
    elif [ $label = good ]; then
        run_good good
        run_any_start good
    else
        run_fault $label
    fi
done

[ $misses -eq 0 ]
