#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# --bad runs the bench on a pair with an extra read register, where it must fail
pair=rtl/sram_pair.sv
out=build/control/memory_latency
if [ "${1:-}" = "--bad" ]; then
    pair=tests/cases/sram_pair_extra_register.sv
    out=build/control/memory_latency_bad
fi
mkdir -p "$out"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
        --top-module memory_latency_tb -Mdir "$out/obj" \
        tb/unit/memory_latency_tb.sv "$pair" rtl/sram_macro.sv \
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv > "$out/build.log" 2>&1; then
    echo "memory latency bench did not build, see $out/build.log"
    exit 1
fi

if ! timeout 60 "$out/obj/Vmemory_latency_tb" > "$out/run.log" 2>&1; then
    cat "$out/run.log"
    echo "memory latency bench crashed or timed out"
    exit 1
fi

cat "$out/run.log"
grep -v '^- ' "$out/run.log" | tail -n 1 | grep -qx 'BENCH PASS'
