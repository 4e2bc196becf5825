#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Points of the testbench's reset_sweep test, and how they are shared out
points=333
slices=11
jobs=${JOBS:-4}
build=${SWEEP_BUILD:-build/control}

# --bad runs the first 28 points on a register block that asks for no reload
# after a clk reset, where the sweep must fail
out=$build/reset_sweep
replacement=
if [ "${1:-}" = "--bad" ]; then
    out=$build/reset_sweep_bad
    replacement=tests/cases/reset_sweep_bad/register_block.sv
    slices=1
    points=28
fi
rm -rf "$out/logs"
mkdir -p "$out/logs"

mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ -n "$replacement" ]; then
    for i in "${!design[@]}"; do
        if [ "$(basename "${design[$i]}")" = "$(basename "$replacement")" ]; then
            design[$i]=$replacement
        fi
    done
fi

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j "$jobs" \
        --top-module jalap_fec_tb -Mdir "$out/obj" -o bench \
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_2.sv \
        "${design[@]}" tb/jalap_fec_tb.sv > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "reset sweep bench did not build, see $out/build.log"
    echo "RESET SWEEP FAIL"
    exit 1
fi

# RUNS
# Slice s takes points s, s + slices, s + 2 slices and so on, with its own
# seed and pclk phase. The slice count is not a multiple of three, so every
# slice sees each kind of reset.
start=$(date +%s)
for ((slice = 0; slice < slices; slice++)); do
    echo "$slice"
done | xargs -P "$jobs" -I{} sh -c \
    "timeout 900 $out/obj/bench +test=reset_sweep +sweep_first={} +sweep_last=$((points - 1)) +sweep_stride=$slices \
     +seed=\$(({} + 11)) +period_ns=12.5 > $out/logs/slice_{}.log 2>&1; echo \$? > $out/logs/slice_{}.rc" || true
seconds=$(($(date +%s) - start))

# VERDICT
failed=0
for ((slice = 0; slice < slices; slice++)); do
    log=$out/logs/slice_$slice.log
    rc=$(cat "$out/logs/slice_$slice.rc" 2>/dev/null || echo missing)
    verdict=$(grep -v '^- ' "$log" 2>/dev/null | grep -v 'Verilog \$finish' | tail -n 1 || true)
    if [ "$rc" != 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
        echo "slice $slice: exit $rc, last line '$verdict'"
        grep 'BENCH ERROR\|BENCH FAIL\|%Error' "$log" | head -n 5 || true
        failed=1
    fi
done

done_points=$(cat "$out"/logs/slice_*.log 2>/dev/null | grep -c '^sweep point [0-9]* done' || true)
missing=0
for ((point = 0; point < points; point++)); do
    if ! grep -q "^sweep point $point done" "$out"/logs/slice_*.log 2>/dev/null; then
        missing=$((missing + 1))
    fi
done
echo "reset sweep: $done_points of $points points done, $missing missing, $slices slices on $jobs jobs in $seconds s"
if [ "$failed" != 0 ] || [ "$missing" != 0 ]; then
    echo "RESET SWEEP FAIL"
    exit 1
fi
echo "RESET SWEEP PASS"
