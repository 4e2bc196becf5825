#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# --bad runs the bench on a pair with an extra read register, where it must fail
pair=rtl/sram_pair.sv
out=${CONTROL_BUILD:-build/control}/memory_latency
if [ "${1:-}" = "--bad" ]; then
    pair=tests/cases/sram_pair_extra_register.sv
    out=${CONTROL_BUILD:-build/control}/memory_latency_bad
fi
mkdir -p "$out"

# Icarus, not Verilator: the bench drives the pairs from an initial block
# with non-blocking assignments, which Verilator commits ahead of the edge's
# other events. A macro behind its port clock gate then sees the next
# cycle's request against the last cycle's latched enable. Icarus keeps
# the standard order, in which both see the values of the cycle that ends.
if ! iverilog -g2012 -o "$out/bench.vvp" \
        tb/unit/memory_latency_tb.sv "$pair" rtl/sram_macro.sv rtl/clock_gate.sv \
        tb/models/sky130_fd_sc_hd__sdlclkp_2.sv \
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv > "$out/build.log" 2>&1; then
    echo "memory latency bench did not build, see $out/build.log"
    exit 1
fi

if ! timeout 60 vvp -n "$out/bench.vvp" > "$out/run.log" 2>&1; then
    cat "$out/run.log"
    echo "memory latency bench crashed or timed out"
    exit 1
fi

cat "$out/run.log"
grep -v '\$finish called' "$out/run.log" | tail -n 1 | grep -qx 'BENCH PASS'
