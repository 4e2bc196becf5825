# The platform's layer RC file also sets the routing layers from these
set env(MIN_ROUTING_LAYER) [lindex $signal_layers 0]
set env(MAX_ROUTING_LAYER) [lindex $signal_layers 1]
set env(MIN_CLK_ROUTING_LAYER) [lindex $clock_layers 0]
source $platform_dir/setRC.tcl
