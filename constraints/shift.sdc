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
# Chains 0 to 6 hold clk flops and chain 7 the pclk flops, so each chain's
# ports are timed against its own clock
foreach chain {0 1 2 3 4 5 6 7} {
    set outside [expr {$chain == 7 ? $pclk_outside : $clk_outside}]
    set scan_port_in [get_ports "scan_in\[$chain\]"]
    set scan_port_out [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$outside -max 16.0 $scan_port_in
    set_input_delay {*}$outside -min 0.0 $scan_port_in
    set_output_delay {*}$outside -max 16.0 $scan_port_out
    set_output_delay {*}$outside -min 0.0 $scan_port_out
}
