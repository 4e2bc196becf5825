source flow/settings.tcl
set_thread_count 4
source flow/corners.tcl
read_db $build_dir/3_pdn.odb
source flow/dont_use.tcl
source flow/parasitics.tcl
source flow/check_sdc.tcl

set block [ord::get_db_block]
set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sram_insts [lindex [split [$inst getName] /] 0] $inst
    }
}

# GLOBAL PLACEMENT
# Buffering and repair skip nets held by case analysis, yet scan_en reaches
# every clock gate and test_mode every memory and reset mux. Both are left
# free until repair is done, and held again for the reports.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/4_1_global.odb

# TIE CELLS
# One tie cell drove many pins across the core and broke the slew limit,
# so every load gets a tie cell of its own beside it
foreach port {LO HI} {
    set tie_cell [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0]
    set tie_library [get_name [get_property $tie_cell library]]
    repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/$port
}

# MACRO PIN DRIVERS
# Each pin's driver goes 4 um out from the pin, on the side the pin faces
proc beside_pin {iterm} {
    set box [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [ord::microns_to_dbu 4]
    if {$x - [$inst_box xMin] < $step} { set x [expr {[$inst_box xMin] - $step}] }
    if {[$inst_box xMax] - $x < $step} { set x [expr {[$inst_box xMax] + $step}] }
    if {$y - [$inst_box yMin] < $step} { set y [expr {[$inst_box yMin] - $step}] }
    if {[$inst_box yMax] - $y < $step} { set y [expr {[$inst_box yMax] + $step}] }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Address and mask pins ask for a slew that only a strong driver right at
# the pin comes near, so every such pin gets a driver of its own
set drivers 0
dict for {name inst} $sram_insts {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr[01]|wmask0)\[} $pin] || [$iterm getNet] eq "NULL"} continue
        insert_buffer -buffer_cell $address_driver -load_pins [list [$inst getName]/$pin] \
            -location [beside_pin $iterm] -buffer_name address_driver_$drivers -net_name address_pin_$drivers
        incr drivers
    }
}

# dout1 of a macro that feeds a bank-select mux allows 27.6 fF, less than
# the wire to its partner's side, so a buffer at each pin takes the wire
set read_buffers 0
dict for {name inst} $sram_insts {
    if {[string match $unbuffered_reads $name]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {dout1*} $pin] || [$iterm getNet] eq "NULL"} continue
        insert_buffer -buffer_cell $read_buffer -net [[$iterm getNet] getName] \
            -location [beside_pin $iterm] -buffer_name read_buffer_$read_buffers -net_name read_pin_$read_buffers
        incr read_buffers
    }
}
puts "place: $drivers address drivers, $read_buffers read buffers"

# REPAIR
estimate_parasitics -placement
repair_design

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DETAILED PLACEMENT
# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# REPORTS
estimate_parasitics -placement
file mkdir $build_dir/reports

utl::redirectFileBegin $build_dir/reports/4_place_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# The worst setup path ending in each unit, named by its top instance
set worst {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [$path_end pin]
    regexp {^[^./\[]+} [get_full_name $endpoint] unit
    if {![dict exists $worst $unit]} {
        dict set worst $unit $endpoint
    }
}

utl::redirectFileBegin $build_dir/reports/4_place_units.rpt
dict for {unit endpoint} $worst {
    report_checks -path_delay max -scenes slow -to $endpoint -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
}
utl::redirectFileEnd
