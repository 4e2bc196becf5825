source flow/settings.tcl
set_thread_count 4
source flow/corners.tcl
read_db $build_dir/4_place.odb
source flow/parasitics.tcl

# GLOBAL ROUTE
# Lower layers keep room for pin access, as the detailed router will need it
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

file mkdir $build_dir/reports
global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt -verbose
write_guides $build_dir/5_route_estimate.guide
