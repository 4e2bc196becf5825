# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]

# MODE
# Operation holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# and test mode low, so the reset synchronizers and memories work normally
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# RESETS
# rst_n asserts at any time and releases through its two-flop synchronizer,
# so the pin has no clock. Its path is bounded to one clk period without a
# hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous clk reset, as above
set_false_path -hold -from [get_ports rst_n]
# prst_n is handled like rst_n, bounded to one pclk period
set_max_delay 25.0 -ignore_clock_latency -from [get_ports prst_n]
# No hold check on the asynchronous pclk reset, as above
set_false_path -hold -from [get_ports prst_n]

# TEST PORTS
set scan_ports_in [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]

set_input_delay {*}$clk_outside -max 5.0 $scan_ports_in
set_input_delay {*}$clk_outside -min 0.0 $scan_ports_in
set_output_delay {*}$clk_outside -max 5.0 $scan_ports_out
set_output_delay {*}$clk_outside -min 0.0 $scan_ports_out
