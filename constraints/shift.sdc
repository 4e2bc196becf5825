# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# MODE
# Scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# and test mode high, which takes the resets from their pins and deselects
# every memory
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# RESETS
set clk_reset [get_ports rst_n]
set pclk_reset [get_ports prst_n]

set_input_delay {*}$clk_outside -max 16.0 $clk_reset
set_input_delay {*}$clk_outside -min 0.0 $clk_reset
set_input_delay {*}$pclk_outside -max 16.0 $pclk_reset
set_input_delay {*}$pclk_outside -min 0.0 $pclk_reset

# TEST PORTS
set scan_ports_in [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]

set_input_delay {*}$clk_outside -max 16.0 $scan_ports_in
set_input_delay {*}$clk_outside -min 0.0 $scan_ports_in
set_output_delay {*}$clk_outside -max 16.0 $scan_ports_out
set_output_delay {*}$clk_outside -min 0.0 $scan_ports_out
