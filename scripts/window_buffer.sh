#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# --bad runs the bench on a buffer with one entry on the inverted clock, where it must fail
buffer=rtl/window_buffer.sv
out=build/control/window_buffer
if [ "${1:-}" = "--bad" ]; then
    buffer=tests/cases/window_buffer_inverted_clock.sv
    out=build/control/window_buffer_bad
fi
mkdir -p "$out"

if ! iverilog -g2012 -o "$out/bench.vvp" -s window_buffer_tb \
        tb/unit/window_buffer_tb.sv "$buffer" rtl/clock_gate.sv \
        tb/models/sky130_fd_sc_hd__sdlclkp_2.sv > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "window buffer bench did not build"
    echo "BENCH FAIL"
    exit 1
fi

if ! timeout 60 vvp -n "$out/bench.vvp" > "$out/run.log" 2>&1; then
    cat "$out/run.log"
    echo "window buffer bench crashed or timed out"
    echo "BENCH FAIL"
    exit 1
fi

grep -v '\$finish called' "$out/run.log"
grep -v '\$finish called' "$out/run.log" | tail -n 1 | grep -qx 'BENCH PASS'
