source flow/settings.tcl
set corner $env(CORNER)
set database [expr {[info exists env(FINAL_ODB)] ? $env(FINAL_ODB) : "$build_dir/6_final.odb"}]
set handoff_dir [expr {[info exists env(HANDOFF)] ? $env(HANDOFF) : "build/handoff"}]

# ONE CORNER
set sc_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
read_liberty $sc_lib_dir/[dict get $libraries $corner]
read_liberty $sram_views/${sram_master}_TT_1p8V_25C.lib
read_db $database
read_spef $handoff_dir/$design.$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The figures count from an ideal edge at each clock pin, without the 5%
# derates, since the parent adds its own driver and derates
set_drive 0 [get_ports {clk pclk}]
unset_timing_derate

# ARRIVALS
set macro_cells [get_cells -filter "ref_name == $sram_master" *]
set macro_pins {}
foreach cell $macro_cells {
    lappend macro_pins [get_pins [get_full_name $cell]/clk0] [get_pins [get_full_name $cell]/clk1]
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]

foreach clock {clk pclk} {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name $pin] ni $macro_names} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    set macros {}
    foreach pin $macro_pins {
        if {$clock in [lmap seen [get_property $pin clocks] {get_full_name $seen}]} {
            lappend macros [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $registers] || ($clock eq "clk" && [llength $macros] != 2 * [llength $macro_cells])} {
        puts stderr "clock_insertion: $clock has [llength $registers] register and [llength $macros] macro clock pins"
        exit 1
    }

    foreach group {registers macros} {
        set arrivals [set $group]
        if {![llength $arrivals]} {
            continue
        }
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        puts [format "clock_insertion: %s %s %s %d pins, least %.3f, mean %.3f, largest %.3f ns" \
                  $corner $clock $group [llength $arrivals] \
                  [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
    }
}
