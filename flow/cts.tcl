source flow/settings.tcl
set_thread_count 4
source flow/corners.tcl
read_db $build_dir/5_1_scan.odb
source flow/dont_use.tcl
source flow/parasitics.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off here and hung on the
# leaf nets of the registers beside them once the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        dict set macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

# A leaf net qualifies when no clock gate lies between it and the macro's
# own clock root
proc ungated_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro pin joins the leaf net of the nearest flop on such a branch.
# For clk1 those are the read path's capture registers, which stand at the
# macro's dout1 edge.
set flops {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $clock ne "NULL" && [$inst findITerm GCLK] eq "NULL" && [$clock getNet] ne "NULL"} {
        set root [ungated_root [$clock getNet]]
        if {$root ne ""} {
            lappend flops [list {*}[centre [$inst getBBox]] [$clock getNet] $root]
        }
    }
}
dict for {iterm root} $macro_clocks {
    lassign [centre [$iterm getBBox]] px py
    set best ""
    foreach flop $flops {
        lassign $flop fx fy net flop_root
        if {$flop_root ne $root} continue
        set distance [expr {abs($fx - $px) + abs($fy - $py)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf $net
        }
    }
    if {$best eq ""} {
        puts stderr "cts: no flop on [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        exit 1
    }
    $iterm connect $leaf
    puts [format "cts: %s/%s on %s, %.0f um from its flop" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$leaf getName] [ord::dbu_to_microns $best]]
}

# TIMING REPAIR
# Port budgets count from the mean register arrival once the tree exists
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Shift paths get hold repair too, so the test ports are left free here
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DETAILED PLACEMENT
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $build_dir/5_2_cts.odb

# REPORTS
estimate_parasitics -placement
utl::redirectFileBegin $build_dir/reports/5_2_cts_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_clock_skew
report_design_area
utl::redirectFileEnd

# Read paths show each macro's clock arrival against its capture register's
utl::redirectFileBegin $build_dir/reports/5_2_cts_read_paths.rpt
foreach macro [get_cells -hierarchical */sram] {
    report_checks -path_delay max -scenes slow -through [get_pins [get_full_name $macro]/dout1*] \
        -format full_clock_expanded -digits 3
}
utl::redirectFileEnd
