#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

jobs=${JOBS:-4}
out=${CONTROL_BUILD:-build/control}/stale_transfer

# --bad runs every test on the sink that commits the transfer it finds open
# after its own reset, where both tests must fail
replacement=
if [ "${1:-}" = "--bad" ]; then
    out=${CONTROL_BUILD:-build/control}/stale_transfer_bad
    replacement=tests/cases/stale_transfer_bad/handshake_sink.sv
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
        --top-module stale_transfer_tb -Mdir "$out/obj" -o bench \
        tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_2.sv \
        "${design[@]}" tb/unit/stale_transfer_tb.sv > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "stale transfer bench did not build, see $out/build.log"
    echo "STALE TRANSFER FAIL"
    exit 1
fi
build_seconds=$(($(date +%s) - start))

# RUNS
# Each test from four pclk phases. A status run covers four prst_n lengths,
# a configuration run six points.
runs=()
for phase in 0 1 2 3; do
    runs+=("status $phase" "configuration $phase")
done
start=$(date +%s)
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 sh -c \
    "timeout 600 $out/obj/bench +test=\$0 +phase=\$1 > $out/logs/\$0_\$1.log 2>&1; echo \$? > $out/logs/\$0_\$1.rc" \
    || true
run_seconds=$(($(date +%s) - start))

# VERDICT
failed=0
for run in "${runs[@]}"; do
    read -r test phase <<< "$run"
    log=$out/logs/${test}_$phase.log
    rc=$(cat "$out/logs/${test}_$phase.rc" 2>/dev/null || echo missing)
    verdict=$(grep -v '^- ' "$log" 2>/dev/null | grep -v 'Verilog \$finish' | tail -n 1 || true)
    if [ "$test" = status ]; then
        expected=4
    else
        expected=6
    fi
    results=$(grep -c "^$test: " "$log" 2>/dev/null || true)
    grep "^$test: \|^calibration: " "$log" 2>/dev/null || true
    if [ "$rc" != 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$results" != "$expected" ] \
            || grep -q 'BENCH ERROR\|BENCH FAIL\|%Error' "$log"; then
        echo "$test, phase $phase: exit $rc, $results of $expected results, last line '$verdict'"
        grep 'BENCH ERROR\|BENCH FAIL\|%Error' "$log" | head -n 10 || true
        failed=1
    fi
done

echo "stale transfer: ${#runs[@]} runs, build $build_seconds s, runs $run_seconds s"
if [ "$failed" != 0 ]; then
    echo "STALE TRANSFER FAIL"
    exit 1
fi
echo "STALE TRANSFER PASS"
