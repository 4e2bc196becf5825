source flow/settings.tcl
source flow/corners.tcl
set database [expr {[info exists env(TREE_DB)] ? $env(TREE_DB) : "$build_dir/5_2_cts.odb"}]
read_db $database
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists env(TREE_SPEF)]} {
    read_spef -corner slow $env(TREE_SPEF)
} else {
    estimate_parasitics -placement
}

proc arrival {pin} {
    return [sta::pin_property $pin arrival_max_rise]
}

# The pin through which a clock cell passes the clock on
proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} { return $pin }
    }
    return ""
}

# Each step up from a sink: the driving cell, its input arrival and its
# output arrival, up to the clock port
proc chain {pin} {
    set steps {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects [lindex $driver 0]]
        set input [clock_input $cell]
        if {$input eq ""} break
        lappend steps [list [get_full_name $cell] [get_property $cell ref_name] [arrival $input] [arrival [lindex $driver 0]]]
        set pin $input
    }
    return [lreverse $steps]
}

proc print_chain {title pin} {
    puts "tree: $title [get_full_name $pin] at [format %.3f [arrival $pin]] ns"
    set previous 0.0
    set level 0
    foreach step [chain $pin] {
        lassign $step name master input output
        incr level
        puts [format "tree:   %2d %-28s wire %.3f cell %.3f  out %.3f  %s" $level [string map {sky130_fd_sc_hd__ ""} $master] \
            [expr {$input - $previous}] [expr {$output - $input}] $output $name]
        set previous $output
    }
    puts [format "tree:      last wire %.3f" [expr {[arrival $pin] - $previous}]]
}

# SINKS BY BRANCH
# A branch is the nearest clock gate above a sink, or the clock itself
proc branch {pin} {
    foreach step [lreverse [chain $pin]] {
        lassign $step name master
        if {[string match "*lclkp*" $master]} { return $name }
    }
    return ""
}

set sinks [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set macro_pins [get_pins -hierarchical */sram/clk*]
set gates [get_cells -hierarchical -filter "ref_name =~ *lclkp*"]
puts "tree: [llength $sinks] register clock pins, [llength $macro_pins] macro clock pins, [llength $gates] clock gates"

set groups {}
foreach pin $sinks {
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    set key "$clock [branch $pin]"
    dict lappend groups $key [list [arrival $pin] $pin]
}

# Gated branches of one kind are folded to one line by their name pattern
set kinds {}
dict for {key members} $groups {
    lassign $key clock gate
    regsub -all {\[[0-9]+\]} $gate {[*]} kind
    set sorted [lsort -real -index 0 $members]
    dict lappend kinds "$clock $kind" [list [llength $members] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / [llength $members]}]]
}
puts "tree: branch (clock, gate)                                   gates sinks   least   mean  largest"
dict for {key list} $kinds {
    set sinks_total [tcl::mathop::+ {*}[lmap b $list {lindex $b 0}]]
    set least [lindex [lsort -real [lmap b $list {lindex $b 1 0}]] 0]
    set largest [lindex [lsort -real [lmap b $list {lindex $b 2 0}]] end]
    set mean [expr {[tcl::mathop::+ {*}[lmap b $list {expr {[lindex $b 3] * [lindex $b 0]}}]] / $sinks_total}]
    puts [format "tree: %-58s %5d %5d  %6.3f %6.3f %6.3f" $key [llength $list] $sinks_total $least $mean $largest]
}

# LONGEST AND SHORTEST BRANCHES
foreach clock {clk pclk} {
    set all {}
    dict for {key members} $groups {
        if {[lindex $key 0] eq $clock} { lappend all {*}$members }
    }
    set sorted [lsort -real -index 0 $all]
    print_chain "$clock shortest" [lindex $sorted 0 1]
    print_chain "$clock longest" [lindex $sorted end 1]
    dict for {key members} $groups {
        if {[lindex $key 0] eq $clock && [lindex $key 1] eq ""} {
            set free [lsort -real -index 0 $members]
            print_chain "$clock longest ungated" [lindex $free end 1]
        }
    }
}

# MACRO CLOCK PINS
foreach pin $macro_pins {
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    puts [format "tree: macro %-28s %.3f ns on %s (%s)" [get_full_name $pin] [arrival $pin] [get_full_name $net] [get_full_name $driver]]
}
print_chain "macro" [lindex $macro_pins 0]
puts "tree: end of report"
