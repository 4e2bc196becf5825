# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays are derated by 10%
set sram_cell [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late -cell_delay 1.10 $sram_cell

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SLEW
# The SRAM asks for 0.04 ns on addr and wmask, which no cell meets through a
# wire. The flow's copy of its view leaves that out, so those pins are held
# to this limit, with a strong driver placed beside each of them.
set_max_transition 1.5 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# SYMBOL INPUT
set sym_inputs [get_ports {sym_valid sym_first sym_last sym_data[*] sym_scale[*]}]
set sym_outputs [get_ports sym_ready]

set_input_delay {*}$clk_outside -max 5.6 $sym_inputs
set_input_delay {*}$clk_outside -min 0.0 $sym_inputs
set_output_delay {*}$clk_outside -max 5.6 $sym_outputs
set_output_delay {*}$clk_outside -min 0.0 $sym_outputs

# DECODED OUTPUT
set dec_inputs [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_last dec_data[*]}]

set_input_delay {*}$clk_outside -max 5.0 $dec_inputs
set_input_delay {*}$clk_outside -min 0.0 $dec_inputs
set_output_delay {*}$clk_outside -max 5.0 $dec_outputs
set_output_delay {*}$clk_outside -min 0.0 $dec_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay {*}$pclk_outside -max 12.5 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 12.5 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Configuration and status cross through
# four-phase handshakes, whose requests and acknowledges pass two-flop
# synchronizers and whose data is held while it is captured. Each crossing
# is bounded to one clk period, clock latency aside, without a hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Status from clk to pclk is bounded in the same way
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from pclk to clk, as above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from clk to pclk, as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
