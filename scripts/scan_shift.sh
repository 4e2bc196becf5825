#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${FLOW_BUILD:-build/flow}
netlist=${1:-$build/6_final.v}
chains=${2:-$build/reports/scan_chains.rpt}
out=$build/scan_shift/$(basename "$netlist" .v)
mkdir -p "$out"

for file in "$netlist" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: $file is missing"
        echo "BENCH FAIL"
        exit 1
    fi
done

# CELL MODELS
# Yosys writes a model of every cell from the slow Liberty. It leaves out
# the clock gate, whose model the bench brings; repair may have given a
# gate another drive strength, and each size found gets a copy of the
# model under its own name.
gates=$(grep -ho 'sky130_fd_sc_hd__sdlclkp_[0-9]*' "$netlist" | sort -u)
if [ -z "$gates" ]; then
    echo "scan_shift: no clock gate in $netlist"
    echo "BENCH FAIL"
    exit 1
fi
: > "$out/clock_gates.v"
for gate in $gates; do
    sed "s/sky130_fd_sc_hd__sdlclkp_2/$gate/" tb/models/sky130_fd_sc_hd__sdlclkp_2.sv >> "$out/clock_gates.v"
done
yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1

# Taps and fill have no function and no Liberty model
grep -vE '^\s*sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_[0-9]+ [^ ]+ \(\);$' "$netlist" > "$out/netlist.v"

# CHAIN LENGTHS
# The scan stage's report gives each chain's length, which the bench holds
# the netlist to
lengths=()
while read -r _ chain _ flops _; do
    lengths+=("+length$chain=$flops")
done < "$chains"
if [ "${#lengths[@]}" != 8 ]; then
    echo "scan_shift: ${#lengths[@]} chains in $chains, expected 8"
    echo "BENCH FAIL"
    exit 1
fi

# BUILD AND RUN
if ! verilator --binary --timing -j 4 -O1 --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        --top-module scan_shift_tb -Mdir "$out/obj" \
        tb/unit/scan_shift_tb.sv "$out/netlist.v" "$out/cells.v" \
        "$out/clock_gates.v" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "scan_shift: the bench did not build"
    echo "BENCH FAIL"
    exit 1
fi

"$out/obj/Vscan_shift_tb" +verilator+seed+7 +verilator+rand+reset+2 "${lengths[@]}" | tee "$out/run.log"
grep -qx 'BENCH PASS' "$out/run.log"
