# PORT REGISTERS
# The registers that inputs reach and that drive outputs, scan ports among
# them, by name
proc port_registers {} {
    global port_register_inputs
    set inputs [get_ports $port_register_inputs]
    set outputs [get_ports {sym_ready dec_valid dec_last dec_data* apb_prdata* apb_pready apb_pslverr scan_out*}]
    set registers {}
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            dict set registers [get_full_name $cell] $cell
        }
    }
    foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            dict set registers [get_full_name $cell] $cell
        }
    }
    return $registers
}

# CLOCK ARRIVAL
# Each register's clock arrival is measured as sign-off measures port
# skew: midway between its early and late latency at the slow corner, by
# the procedures of the sign-off installation that the SDC sources, and
# against the mean over all registers of its clock. In run clean-13 the
# late arrival against the port registers' own mean put
# core/edge_write_data_1[2] 0.384 ns late at ss, inside the ECO's window,
# where sign-off read 0.521 ns against the limit of 0.5 ns.
proc register_latency {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    return [expr {[dict get $found $clock slow] * 1e9}]
}

proc clock_means {} {
    set means {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set sum 0.0
        dict for {pin corners} $pins {
            set sum [expr {$sum + [dict get $corners slow]}]
        }
        dict set means $clock [expr {$sum / [dict size $pins] * 1e9}]
    }
    return $means
}

proc clock_arrivals {registers} {
    set arrivals {}
    dict for {name cell} $registers {
        set pin [get_pins -of_objects $cell -filter "is_clock"]
        if {[llength $pin] != 1} continue
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        dict set arrivals $clock $name [register_latency $pin]
    }
    return $arrivals
}
