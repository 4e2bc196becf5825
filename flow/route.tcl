source flow/settings.tcl
set_thread_count $route_threads
source flow/corners.tcl
read_db $build_dir/5_3_grt.odb
source flow/dont_use.tcl

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build_dir/reports
detailed_route \
    -output_drc $build_dir/reports/5_4_route_drc.rpt -verbose 1

# Long nets can still break the antenna rules after routing, so they get
# one more round of diodes and a reroute of what changed
if {[check_antennas -report_file $build_dir/reports/5_4_antenna.rpt] > 0} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    detailed_route \
        -output_drc $build_dir/reports/5_4_route_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/reports/5_4_antenna.rpt
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/5_4_route.odb
