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
# The kit's maximum rules at the slow corner and minimum rules at the fast
read_spef -corner slow $build_dir/$eco_in.slow.spef
read_spef -corner fast $build_dir/$eco_in.fast.spef

# Shift paths are judged too, so the test ports stay free
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# SHIFT RESET RELEASE
# In shift the reset pins reach the registers through the synchronizers'
# test bypass, and their release is timed against the clocks from the mean
# register arrival. Func cuts hold from these pins, so the shift mode's
# minimum input delays stand in here for the hold repair. In run clean-8
# removal at ss missed by 0.28 ns at a demapper register whose clock came
# 0.44 ns after the mean, and no stage had seen it.
foreach {port clock} {rst_n clk prst_n pclk} {
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $port]
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: extracted setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" \
    $setup_before $hold_before $electrical_before]

# The last round writes its database only with no antenna violation left
set eco_last [expr {[info exists env(ECO_LAST)] && $env(ECO_LAST)}]

# ANTENNAS
# Nets that check_antennas lists, each with the pins under it that have a
# VIOLATED ratio. The report also lists the other pins of a violating net,
# and taking them all put 102 buffers beside 14 violating pins in run
# clean-5's first round.
proc antenna_nets {report} {
    set nets {}
    set net ""
    set pin ""
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            dict set nets $net {}
            set pin ""
        } elseif {$net ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [string match {*(VIOLATED)*} $line]} {
            if {[lsearch -exact [dict get $nets $net] $pin] < 0} {
                dict lappend nets $net $pin
            }
        }
    }
    close $in
    # A listed net with no violating pin is a report this parser misreads
    dict for {name pins} $nets {
        if {[llength $pins] == 0} {
            puts stderr "eco: antenna report lists net $name with no VIOLATED pin"
            exit 1
        }
    }
    return $nets
}
proc pin_location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# Pins that still break the rules at the start of the round, the last
# round's diodes notwithstanding. Run clean-4 left edg0_macro_read_data_1[23]
# at a side-area ratio of 1,887 against 400 on met1 at a mux input after
# three rounds of diodes: 340 um of met1 along one row reach the gate before
# any via, and the diodes beside it joined the net higher up. A macro input
# has a gate area of only 0.06 um2 in the run-time LEF, and 50 diodes went
# onto chn_g0/sram/din0[17], whose slew then broke the limit. Each such pin
# (clock pins aside) gets a buf_16 beside it, whose input gate of
# 1.485 um2 takes the long wire at a twelfth of a mux input's ratio and a
# twenty-fifth of a macro input's, and whose output leaves only a stub.
proc antenna_pins {report} {
    set antenna_pins {}
    dict for {net_name pins} [antenna_nets $report] {
        set net [get_nets -quiet $net_name]
        if {$net eq ""} {
            puts stderr "eco: antenna report names net $net_name, which is not in the design"
            exit 1
        }
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        foreach pin_name $pins {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            }
            if {$pin eq ""} {
                puts stderr "eco: antenna report names pin $pin_name, which is not in the design"
                exit 1
            }
            dict set antenna_pins [get_full_name $pin] $pin
        }
    }
    return [dict values $antenna_pins]
}
set ::antenna_buffers 0
proc insert_antenna_buffers {pins} {
    foreach pin $pins {
        insert_buffer -buffer_cell $::antenna_buffer -load_pins $pin -location [pin_location $pin] \
            -buffer_name eco_antenna_buffer_$::antenna_buffers -net_name eco_antenna_net_$::antenna_buffers
        incr ::antenna_buffers
    }
}
set antenna_before [check_antennas -report_file $build_dir/reports/${eco_out}_antenna_before.rpt]
set antenna_start_pins [antenna_pins $build_dir/reports/${eco_out}_antenna_before.rpt]
puts "eco: $antenna_before antenna violations at the start, [llength $antenna_start_pins] pins on their nets to buffer"

# ECO ROUTE
# An incremental detailed route can stop on a pin without an access point
# (DRT-1231), on a cell next to the changes. Run t1 stopped so on
# decoded_output.dec_data[6] in its first round. The instance's nets lose
# their wires and the route runs again, up to three times. The tool names
# the pin only in its message, so the route's output is captured and
# printed again.
proc eco_detailed_route {report} {
    set handled {}
    for {set attempt 1} {1} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set output [utl::redirectStringEnd]
        puts -nonewline $output
        if {!$failed} return
        set pins {}
        foreach line [split $output \n] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $handled} {
                lappend pins $pin
            }
        }
        if {$attempt > 3 || ![llength $pins]} {
            error $message
        }
        foreach pin $pins {
            lappend handled $pin
            set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for the pin $pin of DRT-1231"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        puts "eco: detailed route stopped on pins without access point ($pins), their instances' nets lose their wires, attempt [expr {$attempt + 1}]"
    }
}

# WHAT THE EXTRACTION SHOWS
# Pins over the slew or capacitance limit: the cells that drive their
# nets, and macro outputs among the drivers. Clock nets are left to the
# clock section below.
proc electrical_drivers {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set drivers {}
    set macro_outputs {}
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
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
    return [list $drivers [dict keys $macro_outputs]]
}

# The next drive strength of a cell's own function, or of a plain buffer
# for a clock buffer that drives data. Empty where none is left.
proc next_size {master} {
    if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} $master -> function strength]} {
        return ""
    }
    if {[string match *lclkp $function] || [string match dly* $function] || [string match clkdly* $function]} {
        return ""
    }
    if {$function eq "clkbuf"} {
        set function buf
        incr strength -1
    }
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */sky130_fd_sc_hd__${function}_*] {
        if {[regexp "^sky130_fd_sc_hd__${function}_(\\d+)\$" [get_name $lib_cell] -> size] && ![get_property $lib_cell dont_use]} {
            lappend sizes $size
        }
    }
    foreach size [lsort -integer -unique $sizes] {
        if {$size > $strength} {
            return sky130_fd_sc_hd__${function}_$size
        }
    }
    return ""
}

lassign [electrical_drivers $build_dir/reports/${eco_out}_electrical_before.rpt] drivers macro_outputs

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

# CLOCK SINKS ON TRUNK NETS
# The tree builder left a few registers on nets that drive four or more of
# its buffers. Such a net's slew at the typical corner (374 ps on
# sequencer.d_scale[11], run signoff-1) is over the clock slew limit of the
# specification at the register, where the leaf nets stay under it.
set trunk_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match *__clkbuf_* [$master getName]]} {
            incr buffers
        } elseif {[$master isSequential] || [string match *lclkp* [$master getName]]} {
            lappend registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {$buffers >= 4 && [llength $registers]} {
        dict set trunk_sinks [$net getName] $registers
    }
}

# PORT REGISTERS
# The registers that inputs reach and that drive outputs, scan ports among
# them, and the clock arrival at each, at the slow corner. The
# specification bounds their spread about the mean of each clock (port
# skew); run signoff-1 found one 0.674 ns early and one 0.64 ns late. Those
# more than 0.4 ns early get a delay cell at the clock pin; those more than
# 0.4 ns late take their clock from the net ahead of their leaf buffer.
source flow/port_registers.tcl
set port_registers [port_registers]
set clock_means [clock_means]
set port_early {}
set port_late {}
dict for {clock arrivals} [clock_arrivals $port_registers] {
    set mean [dict get $clock_means $clock]
    dict for {name arrival} $arrivals {
        if {$arrival < $mean - 0.4} {
            dict set port_early $name [list [dict get $port_registers $name] $mean]
        } elseif {$arrival > $mean + 0.4} {
            dict set port_late $name [list [dict get $port_registers $name] $mean]
        }
    }
    puts [format "eco: %d port registers on %s, mean register clock arrival %.3f ns at the slow corner, port registers %.3f to %.3f" \
        [dict size $arrivals] $clock $mean [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}
puts "eco: [dict size $trunk_sinks] trunk nets with registers, port registers early: [dict keys $port_early], late: [dict keys $port_late]"

# The reset synchronizers' delay cells, added once
# (insert_buffer appends a number to the names it is given)
set reset_delays_missing 0
foreach sync {clk_reset pclk_reset} {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match ${sync}_delay_* [$inst getName]]} {
            set found 1
            break
        }
    }
    if {!$found} {
        set reset_delays_missing 1
    }
}
puts "eco: [llength $macro_outputs] macro outputs over their limits, [llength $unbuffered_inputs] unbuffered inputs ($unbuffered_inputs)"

# REPAIR ROUND
# Only new and resized cells may move, and only nets whose pins changed
# lose their wires before the incremental routes
if {$setup_before < 0 || $hold_before < $eco_hold_margin || $electrical_before > 0 || [llength $unbuffered_inputs] || $reset_delays_missing
    || [dict size $trunk_sinks] || [dict size $port_early] || [dict size $port_late] || $antenna_before > 0} {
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
    # capacitance limit once extracted. The drivers of such nets are sized
    # up here, one drive strength a pass, against the extracted figures,
    # which stay in place for nets whose wires don't change. The limit is
    # held 10% tighter for the passes, since the nets are routed again.
    set_max_transition [expr {1.5 * 0.9}] [current_design]
    set sized 0
    set unsized {}
    for {set pass 1} {$pass <= 6} {incr pass} {
        lassign [electrical_drivers $build_dir/reports/${eco_out}_electrical_pass$pass.rpt] pass_drivers
        set unsized {}
        set pass_sized 0
        dict for {name cell} $pass_drivers {
            set master [next_size [get_property $cell ref_name]]
            if {$master ne "" && [replace_cell $cell $master]} {
                incr pass_sized
            } else {
                dict set unsized $name $cell
            }
        }
        incr sized $pass_sized
        puts "eco: sizing pass $pass, [dict size $pass_drivers] drivers over the limits with 10% margin, $pass_sized sized up"
        if {$pass_sized == 0} break
    }
    set_max_transition 1.5 [current_design]
    puts "eco: $sized drive strengths raised, [dict size $unsized] drivers left over the limits with margin ([dict keys $unsized])"

    # A driver with no larger size drives a buffer, which then takes the
    # loads. For a buffer with many loads (a buf_16 on the scan enable's
    # tree at 1.503 ns, run signoff-2) it stands at the centre of the load
    # pins. A delay cell is weak, and it keeps a short wire only with the
    # buffer beside it: five hold delay cells of chn_g0, left over the
    # limit with margin in run clean-4, drive macro pins across the macro.
    set load_buffers 0
    dict for {name cell} $unsized {
        set delay_cell [regexp {__(dly|clkdly)} [get_property $cell ref_name]]
        foreach driver [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
            set x 0
            set y 0
            set loads 0
            foreach iterm [[sta::sta_to_db_net $net] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set box [$iterm getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr loads
            }
            if {$loads == 0} continue
            if {$delay_cell} {
                set location [pin_location $driver]
            } else {
                set location [list [ord::dbu_to_microns [expr {round($x / $loads)}]] [ord::dbu_to_microns [expr {round($y / $loads)}]]]
            }
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_full_name $net] -location $location \
                -buffer_name eco_load_buffer_$load_buffers -net_name eco_load_net_$load_buffers
            incr load_buffers
        }
    }
    puts "eco: $load_buffers buffers for drivers with no larger size"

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

    # ANTENNA BUFFERS
    insert_antenna_buffers $antenna_start_pins
    puts "eco: $::antenna_buffers antenna buffers beside the pins left over the rules"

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

    # CLOCK FIXES
    # Each register on a trunk net gets a leaf buffer of its own
    set leaf_buffers 0
    dict for {net_name pins} $trunk_sinks {
        foreach pin_name $pins {
            set inst [$block findInst [file dirname $pin_name]]
            set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins $pin_name] -location $location \
                -buffer_name eco_leaf_buffer_$leaf_buffers -net_name eco_leaf_net_$leaf_buffers
            [[$inst findITerm [file tail $pin_name]] getNet] setSigType CLOCK
            incr leaf_buffers
        }
    }
    # An early port register gets the delay cell that brings its clock
    # nearest the mean, measured here at the slow corner
    set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
        sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
    set port_delays 0
    dict for {name register} $port_early {
        lassign $register cell mean
        set inst [sta::sta_to_db_inst $cell]
        set pin [get_pins -of_objects $cell -filter "is_clock"]
        set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
        set arrival_before [register_latency $pin]
        insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location $location \
            -buffer_name eco_port_delay_$port_delays -net_name eco_port_delay_net_$port_delays
        [[$inst findITerm [get_property $pin lib_pin_name]] getNet] setSigType CLOCK
        set delay_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set best ""
        foreach master $delay_cells {
            replace_cell $delay_cell $master
            set error [expr {abs([register_latency $pin] - $mean)}]
            if {$best eq "" || $error < [lindex $best 1]} {
                set best [list $master $error]
            }
        }
        replace_cell $delay_cell [lindex $best 0]
        puts [format "eco: %s clock %.3f -> %.3f ns against the mean %.3f, by %s" $name $arrival_before \
            [register_latency $pin] $mean [lindex $best 0]]
        incr port_delays
    }
    # A late port register moves to the net ahead of its leaf buffer, where
    # that net drives fewer than four buffers. Where it drives more, the
    # register takes a buffer of its own from the net one level further up,
    # since a register on such a net sees a trunk's slew. In run clean-8
    # the reset synchronizer stood 0.84 ns late at ss, on a leaf 1.2 mm from
    # the buffer ahead of it. A buffer that makes it early gets its delay
    # cell in the next round.
    set port_moves 0
    set port_taps 0
    set moved_nets {}
    dict for {name register} $port_late {
        lassign $register cell mean
        set inst [sta::sta_to_db_inst $cell]
        set pin [get_pins -of_objects $cell -filter "is_clock"]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set leaf [[$iterm getNet] getFirstOutput]
        if {$leaf eq "NULL" || ![string match *__clkbuf_* [[[$leaf getInst] getMaster] getName]]} {
            puts "eco: $name left where it is, its clock net has no buffer driver"
            continue
        }
        set upstream [[[$leaf getInst] findITerm A] getNet]
        set buffers 0
        foreach load [$upstream getITerms] {
            if {[string match *__clkbuf_* [[[$load getInst] getMaster] getName]]} {incr buffers}
        }
        if {$buffers >= 4} {
            set trunk [$upstream getFirstOutput]
            if {$trunk eq "NULL" || ![string match *__clkbuf_* [[[$trunk getInst] getMaster] getName]]} {
                puts "eco: $name left where it is, the net ahead of its leaf buffer drives $buffers buffers"
                continue
            }
            set source [[[$trunk getInst] findITerm A] getNet]
            set arrival_before [register_latency $pin]
            set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] eco_port_tap_$port_taps]
            set tap_net [odb::dbNet_create $block eco_port_tap_net_$port_taps]
            $tap_net setSigType CLOCK
            [$tap findITerm A] connect $source
            [$tap findITerm X] connect $tap_net
            lappend moved_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect $tap_net
            $tap setLocation {*}[$inst getLocation]
            $tap setPlacementStatus PLACED
            puts [format "eco: %s clock from a buffer of its own on net %s, %.3f ns before against the mean %.3f" \
                $name [$source getName] $arrival_before $mean]
            incr port_taps
            continue
        }
        set arrival_before [register_latency $pin]
        lappend moved_nets [$iterm getNet] $upstream
        $iterm disconnect
        $iterm connect $upstream
        puts [format "eco: %s clock %.3f -> %.3f ns against the mean %.3f, from net %s" $name $arrival_before \
            [register_latency $pin] $mean [$upstream getName]]
        incr port_moves
    }
    puts "eco: $leaf_buffers leaf buffers for trunk registers, $port_delays port register delay cells, $port_moves port registers moved up their tree, $port_taps given a buffer of their own"


    # HOLD BY EXTRACTION
    # With the extracted figures in place, hold repair sees the paths that
    # extraction puts under the margin (25 endpoints below 0.05 ns at the
    # fast corner on the database of run signoff-2, worst +0.010 ns, all
    # raised to +0.053 ns); estimates would show other paths
    repair_timing -hold -hold_margin $eco_hold_margin
    puts [format "eco: hold %.3f ns by extraction after its repair" [sta::worst_slack -min]]

    # Repair reads no extracted parasitics and would fall back to wire-load
    # models, under which the first round saw 58 of the 848 slew and
    # capacitance violations. Placement estimates with a margin take their
    # place for the repairs, with 20% of margin on the limits.
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20

    # Setup is repaired to 0.6 ns here, not to the tree stage's 0.05 ns, to
    # keep the specification's margin of 0.5 ns at ss. In run clean-6 one
    # path into a lane's phase-gated register ran through seven hold delay
    # cells and read +0.412 ns by extraction, with 0.55 ns of hold slack to
    # give back at ff.
    repair_timing -setup -setup_margin 0.6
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
    # A register that changed clock net keeps its place and size
    foreach net $moved_nets {
        dict set touched $net 1
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets rerouted"

    global_route -end_incremental
    eco_detailed_route $build_dir/reports/${eco_out}_drc.rpt

    # Rerouted long nets can break the antenna rules again. Diodes and
    # buffers beside the pins left take turns, the count is taken after
    # every route, so that the last one is known. A diode round left one
    # or two nets in each of three rounds of run clean-4 and its probe.
    set antenna_left [check_antennas -report_file $build_dir/reports/${eco_out}_antenna.rpt]
    for {set round 1} {$round <= 4 && $antenna_left > 0} {incr round} {
        if {$round % 2} {
            repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
        } else {
            set pins [antenna_pins $build_dir/reports/${eco_out}_antenna.rpt]
            set before {}
            foreach inst [$block getInsts] {
                dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
            }
            global_route -start_incremental
            insert_antenna_buffers $pins
            set locked {}
            foreach inst [$block getInsts] {
                if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            detailed_placement
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            set touched {}
            foreach inst [$block getInsts] {
                if {[dict exists $before [$inst getName]]
                    && [dict get $before [$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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
            global_route -end_incremental
            puts "eco: antenna pass $round, [llength $pins] buffers beside the pins left, [dict size $touched] nets rerouted"
        }
        eco_detailed_route $build_dir/reports/${eco_out}_drc.rpt
        set antenna_left [check_antennas -report_file $build_dir/reports/${eco_out}_antenna.rpt]
        puts "eco: antenna pass $round, $antenna_left violations left"
    }
    puts "eco: $antenna_left antenna violations after the round's repairs"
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
    set antenna_left 0
    puts "eco: nothing to repair"
}
if {$eco_last && $antenna_left > 0} {
    write_db $build_dir/${eco_out}_failed.odb
    puts stderr "eco: $antenna_left antenna violations left in the last round (reports/${eco_out}_antenna.rpt); database written as ${eco_out}_failed.odb"
    exit 1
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
