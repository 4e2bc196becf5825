#!/usr/bin/env bash
set -euo pipefail

netlist=${1:-build/flow/6_final.v}
if [ ! -f "$netlist" ]; then
    echo "macro_count: $netlist is missing"
    exit 1
fi

# The withdrawn macro must be gone, and at most ten remain
withdrawn=$(grep -cE '^\s*sky130_sram_2kbyte_1rw1r_32x512_8\s' "$netlist" || true)
macros=$(grep -cE '^\s*sky130_sram_[a-z0-9_]+\s' "$netlist" || true)
echo "macro_count: $macros macros, $withdrawn of 512x32"
if [ "$withdrawn" != 0 ] || [ "$macros" -gt 10 ] || [ "$macros" = 0 ]; then
    echo "macro_count: FAIL"
    exit 1
fi
echo "macro_count: PASS"
