source flow/settings.tcl
set_thread_count $route_threads

# The stage runs in rounds, each from the database and extraction of the
# round before: ECO_IN names the database read, ECO_OUT the one written
set eco_in $env(ECO_IN)
set eco_out $env(ECO_OUT)
source flow/corners.tcl
read_db $build_dir/$eco_in.odb
source flow/dont_use.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]

# PARASITICS
read_spef $build_dir/$eco_in.spef

# Shift paths are judged too, so the test ports stay free
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: extracted setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
    $setup_before $hold_before $electrical_before]

# WHAT THE EXTRACTION SHOWS
# Pins over the slew or capacitance limit, with their nets' drivers, and
# macro outputs among them
set electrical_report $build_dir/reports/${eco_out}_electrical_before.rpt
report_check_types -max_slew -max_capacitance -violators > $electrical_report
set drivers {}
set macro_outputs {}
set in [open $electrical_report]
foreach line [split [read $in] \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match sky130_sram_* [get_property $cell ref_name]]} {
            dict set macro_outputs [get_full_name $driver] 1
        } else {
            dict set drivers [get_full_name $cell] $cell
        }
    }
}
close $in
set macro_outputs [dict keys $macro_outputs]

# Input ports whose net reaches a cell other than a buffer, a delay cell or
# an antenna diode
set unbuffered_inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {__(buf|clkbuf|dlybuf|clkdlybuf|dlygate|dlymetal|diode)} $master]} {
            lappend unbuffered_inputs [$bterm getName]
            break
        }
    }
}

# The reset synchronizers' delay cells, added once
set reset_delays_missing [expr {[$block findInst clk_reset_delay_0] eq "NULL" || [$block findInst pclk_reset_delay_0] eq "NULL"}]
puts "eco: [llength $macro_outputs] macro outputs over their limits, [llength $unbuffered_inputs] unbuffered inputs ($unbuffered_inputs)"

# REPAIR ROUND
# Only new and resized cells may move, and only nets whose pins changed
# lose their wires before the incremental routes
if {$setup_before < 0 || $hold_before < 0 || $electrical_before > 0 || [llength $unbuffered_inputs] || $reset_delays_missing} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    set_global_routing_layer_adjustment met1 $grt_adjustment_met1
    set_global_routing_layer_adjustment met2 $grt_adjustment_met2
    set_global_routing_layer_adjustment met3 $grt_adjustment_met3
    set_global_routing_layer_adjustment met4 $grt_adjustment_met4
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -start_incremental

    # DRIVERS BY EXTRACTION
    # Estimates give long nets about half their extracted wire capacitance
    # (0.168 against 0.321 pF on a 1 mm net in lane 3, run route-4), so a
    # repair on estimates misses most nets that break the slew or
    # capacitance limit once extracted. The driver of each such net is sized
    # up first, from the extracted figures: buffers and inverters to drive
    # strength 8, other cells to the strongest of 2 and 4.
    set sized 0
    set unsized {}
    dict for {name cell} $drivers {
        set master [get_property $cell ref_name]
        if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} $master -> function strength]
            || [string match clk* $function] || [string match *lclkp $function]} {
            lappend unsized $name
            continue
        }
        set sizes [expr {$function in {buf inv} ? {8} : {4 2}}]
        set done 0
        foreach size $sizes {
            if {$size <= $strength} break
            if {[replace_cell $cell sky130_fd_sc_hd__${function}_$size]} {
                incr sized
                set done 1
                break
            }
        }
        if {!$done} {
            lappend unsized $name
        }
    }
    puts "eco: [dict size $drivers] drivers of nets over the limits by extraction, $sized sized up, [llength $unsized] left as they are"

    # MACRO OUTPUTS
    # A macro output whose extracted load is over its limit gets a buffer
    # at the pin (the channel pair's dout1 pins have none from placement)
    set macro_buffers 0
    foreach name $macro_outputs {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_full_name $net] -location $location \
            -buffer_name eco_macro_buffer_$macro_buffers -net_name eco_macro_net_$macro_buffers
        incr macro_buffers
    }

    # PORT BUFFERS
    # Every input port drives a buffer alone. A scan input rewired to its
    # chain after placement may reach its flop directly.
    set port_buffers 0
    foreach name $unbuffered_inputs {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$bterm getNet] getName] -location $location \
            -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
        incr port_buffers
    }

    # RESET SYNCHRONIZERS
    # In shift the reset pins reach their synchronizers' reset inputs with
    # nothing between, which broke removal at ss by 0.89 ns (clk_reset) and
    # 0.30 ns (pclk_reset) in run route-4. Two delay cells ahead of each
    # synchronizer's two reset inputs take that up; in operation they only
    # add to the assertion delay, which is bounded at one period.
    foreach sync [expr {$reset_delays_missing ? {clk_reset pclk_reset} : {}}] {
        set pins {}
        foreach inst [$block getInsts] {
            if {[regexp "^${sync}\\.(first|second)_stage" [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
                lappend pins [$inst getName]/RESET_B
                set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
            }
        }
        if {[llength $pins] != 2} {
            puts stderr "eco: [llength $pins] reset inputs found for $sync, expected 2"
            exit 1
        }
        foreach stage {0 1} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $pins -location $location \
                -buffer_name ${sync}_delay_$stage -net_name ${sync}_delay_net_$stage
        }
    }
    puts "eco: $macro_buffers macro output buffers, $port_buffers port buffers, reset delay cells [expr {$reset_delays_missing ? "added" : "already in place"}]"


    # Repair reads no extracted parasitics and would fall back to wire-load
    # models, under which the first round saw 58 of the 848 slew and
    # capacitance violations. Placement estimates with a margin take their
    # place for the repairs, with 20% of margin on the limits.
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched $net 1
            }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets rerouted"

    global_route -end_incremental
    detailed_route \
        -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1

    # Rerouted long nets can break the antenna rules again
    for {set round 1} {$round <= 3 && [check_antennas -report_file $build_dir/reports/${eco_out}_antenna.rpt] > 0} {incr round} {
        repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
        detailed_route \
            -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1
    }
    filler_placement $fill_cells
    global_connect

    # The tie-cell padding serves the legalizer. Antenna repair places its
    # diodes without it, and check_placement would then stop on a diode
    # beside a tie cell (run route-5), which the DRC deck judges instead.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose

    estimate_parasitics -global_routing
    puts [format "eco: after the round, by global-route estimate, setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
        [sta::worst_slack -max] [sta::worst_slack -min] \
        [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
} else {
    puts "eco: nothing to repair"
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# FINAL VIEWS
write_db $build_dir/$eco_out.odb
write_def $build_dir/$eco_out.def
write_verilog $build_dir/$eco_out.v

# REPORTS
utl::redirectFileBegin $build_dir/reports/${eco_out}_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
utl::redirectFileEnd
