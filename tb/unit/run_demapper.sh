#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=build/demap
mkdir -p "$out"

multiplier="rtl/booth_multiplier.sv rtl/compressor_4to2.sv rtl/prefix_adder.sv"
demapper="rtl/demapper.sv rtl/max_log_dimension.sv rtl/four_operand_adder.sv $multiplier rtl/clock_gate.sv"
cell=tb/models/sky130_fd_sc_hd__sdlclkp_2.sv
memories="rtl/sram_pair.sv rtl/sram_macro.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
status=0

# LINT
for top in booth_multiplier compressor_4to2 prefix_adder four_operand_adder max_log_dimension demapper; do
    if verilator --lint-only -Wall --top-module "$top" $demapper $cell > "$out/lint_$top.log" 2>&1; then
        echo "lint $top: clean"
    else
        cat "$out/lint_$top.log"
        echo "lint $top: FAIL"
        status=1
    fi
done

# BENCHES
# Undefined values and the power-up state are random, so that stale memory
# outputs and unreset flops cannot pass as zeros
build_bench() {
    local top=$1
    shift
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
            --x-assign unique --x-initial unique \
            --top-module "$top" -Mdir "$out/obj_$top" "$@" > "$out/build_$top.log" 2>&1; then
        echo "$top did not build, see $out/build_$top.log"
        return 1
    fi
}

run_bench() {
    local top=$1
    local seed=$2
    local log=$out/run_${top}_seed$seed.log
    if ! timeout 120 "$out/obj_$top/V$top" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1; then
        grep -v '^- ' "$log" | tail -n 20
        echo "$top crashed or timed out"
        return 1
    fi
    grep '^FIGURE' "$log" || true
    grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS'
}

if build_bench booth_multiplier_tb tb/unit/booth_multiplier_tb.sv $multiplier \
        && run_bench booth_multiplier_tb 1; then
    echo "booth_multiplier_tb: BENCH PASS"
else
    echo "booth_multiplier_tb: BENCH FAIL"
    status=1
fi

# Three power-up states, each with rst_n low from the start
if build_bench demapper_tb tb/unit/demapper_tb.sv $demapper $cell $memories; then
    for seed in 1 2 3; do
        if run_bench demapper_tb $seed; then
            echo "demapper_tb seed $seed: BENCH PASS"
        else
            echo "demapper_tb seed $seed: BENCH FAIL"
            status=1
        fi
    done
else
    echo "demapper_tb: BENCH FAIL"
    status=1
fi

exit $status
