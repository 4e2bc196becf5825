source flow/settings.tcl
set mode $env(SDC_MODE)
set handoff_dir [expr {[info exists env(HANDOFF)] ? $env(HANDOFF) : "build/handoff"}]

# FINAL DATABASE AT THE SLOW CORNER
set sc_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $sc_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_views/${sram_master}_TT_1p8V_25C.lib
read_db $build_dir/6_final.odb
read_spef $handoff_dir/$design.slow.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# CONSTRAINTS AS APPLIED
file mkdir $build_dir/reports
set applied $build_dir/reports/handoff_$mode.applied.sdc
write_sdc $applied

# PORT DELAYS ON THE CLOCK PORTS
# A delay that counts from a register's clock pin is moved onto the clock
# port by the pin's arrival at this corner, late for -max and early for
# -min, added to an input delay and taken from an output delay. The
# parent has no such pin, since it sees the block through its views.
set in [open $applied]
set lines [split [read -nonewline $in] \n]
close $in

set resolved {}
set references {}
foreach line $lines {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
              $line -> command value options pin_name targets]} {
        lappend resolved $line
        continue
    }
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1 || [string match *-clock_fall* $options] || ![regexp -- {-(max|min)} $options -> bound]} {
        puts stderr "handoff_sdc: cannot resolve '$line'"
        exit 1
    }
    set arrival [get_property $pin arrival_${bound}_rise]
    dict set references "$pin_name $bound" $arrival
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    lappend resolved [format "%s %.4f %s %s" $command [expr {$value + $sign * $arrival}] $options $targets]
}

if {![dict size $references]} {
    puts stderr "handoff_sdc: $mode has no delay against a register clock pin"
    exit 1
}
dict for {reference arrival} $references {
    puts [format "handoff_sdc: %s arrival %s %.4f ns" $mode $reference $arrival]
}

set out_file $handoff_dir/$design.$mode.sdc
set out [open $out_file w]
puts $out "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc on the final database."
puts $out "# Port delays count from the clock ports at ss_100C_1v60, with the sign-off parasitics."
puts $out "# The written reason for each exception stands in constraints/$mode.sdc."
puts $out [join $resolved \n]
close $out

# DELAYS SEEN AT THE PORTS
# The plain read of the written file must give these again: arrival at
# each input and required time at each output, late and early.
set table [open $build_dir/reports/handoff_$mode.ports w]
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set is_input [expr {[get_property $port direction] eq "input"}]
    foreach bound {max min} {
        if {$is_input} {
            set path [find_timing_paths -from $port -path_delay $bound -sort_by_slack]
        } else {
            set path [find_timing_paths -to $port -path_delay $bound -sort_by_slack]
        }
        if {![llength $path]} {
            continue
        }
        # In shift rst_n meets a clock gate and the asynchronous resets, which
        # are checked in two groups, so the worst path is taken
        set points [get_property [lindex $path 0] points]
        set point [lindex $points [expr {$is_input ? 0 : "end"}]]
        # A clock port starts its paths at the registers, not at itself
        if {[get_full_name [get_property $point pin]] ne $name} {
            continue
        }
        set time [get_property $point [expr {$is_input ? "arrival" : "required"}]]
        puts $table [format "%s %s %.6f" $name $bound $time]
        incr ports
    }
}
close $table
puts "handoff_sdc: $out_file written, $ports port delays listed"
