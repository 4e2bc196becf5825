source flow/settings.tcl
set_thread_count 4

# FINAL REPORT
# The last ECO round's database with its own extraction at each corner, in
# one mode as sign-off judges it, so that the flow's last figures can be
# set beside the sign-off run's
set sdc_mode [expr {[info exists env(SDC_MODE)] ? $env(SDC_MODE) : "func"}]
set report [expr {$sdc_mode eq "func" ? "6_final_flow.rpt" : "6_final_flow_$sdc_mode.rpt"}]
source flow/corners.tcl
read_db $build_dir/6_final.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/$sdc_mode.sdc
read_spef -corner slow $build_dir/6_final.slow.spef
read_spef -corner fast $build_dir/6_final.fast.spef

utl::redirectFileBegin $build_dir/reports/$report
puts "final: 6_final.odb with 6_final.slow.spef and 6_final.fast.spef, $sdc_mode mode"
foreach corner {slow fast} {
    foreach delay {max min} {
        puts "final: $corner $delay"
        report_checks -path_delay $delay -scenes $corner -format end -group_path_count 3 -digits 3
    }
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3
puts "final: end of report"
utl::redirectFileEnd
