set mode $env(SDC_MODE)
set design jalap_fec
set build_dir [expr {[info exists env(FLOW_BUILD)] ? $env(FLOW_BUILD) : "build/flow"}]
set handoff_dir [expr {[info exists env(HANDOFF)] ? $env(HANDOFF) : "build/handoff"}]
set sdc_file [expr {[info exists env(HANDOFF_SDC)] ? $env(HANDOFF_SDC) : "$handoff_dir/$design.$mode.sdc"}]

# TEXT
# The parent has no sign-off installation, and no inner pin of the block
# in its views, so the file may name neither
set in [open $sdc_file]
set text [read $in]
close $in
foreach pattern {{/opt/signoff} {at_mean_arrival} {-reference_pin} {get_pins} {^\s*source\s}} {
    if {[regexp -line -- $pattern $text]} {
        puts stderr "handoff_sdc_read: $sdc_file matches '$pattern'"
        exit 1
    }
}

# PLAIN SESSION
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $build_dir/views/$sram_master.lef
set sc_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $sc_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $build_dir/views/${sram_master}_TT_1p8V_25C.lib
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/$design.slow.spef

utl::teeStringBegin
set read_failed [catch {read_sdc $sdc_file} message]
set sdc_log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $sdc_log]
if {$read_failed || $warnings} {
    puts stderr "handoff_sdc_read: $sdc_file gives $warnings warnings on read_sdc[expr {$read_failed ? ", and $message" : ""}]"
    exit 1
}

report_checks -path_delay min_max

# PORT DELAYS
# Each must equal what the session with the project's constraints gave
set table_file $build_dir/reports/handoff_$mode.ports
set in [open $table_file]
set expected {}
foreach line [split [read -nonewline $in] \n] {
    dict set expected "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $in

set mismatches {}
set compared 0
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
        set point [lindex [get_property [lindex $path 0] points] [expr {$is_input ? 0 : "end"}]]
        if {[get_full_name [get_property $point pin]] ne $name} {
            continue
        }
        set time [get_property $point [expr {$is_input ? "arrival" : "required"}]]
        set key "$name $bound"
        if {![dict exists $expected $key]} {
            lappend mismatches "$key: $time here, none in the project's session"
        } elseif {abs($time - [dict get $expected $key]) > 1e-4} {
            lappend mismatches "$key: $time here, [dict get $expected $key] in the project's session"
        }
        dict unset expected $key
        incr compared
    }
}
dict for {key time} $expected {
    lappend mismatches "$key: none here, $time in the project's session"
}

if {[llength $mismatches]} {
    puts stderr "handoff_sdc_read: $sdc_file has [llength $mismatches] port delays that differ, first [lindex $mismatches 0]"
    exit 1
}
puts "handoff_sdc_read: $sdc_file reads in a plain session, and its $compared port delays agree"
