#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${CONTROL_BUILD:-build/control}/four_state
mkdir -p "$out"

mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Each argument replaces the design file of the same name, or is added when
# there is none, so a broken copy or a missing unit can be tried
for replacement in "$@"; do
    name=$(basename "$replacement")
    replaced=0
    for i in "${!design[@]}"; do
        if [ "$(basename "${design[$i]}")" = "$name" ]; then
            design[$i]=$replacement
            replaced=1
        fi
    done
    if [ "$replaced" = 0 ]; then
        design+=("$replacement")
    fi
done

# Kit cells other than the modelled clock gate bring in the kit's own models
models=(tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv)
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cells=$(grep -ho 'sky130_fd_sc_hd__[a-z0-9_]*' "${design[@]}" | sort -u | grep -vx 'sky130_fd_sc_hd__sdlclkp_2' || true)
if [ -n "$cells" ]; then
    echo "kit models for: $cells"
    models+=(-DFUNCTIONAL -DUNIT_DELAY=#1 "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v")
else
    models+=(tb/models/sky130_fd_sc_hd__sdlclkp_2.sv)
fi

if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
        tb/unit/four_state_tb.sv "${design[@]}" "${models[@]}" > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "four-state simulation did not build"
    exit 1
fi

if ! timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1; then
    cat "$out/run.log"
    echo "four-state simulation crashed or timed out"
    exit 1
fi

cat "$out/run.log"
grep -v 'finish called' "$out/run.log" | tail -n 1 | grep -qx 'FOUR STATE PASS'
