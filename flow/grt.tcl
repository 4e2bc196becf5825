source flow/settings.tcl
set_thread_count 4
source flow/corners.tcl
read_db $build_dir/5_2_cts.odb
source flow/dont_use.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# CLOCK WIRING RULE
# The tree builder gives its nets a non-default rule. With it the global
# router overflowed and then dropped the rule net by net, 50 iterations
# each (run route-3); without it the same tree routes with no overflow.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "grt: $ndr_nets clock nets take the default wiring rule"

# GLOBAL ROUTE
# Lower layers keep room for pin access. Set here and not before placement,
# since the placer reads them too and would inflate every cell.
set_global_routing_layer_adjustment met1 $grt_adjustment_met1
set_global_routing_layer_adjustment met2 $grt_adjustment_met2
set_global_routing_layer_adjustment met3 $grt_adjustment_met3
set_global_routing_layer_adjustment met4 $grt_adjustment_met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

file mkdir $build_dir/reports
global_route -allow_congestion -congestion_report_file $build_dir/reports/5_3_congestion.rpt -verbose

# ANTENNAS
# The diodes' incremental routes stop on the overflow that global routing
# already allowed (GRT-0232), so they are allowed it too
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

write_db $build_dir/5_3_grt.odb

# REPORTS
# The tree stage leaves setup and hold met with margin. Repair here runs
# through the incremental router and took over half an hour without
# finishing a pass, so this stage only reports, and the ECO stage repairs
# what the extracted routes still miss.
estimate_parasitics -global_routing
utl::redirectFileBegin $build_dir/reports/5_3_grt_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
utl::redirectFileEnd
