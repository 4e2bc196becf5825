#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Points of the bench, and how they are shared out
points=640
first=0
stride=1
jobs=${JOBS:-2}
slices=$jobs
out=${CONTROL_BUILD:-build/control}/mixed_configuration

# --bad runs the prst_n points (every fourth from point 1) on a sink that
# commits its word from two moments, where the probe must see a mix
replacement=
if [ "${1:-}" = "--bad" ]; then
    out=${CONTROL_BUILD:-build/control}/mixed_configuration_bad
    replacement=tests/cases/mixed_configuration_bad/handshake_sink.sv
    first=1
    stride=4
    slices=1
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
start=$(date +%s)
if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -j "$jobs" \
        --top-module mixed_configuration_tb -Mdir "$out/obj" -o bench \
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_2.sv \
        "${design[@]}" tb/unit/mixed_configuration_tb.sv > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "mixed configuration bench did not build, see $out/build.log"
    echo "MIXED CONFIGURATION FAIL"
    exit 1
fi
build_seconds=$(($(date +%s) - start))

# RUNS
# Slice s takes every slices-th point of the list from its own start, with
# its own pclk phase
start=$(date +%s)
for ((slice = 0; slice < slices; slice++)); do
    echo "$slice"
done | xargs -P "$slices" -I{} sh -c \
    "timeout 600 $out/obj/bench +point_first=\$(($first + {} * $stride)) +point_last=$((points - 1)) \
     +point_stride=$((stride * slices)) +seed=\$(({} + 1)) > $out/logs/slice_{}.log 2>&1; \
     echo \$? > $out/logs/slice_{}.rc" || true
run_seconds=$(($(date +%s) - start))

# VERDICT
failed=0
for ((slice = 0; slice < slices; slice++)); do
    log=$out/logs/slice_$slice.log
    rc=$(cat "$out/logs/slice_$slice.rc" 2>/dev/null || echo missing)
    verdict=$(grep -v '^- ' "$log" 2>/dev/null | grep -v 'Verilog \$finish' | tail -n 1 || true)
    if [ "$rc" != 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH ERROR\|BENCH FAIL\|%Error' "$log"; then
        echo "slice $slice: exit $rc, last line '$verdict'"
        grep 'BENCH ERROR\|BENCH FAIL\|%Error' "$log" | head -n 10 || true
        failed=1
    fi
done

expected=0
missing=0
for ((point = first; point < points; point += stride)); do
    expected=$((expected + 1))
    if ! grep -q "^point $point done" "$out"/logs/slice_*.log 2>/dev/null; then
        missing=$((missing + 1))
    fi
done
mixes=$(cat "$out"/logs/slice_*.log 2>/dev/null | grep -c 'a mix of the allowed values' || true)
echo "mixed configuration: $((expected - missing)) of $expected points done, $mixes mixes seen," \
     "build $build_seconds s, $slices slices in $run_seconds s"
if [ "$failed" != 0 ] || [ "$missing" != 0 ]; then
    echo "MIXED CONFIGURATION FAIL"
    exit 1
fi
echo "MIXED CONFIGURATION PASS"
