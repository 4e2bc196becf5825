set handoff_dir [expr {[info exists env(HANDOFF)] ? $env(HANDOFF) : "build/handoff"}]
set load 0.010                   ;# pF, the load that the sign-off runs put on every output

# PORT GROUPS
set groups {
    sym_in      {sym_valid sym_first sym_last sym_data* sym_scale*}
    sym_ready   {sym_ready}
    dec_ready   {dec_ready}
    dec_out     {dec_valid dec_last dec_data*}
    apb_in      {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
    apb_out     {apb_prdata* apb_pready apb_pslverr}
    scan_in     {scan_in*}
    scan_out    {scan_out*}
    resets      {rst_n prst_n}
    clocks      {clk pclk}
}

proc group_of {pin} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return $group
            }
        }
    }
    return ""
}

# Output delay at the given load, by linear interpolation in the table
proc delay_at {index values load} {
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

foreach corner {slow typical fast} {
    set in [open $handoff_dir/jalap_fec.$corner.lib]
    set figures {}
    set group ""
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set group [group_of [regsub {\[\d+\]$} $pin ""]]
            set related $pin
            set pin_load 0.0
            continue
        }

        # A parent timer adds the pin's own capacitance to the load
        regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> pin_load
        regexp {timing_type : (\w+);} $line -> type
        regexp {related_pin : "(\w+)";} $line -> related
        regexp {^\s*(\w+_constraint|cell_rise|cell_fall|\w+_transition)\(} $line -> table
        if {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
            set index [split [string map {" " ""} $index] ,]
        }
        if {$group eq "" || ![regexp {values\("([^"]+)"\)} $line -> values]} {
            continue
        }
        set values [split [string map {" " ""} $values] ,]
        switch -glob -- "$type $table" {
            "setup_rising *_constraint" {
                dict lappend figures "$group setup $related" [lindex $values 0]
            }
            "hold_rising *_constraint" {
                dict lappend figures "$group hold $related" [lindex $values 0]
            }
            "rising_edge cell_*" {
                dict lappend figures "$group output $related" [delay_at $index $values [expr {$load + $pin_load}]]
            }
            "*_clock_tree_path cell_rise" {
                dict lappend figures "$group [lindex [split $type _] 0]_tree $related" [lindex $values 0]
            }
        }
    }
    close $in

    dict for {key numbers} $figures {
        puts [format "port_timing: %-7s %-9s %-8s against %-4s %7.3f to %7.3f ns" $corner {*}$key \
                  [tcl::mathfunc::min {*}$numbers] [tcl::mathfunc::max {*}$numbers]]
    }
}
