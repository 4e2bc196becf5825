#!/usr/bin/env bash
# Lints the decoder core and runs its bench on three bursts against the reference model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

python=${PYTHON:-python3}
out=build/core/bench
mkdir -p "$out"

core=(rtl/decoder_core.sv rtl/decoder_lane.sv rtl/variable_node_unit.sv rtl/accumulator_segment.sv
      rtl/metric_update.sv rtl/window_buffer.sv rtl/lane_network.sv rtl/interleaver_address.sv
      rtl/clock_gate.sv)
models=(tb/models/sky130_fd_sc_hd__sdlclkp_2.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv)

# LINT
if ! verilator --lint-only -Wall --top-module decoder_core "${core[@]}" tb/models/sky130_fd_sc_hd__sdlclkp_2.sv \
        > "$out/lint.log" 2>&1; then
    cat "$out/lint.log"
    echo "decoder core lint failed"
    exit 1
fi

# MODEL IMAGES
# Case 4 leaves residual errors, case 10 stops after one iteration and case 2
# follows both, so the burst start must clear every stored metric
cases=(4 10 2)
iterations=(6 1 6)
plusargs=()
for index in "${!cases[@]}"; do
    case=${cases[$index]}
    images=$out/images/case$case
    rm -rf "$images"
    "$python" model/jalap_model.py --case "$case" --dump "$images/hex" > "$out/model_case$case.log"
    for file in "$images"/hex/*.hex; do
        name=$(basename "$file" .hex)
        sed -e 's/^xxxxxxxx$/000000000/' -e 't' -e 's/^/1/' "$file" > "$images/$name.mem"
    done
    plusargs+=("+burst$index=$images" "+iterations$index=${iterations[$index]}")
done

# BENCH
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
        --top-module decoder_core_tb -Mdir "$out/obj" \
        tb/unit/decoder_core_tb.sv "${core[@]}" rtl/sram_pair.sv rtl/sram_macro.sv "${models[@]}" \
        > "$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "decoder core bench did not build, see $out/build.log"
    exit 1
fi

if ! timeout 120 "$out/obj/Vdecoder_core_tb" "${plusargs[@]}" > "$out/run.log" 2>&1; then
    tail -n 30 "$out/run.log"
    echo "decoder core bench crashed or timed out"
    exit 1
fi

cat "$out/run.log"
grep -v '^- ' "$out/run.log" | tail -n 1 | grep -qx 'BENCH PASS'
