#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# --bad runs the bench on the wrapper without its port clock gates, where it must fail
wrapper=(rtl/sram_macro.sv rtl/clock_gate.sv tb/models/sky130_fd_sc_hd__sdlclkp_2.sv)
out=${CONTROL_BUILD:-build/control}/macro_clock_gate
if [ "${1:-}" = "--bad" ]; then
    wrapper=(tests/cases/sram_macro_ungated.sv)
    out=${CONTROL_BUILD:-build/control}/macro_clock_gate_bad
fi
mkdir -p "$out"

# Icarus, as for the memory latency bench, whose scheduling puts the gated
# edge ahead of the port registers' updates
if ! iverilog -g2012 -o "$out/bench.vvp" -s macro_clock_gate_tb \
        tb/unit/macro_clock_gate_tb.sv "${wrapper[@]}" \
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "port clock gate bench did not build"
    echo "BENCH FAIL"
    exit 1
fi

if ! timeout 60 vvp -n "$out/bench.vvp" > "$out/run.log" 2>&1; then
    cat "$out/run.log"
    echo "port clock gate bench crashed or timed out"
    echo "BENCH FAIL"
    exit 1
fi

grep -v '\$finish called' "$out/run.log"
grep -v '\$finish called' "$out/run.log" | tail -n 1 | grep -qx 'BENCH PASS'
