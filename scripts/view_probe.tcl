source flow/settings.tcl
set handoff_dir [expr {[info exists env(HANDOFF)] ? $env(HANDOFF) : "build/handoff"}]
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : ""}]

# A correct view comes from the same timer, netlist and SPEF as the flat
# figures, so it agrees to the rounding of its values and, for outputs, the
# interpolation between its load points (well under 1 ps). 5 ps is still
# far below a wrong corner, a 5% derate or the clock uncertainty.
set tolerance 0.005              ;# ns
set load 0.010                   ;# pF, the load that the sign-off runs put on every output

proc fail {message} {
    puts "view_probe: fail ($message)"
    exit 1
}

# PROBED PORTS
set inputs {dec_ready clk apb_psel pclk sym_valid clk}
set outputs {dec_valid clk dec_last clk apb_pready pclk sym_ready clk}

# FILES
set sc_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $libraries $corner]} {
    fail "CORNER is '$corner', not slow, typical or fast"
}
set view $handoff_dir/$design.$corner.lib
set spef $handoff_dir/$design.$corner.spef
set netlist $build_dir/6_final.v
set sc_lib $sc_lib_dir/[dict get $libraries $corner]
set sram_lib $sram_views/${sram_master}_TT_1p8V_25C.lib
foreach file [list $view $spef $netlist $sc_lib $sram_lib] {
    if {![file readable $file]} {
        fail "no $file"
    }
}

# Every probe starts from an ideal edge at the clock pin and an ideal input,
# without uncertainty or derates, in both sessions
proc ideal_constraints {} {
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    unset_timing_derate
    set_drive 0 [all_inputs]
    foreach {port clock} $::inputs {
        unset_input_delay [get_ports $port]
        set_input_delay 0 -clock $clock [get_ports $port]
    }
    foreach {port clock} $::outputs {
        unset_output_delay [get_ports $port]
        set_output_delay 0 -clock $clock [get_ports $port]
        set_load $::load [get_ports $port]
    }
}

# Setup and hold arcs in ns at the clock pin, by edge of the port
proc input_figures {session} {
    set figures {}
    foreach {port clock} $::inputs {
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            foreach {check delay} {setup max hold min} {
                set slacks {}
                foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay] {
                    if {[get_property [get_property $path endpoint_clock] name] eq $clock} {
                        lappend slacks [get_property $path slack]
                    }
                }
                if {![llength $slacks] || ![string is double -strict [lindex $slacks 0]]} {
                    fail "$session has no $check check from $port $edge against $clock"
                }
                set slack [tcl::mathfunc::min {*}$slacks]
                dict set figures "$port $check $edge" [expr {$check eq "setup" ? $period - $slack : -$slack}]
            }
        }
    }
    return $figures
}

# Clock-to-output in ns at the output port, by edge of the port
proc output_figures {session arc} {
    set figures {}
    foreach {port clock} $::outputs {
        foreach edge {rise fall} {
            set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
            if {![llength $path] || [get_property [get_property $path startpoint_clock] name] ne $clock} {
                fail "$session has no path from $clock to $port $edge"
            }
            dict set figures "$port $arc $edge" [get_property [lindex [get_property $path points] end] arrival]
        }
    }
    return $figures
}

# PARENT SESSION
# The view is read first, because once the flat netlist is read its own
# jalap_fec module would take the place of the view in the wrapper
read_liberty $view

set ports [concat {clk pclk} [dict keys $inputs] [dict keys $outputs]]
set connections [lmap port $ports {string cat ".$port" "($port)"}]
set channel [file tempfile wrapper_file view_probe.v]
puts $channel "module view_top ([join $ports {, }]);"
puts $channel "  input [join [concat {clk pclk} [dict keys $inputs]] {, }];"
puts $channel "  output [join [dict keys $outputs] {, }];"
puts $channel "  $design block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper_file
file delete $wrapper_file
link_design view_top
if {[get_property [get_cells block] ref_name] ne $design} {
    fail "the wrapper did not link to the view of $design"
}

create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
ideal_constraints
set parent [input_figures "the view"]
set parent_loaded [output_figures "the view" load]

# The parent counts each output pin's own capacitance (the block's wire to
# the pin) into the load of the arc, on top of its external load
set pin_loads {}
foreach {port clock} $outputs {
    dict set pin_loads $port [get_property [get_lib_pins */$design/$port] capacitance]
}
set_load 0 [get_ports [dict keys $outputs]]
set parent [dict merge $parent [output_figures "the view" output]]

# FLAT SESSION
read_liberty $sc_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
ideal_constraints
set flat [input_figures "flat timing"]
set flat_loaded [output_figures "flat timing" load]

# The timer keeps each net's reduced parasitics from its first delay
# calculation, which the sign-off constraints make at 10 fF, so a new load
# takes effect only once the SPEF is read again
set_load 0 [get_ports [dict keys $outputs]]
read_spef $spef
set flat [dict merge $flat [output_figures "flat timing" output]]

# RESULTS
puts [format "view_probe: %s corner, views %s, netlist %s" $corner $view $netlist]
puts "view_probe: outputs without external load, except the load rows at [expr {1000.0 * $load}] fF"
puts [format "view_probe: %-11s %-6s %-5s %10s %10s %9s %9s" port arc edge "view ns" "flat ns" "diff ps" "limit ps"]
set failed 0
foreach key [dict keys $flat] {
    lassign $key port check edge
    set difference [expr {1000.0 * ([dict get $parent $key] - [dict get $flat $key])}]
    set mark ""
    if {abs($difference) > 1000.0 * $tolerance} {
        set failed 1
        set mark " over"
    }
    puts [format "view_probe: %-11s %-6s %-5s %10.4f %10.4f %9.1f %9.1f%s" $port $check $edge \
              [dict get $parent $key] [dict get $flat $key] $difference [expr {1000.0 * $tolerance}] $mark]
}

# Reported, not held to a limit
foreach key [dict keys $flat_loaded] {
    lassign $key port check edge
    set pin_load [dict get $pin_loads $port]
    puts [format "view_probe: %-11s %-6s %-5s %10.4f %10.4f %9.1f %9s  (pin %.1f fF, parent load %.1f fF)" \
              $port $check $edge [dict get $parent_loaded $key] [dict get $flat_loaded $key] \
              [expr {1000.0 * ([dict get $parent_loaded $key] - [dict get $flat_loaded $key])}] - \
              [expr {1000.0 * $pin_load}] [expr {1000.0 * ($load + $pin_load)}]]
}

if {$failed} {
    puts "view_probe: fail"
    exit 1
}
puts "view_probe: pass"
