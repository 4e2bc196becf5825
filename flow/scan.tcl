source flow/settings.tcl
set_thread_count 4
source flow/corners.tcl
read_db $build_dir/4_place.odb
source flow/dont_use.tcl
source flow/parasitics.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# DOMAINS
# The pclk chain holds the register block's pclk side and its reset
# synchronizer. Every other flop is on clk, behind a clock gate or not.
# The clock is followed from its port through buffers and gates
set pclk_flops {}
set nets [list [[$block findBTerm pclk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
            dict set pclk_flops [$inst getName] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# SCAN FLOPS
set scan_twin {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp edfxtp sedfxtp}

proc swap_to_scan {inst scan_master} {
    global block
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }

    # The new cell takes the old one's name, so registers keep their names
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    return $scan_inst
}

set clk_chain {}
set pclk_chain {}
set unmapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master -> function drive]} continue
    if {![dict exists $scan_twin $function]} {
        if {[[$inst getMaster] isSequential] && $function ne "sdlclkp"} {
            lappend unmapped "[$inst getName] ($master)"
        }
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__[dict get $scan_twin $function]_$drive]
    if {$scan_master eq "NULL"} {
        lappend unmapped "[$inst getName] ($master)"
        continue
    }
    set pclk [dict exists $pclk_flops [$inst getName]]
    set scan_inst [swap_to_scan $inst $scan_master]
    if {$pclk} {
        lappend pclk_chain $scan_inst
    } else {
        lappend clk_chain $scan_inst
    }
}
if {[llength $unmapped]} {
    puts stderr "scan: [llength $unmapped] flops without a scan twin, first [lindex $unmapped 0]"
    exit 1
}
puts "scan: [llength $clk_chain] clk flops and [llength $pclk_chain] pclk flops swapped"

# CHAIN ORDER
# A chain runs up its strip in bands, west to east and back, from the scan
# inputs on the south edge toward the north
set band_height 30.0

proc serpentine {insts} {
    global band_height
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] {
        lappend ordered $item
    }
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap item $ordered {lindex $item 2}]
}

# A synchronizer's first stage is followed by its own second stage, so its
# output feeds nothing else in shift either, and no chain ends on it
proc keep_synchronizers {insts} {
    set partner {}
    set second_stages {}
    foreach inst $insts {
        if {![string match *first_stage* [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
                dict set partner $inst [$iterm getInst]
                dict set second_stages [$iterm getInst] 1
            }
        }
    }
    set ordered {}
    foreach inst $insts {
        if {[dict exists $second_stages $inst]} continue
        lappend ordered $inst
        if {[dict exists $partner $inst]} {
            lappend ordered [dict get $partner $inst]
        }
    }
    return $ordered
}

# clk flops are split into seven strips of equal count, west to east
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $clk_chain]
set clk_chains 7
set per_chain [expr {int(ceil([llength $by_x] / double($clk_chains)))}]
set chains {}
for {set i 0} {$i < $clk_chains} {incr i} {
    lappend chains [keep_synchronizers [serpentine [lrange $by_x [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]]]]
}
lappend chains [keep_synchronizers [serpentine $pclk_chain]]

# STITCHING
proc port_net {name} {
    global block
    return [[$block findBTerm $name] getNet]
}

# Each input port has its buffer from placement, whose output is the net to use
proc buffered_input {name} {
    set net [port_net $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm X] ne "NULL"} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

set scan_enable [buffered_input scan_en]
set tie_cells {}
set report {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [buffered_input "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties scan_out low. The buffer that took the tie now takes the
    # chain's last flop.
    set net [port_net "scan_out\[$chain\]"]
    while {1} {
        set driver [$net getFirstOutput]
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL"} break
        set upstream [$input getNet]
        set source [[$upstream getFirstOutput] getInst]
        if {[string match *conb* [[$source getMaster] getName]]} {
            $input disconnect
            $input connect $previous
            dict set tie_cells $source 1
            break
        }
        set net $upstream
    }
    if {[$input getNet] ne $previous} {
        puts stderr "scan: scan_out\[$chain\] has no tied buffer to take the chain"
        exit 1
    }
    lappend report [format "chain %d %s %d %s %s" $chain [expr {$chain == 7 ? "pclk" : "clk"}] \
        [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Tie cells that only held the scan outputs are left without loads
foreach tie [dict keys $tie_cells] {
    set used 0
    foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $tie
    }
}

file mkdir $build_dir/reports
set out [open $build_dir/reports/scan_chains.rpt w]
puts $out [join $report \n]
close $out
puts [join $report \n]

# LEGALIZE AND REPAIR
# Scan flops are wider, so neighbours move. The enable now reaches every
# flop, and the chains' ends run to the south edge, so both are buffered
# with the enable free of case analysis.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build_dir/5_1_scan.odb
