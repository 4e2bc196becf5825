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
# Chains 0 to 6 hold clk flops and chain 7 the pclk flops, so each chain's
# ports are timed against its own clock
foreach chain {0 1 2 3 4 5 6 7} {
    set outside [expr {$chain == 7 ? $pclk_outside : $clk_outside}]
    set scan_port_in [get_ports "scan_in\[$chain\]"]
    set scan_port_out [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$outside -max 5.0 $scan_port_in
    set_input_delay {*}$outside -min 0.0 $scan_port_in
    set_output_delay {*}$outside -max 5.0 $scan_port_out
    set_output_delay {*}$outside -min 0.0 $scan_port_out
}
