source flow/settings.tcl
set_thread_count 4
source flow/corners.tcl
read_db $build_dir/5_1_scan.odb
source flow/dont_use.tcl
source flow/parasitics.tcl
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# MACRO CLOCK GATES
# Each macro port's clock comes from a clock gate of its own in the SRAM
# wrapper. The tree builder would give the gates a tree of their own,
# clocked well ahead of the flops, so their clock pins are taken off here
# and hung on the leaf nets of the registers beside the macros once the
# tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] eq "NULL"} {
            puts stderr "cts: [$inst getName]/$pin is not driven by a clock gate"
            exit 1
        }
        set iterm [[$driver getInst] findITerm CLK]
        dict set macro_clocks $iterm [list [$iterm getNet] [$inst findITerm $pin]]
        $iterm disconnect
    }
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer leaves by joining its loads to its input net
proc remove_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# GATE COPIES
# The demapper's clock gate drove 685 registers over 1.1 x 0.5 mm, which
# took four tree levels below it. Each of its four copies drives the
# registers of one quarter and stands at their centre. The lanes' gates are
# only moved to the centre of their registers: left where placement put
# them, one drove a long wire at 1.5 ns, and two copies each gave the
# channels more clock wire than global routing could take (45 overflows).
set gate_groups {demap.gate.gate 4}
for {set lane 0} {$lane < 8} {incr lane} {
    dict set gate_groups "core/lanes\\\[$lane\\\].lane_unit/gate.gate" 1
}

proc split_sinks {sinks axis} {
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

foreach {gate_name count} $gate_groups {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        puts stderr "cts: no clock gate $gate_name"
        exit 1
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [[$iterm getInst] getBBox]] x y
        lappend sinks [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap s $sinks {lindex $s 0}]]
    set ys [lsort -integer [lmap s $sinks {lindex $s 1}]]
    set wide [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set groups [list $sinks]
    if {$count > 1} {
        set groups [split_sinks $sinks $wide]
    }
    if {$count > 2} {
        set halves $groups
        set groups {}
        foreach half $halves {
            lappend groups {*}[split_sinks $half [expr {1 - $wide}]]
        }
    }
    set copy 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group]}]
        if {$copy == 0} {
            set inst $gate
            set net $gated_net
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] "${gate_name}_copy$copy"]
            foreach pin {CLK GATE SCE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
            $net setSigType CLOCK
            [$inst findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $inst setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        puts [format "cts: %s drives %d registers around (%.0f, %.0f) um" [$inst getName] [llength $group] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr copy
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# TRUNK
# Left to itself, the tree builder hung every clock gate at the leaves of
# one tree and delayed the other branches to the deepest gated one, with up
# to eight delay buffers on a path (5.8 ns of mean insertion delay at ss).
# Here the clock pin drives three branches from buffers beside it (the large
# gates, the window buffers' entry gates and the free registers), each gets
# a tree of its own, and the earlier branches are delayed at the pin.
set clock_net [[$block findBTerm clk] getNet]
set branch_sinks {large {} entries {} free {}}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[$inst findITerm GCLK] eq "NULL"} {
        dict lappend branch_sinks free $iterm
    } elseif {[string match "*buffer/entry*" $name]} {
        dict lappend branch_sinks entries $iterm
    } else {
        dict lappend branch_sinks large $iterm
    }
}
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + 12000}]
set offset -20000
dict for {branch sinks} $branch_sinks {
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clk_${branch}_root]
    set net [odb::dbNet_create $block clk_$branch]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$pin_x + $offset}] $pin_y
    $buffer setPlacementStatus PLACED
    incr offset 20000
    puts "cts: branch $branch of [llength $sinks] sinks from [$buffer getName]"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# TREES
# The branches are balanced below, so the builder adds no delay of its own
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay

# The tree builder buffers the pin's net to the three roots beside it
# again, which only adds two stages to every branch
set trunk_buffers {}
foreach branch [dict keys $branch_sinks] {
    set net [[[$block findInst clk_${branch}_root] findITerm A] getNet]
    while {$net ne $clock_net} {
        set driver [[$net getFirstOutput] getInst]
        if {[lsearch -exact $trunk_buffers [$driver getName]] < 0} {
            lappend trunk_buffers [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
foreach name $trunk_buffers {
    remove_buffer [$block findInst $name]
}
puts "cts: trunk buffers removed: $trunk_buffers"

# GATE OUTPUTS
# A clock gate drives the first buffer of its tree through its own weak
# output. In the compact outline's first trial lane 2's gate stood 476 um
# from that buffer, with 0.87 ns of slew on the wire at ss and hold delay
# cells on the lane's accumulator paths that followed from it. Such a gate
# moves beside the buffer, so that the branch's clkbuf_16 drives the wire.
if {$gate_beside_tree} {
    set moved_gates 0
    foreach inst [$block getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        set load [lsearch -inline -not -exact [$net getITerms] [$inst findITerm GCLK]]
        set buffer [$load getInst]
        if {![string match *__clkbuf_* [[$buffer getMaster] getName]]} continue
        lassign [$inst getLocation] gate_x gate_y
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]
        if {$distance < [ord::microns_to_dbu 50]} continue
        $inst setLocation [expr {$buffer_x - [[$inst getMaster] getWidth]}] $buffer_y
        $inst setPlacementStatus PLACED
        puts [format "cts: %s moved %.0f um to %s" [$inst getName] [ord::dbu_to_microns $distance] [$buffer getName]]
        incr moved_gates
    }
    puts "cts: $moved_gates clock gates moved beside the buffer that they drive"
}

# LEAF BUFFERS
# The tree builder left some leaf buffers at their branch point, far from
# the registers that they drive, and some leaves spread over 600 um. In run
# clean-8 two leaves of the demapper's fourth gate copy stood 450 um from
# their registers, and a lane leaf reached three registers up to 430 um
# away, which gave 390 and 165 ps of clock slew at tt. A leaf buffer more
# than 100 um from the median of its registers moves to that median. A
# register still more than 150 um from its leaf then joins the nearest
# leaf of the same tree (below the same clock gate or branch root), and
# the leaves that changed are placed again.
proc clock_buffer {inst} {
    return [string match *__clkbuf_* [[$inst getMaster] getName]]
}

proc leaf_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_buffer $inst] || [$inst findITerm GCLK] ne "NULL"} { return {} }
        if {[[$inst getMaster] isSequential]} { lappend registers $iterm }
    }
    return $registers
}

# The clock gate, branch root or port above a leaf
proc tree_root {buffer} {
    while {[clock_buffer $buffer] && ![string match clk_*_root [$buffer getName]]} {
        set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set buffer [$driver getInst]
    }
    return [$buffer getName]
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc distance {inst x y} {
    lassign [centre [$inst getBBox]] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc place_leaf {buffer reach} {
    set registers [leaf_registers [[$buffer findITerm X] getNet]]
    if {![llength $registers]} { return 0 }
    set x [median [lmap iterm $registers {lindex [centre [[$iterm getInst] getBBox]] 0}]]
    set y [median [lmap iterm $registers {lindex [centre [[$iterm getInst] getBBox]] 1}]]
    if {[distance $buffer $x $y] <= $reach} { return 0 }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    # The builder's dummy loads stand beside their buffer and go with it
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$load getMaster] isSequential]} {
            $load setLocation {*}[$buffer getLocation]
            $load setPlacementStatus PLACED
        }
    }
    return 1
}

set leaf_reach [ord::microns_to_dbu 100]
set register_reach [ord::microns_to_dbu 150]
set leaves {}
foreach inst [$block getInsts] {
    if {[clock_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"
        && [llength [leaf_registers [[$inst findITerm X] getNet]]]} {
        lappend leaves $inst
    }
}
set moved 0
foreach buffer $leaves {
    incr moved [place_leaf $buffer $leaf_reach]
}

set trees {}
foreach buffer $leaves {
    dict lappend trees [tree_root $buffer] $buffer
}
set regrouped 0
set changed {}
foreach buffer $leaves {
    set siblings [lsearch -all -inline -exact -not [dict get $trees [tree_root $buffer]] $buffer]
    lassign [centre [$buffer getBBox]] bx by
    foreach iterm [leaf_registers [[$buffer findITerm X] getNet]] {
        lassign [centre [[$iterm getInst] getBBox]] rx ry
        set own [expr {abs($rx - $bx) + abs($ry - $by)}]
        if {$own <= $register_reach} continue
        set best ""
        foreach sibling $siblings {
            set reach [distance $sibling $rx $ry]
            if {$reach < $own - $leaf_reach && ($best eq "" || $reach < [lindex $best 1])} {
                set best [list $sibling $reach]
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect [[[lindex $best 0] findITerm X] getNet]
            lappend changed $buffer [lindex $best 0]
            incr regrouped
        }
    }
}
foreach buffer [lsort -unique $changed] {
    place_leaf $buffer [expr {$leaf_reach / 4}]
}
# Registers still over 150 um from their leaf, with no nearer leaf of the
# same tree, get a leaf buffer of their own for each side of the leaf that
# they lie on: the leaf buffer's size, fed from its input, at their median.
# On clean-8's scan database 28 registers were left so, up to 333 um from
# their leaf.
set split 0
foreach buffer $leaves {
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    lassign [centre [$buffer getBBox]] bx by
    set sides {}
    foreach iterm [leaf_registers [[$buffer findITerm X] getNet]] {
        lassign [centre [[$iterm getInst] getBBox]] rx ry
        if {abs($rx - $bx) + abs($ry - $by) <= $register_reach} continue
        if {abs($rx - $bx) >= abs($ry - $by)} {
            set side [expr {$rx > $bx ? "east" : "west"}]
        } else {
            set side [expr {$ry > $by ? "north" : "south"}]
        }
        dict lappend sides $side $iterm
    }
    dict for {side registers} $sides {
        set name cts_leaf_split_$split
        set new [odb::dbInst_create $block [$buffer getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$new findITerm A] connect [$input getNet]
        [$new findITerm X] connect $net
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $net
        }
        place_leaf $new 0
        lappend leaves $new
        incr split
    }
}
set far 0
foreach buffer $leaves {
    lassign [centre [$buffer getBBox]] bx by
    foreach iterm [leaf_registers [[$buffer findITerm X] getNet]] {
        if {[distance [$iterm getInst] $bx $by] > $register_reach} { incr far }
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
puts "cts: $moved of [llength $leaves] leaf buffers moved to their registers, $regrouped registers regrouped, $split leaf buffers added for registers on a far side, $far registers left over 150 um from their leaf"

# A leaf net qualifies when no clock gate lies between it and the macro
# gate's own clock root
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

# Each macro gate joins the leaf net of the flop nearest its macro pin on
# such a branch. For clk1 those are the read path's capture registers,
# which stand at the macro's dout1 edge.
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
set macro_gate_reach 100.0
set macro_buffers {}
dict for {iterm entry} $macro_clocks {
    lassign $entry root macro_pin
    lassign [centre [$macro_pin getBBox]] px py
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
        puts stderr "cts: no flop on [$root getName] for [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
        exit 1
    }
    # The gate stands beside the macro pin, since a gate beside the flop
    # drove up to 521 um to the pin on its own weak output. A leaf net that
    # also took such a wire gave the worst register clock slew of run
    # clean-5 (144.4 ps at tt), so a gate far from its flop gets a buffer of
    # the leaf buffer's size, fed from the leaf buffer's own input. The
    # buffer stands halfway to the gate: beside the leaf buffer it drove
    # 702 um to the gate's clock pin in run clean-6, at 0.17 ns over the
    # slew limit there.
    set gate [$iterm getInst]
    set box [$macro_pin getBBox]
    set macro_box [[$macro_pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [ord::microns_to_dbu 4]
    if {$x - [$macro_box xMin] < $step} { set x [expr {[$macro_box xMin] - $step - [[$gate getMaster] getWidth]}] }
    if {[$macro_box xMax] - $x < $step} { set x [expr {[$macro_box xMax] + $step}] }
    if {$y - [$macro_box yMin] < $step} { set y [expr {[$macro_box yMin] - $step - [[$gate getMaster] getHeight]}] }
    if {[$macro_box yMax] - $y < $step} { set y [expr {[$macro_box yMax] + $step}] }
    set leaf_driver [[$leaf getFirstOutput] getInst]
    set leaf_input [$leaf_driver findITerm A]
    if {[ord::dbu_to_microns $best] > $macro_gate_reach && $leaf_input ne "NULL"
        && [string match *__clkbuf_* [[$leaf_driver getMaster] getName]]} {
        set name macro_clock_buffer_[llength [dict keys $macro_buffers]]
        set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$leaf_input getNet]
        [$buffer findITerm X] connect $net
        $iterm connect $net
        lassign [$leaf_driver getLocation] driver_x driver_y
        $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
        $buffer setPlacementStatus PLACED
        dict set macro_buffers $name [$leaf_driver getName]
        set leaf $net
    } else {
        $iterm connect $leaf
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s on %s for %s/%s, its flop %.0f um from the macro pin" [$gate getName] [$leaf getName] \
        [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] [ord::dbu_to_microns $best]]
}

# PCLK PIN BUFFER
# The tree's first buffer stands 0.8 mm from the pin, and the port's own
# driver made the slowest stage of the tree (0.63 ns of wire at ss)
foreach clock_port {pclk} {
    set box [[$block findBTerm $clock_port] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {[$box yMax] + 10000}]]]
    set loads [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads -location $location \
        -buffer_name ${clock_port}_pin_buffer -net_name ${clock_port}_pin
    puts "cts: $clock_port drives [llength $loads] tree roots through a buffer at $location um"
}

# A leaf net whose slowest register clock pin is estimated at more than
# 0.19 ns of slew at ss is cut in two across the longer side of its
# registers' box, the far half on a new buffer of the leaf buffer's size
# fed from its input, and each buffer stands at its half's median. In run
# clean-12 a window-buffer entry leaf of lane 7, 16 registers over
# 240 x 110 um on one clkbuf_16, was estimated here at 240 ps at ss
# (161 ps at tt) and signed off at 163.75 ps at tt, over the limit of
# 150 ps. 0.19 ns at ss is about 0.127 ns at tt on these nets.
set slew_limit 0.19
set slew_split 0
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    sta::find_delays
    set over {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        if {[get_property $pin slew_max_rise] <= $slew_limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {[clock_buffer $buffer] && [[$buffer findITerm A] getNet] ne "NULL"
            && [llength [leaf_registers $net]] > 1} {
            dict set over [$buffer getName] $buffer
        }
    }
    if {![dict size $over]} break
    dict for {name buffer} $over {
        set registers [leaf_registers [[$buffer findITerm X] getNet]]
        set xs [lmap iterm $registers {lindex [centre [[$iterm getInst] getBBox]] 0}]
        set ys [lmap iterm $registers {lindex [centre [[$iterm getInst] getBBox]] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index 0 [lmap iterm $registers {
            list [lindex [centre [[$iterm getInst] getBBox]] $axis] $iterm
        }]]
        set half [expr {[llength $sorted] / 2}]
        set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
        set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
        # The buffer keeps the half on its own side
        set own [lindex [centre [$buffer getBBox]] $axis]
        set middle [lindex [lindex $sorted $half] 0]
        set far_half [expr {$own < $middle ? $high : $low}]
        set new_name cts_leaf_slew_$slew_split
        set new [odb::dbInst_create $block [$buffer getMaster] $new_name]
        set net [odb::dbNet_create $block ${new_name}_net]
        $net setSigType CLOCK
        [$new findITerm A] connect [[$buffer findITerm A] getNet]
        [$new findITerm X] connect $net
        foreach iterm $far_half {
            $iterm disconnect
            $iterm connect $net
        }
        place_leaf $new 0
        place_leaf $buffer 0
        lappend leaves $new
        incr slew_split
    }
    puts "cts: leaf slew pass $pass, [dict size $over] leaves over [expr {$slew_limit * 1000}] ps at ss cut in two"
}

# BRANCH BALANCE
# Delay cells go ahead of an earlier branch's root, one at a time, until
# its mean register arrival at the slow corner is within 0.1 ns of the
# latest branch's
estimate_parasitics -placement
set branch_roots {}
foreach branch [dict keys $branch_sinks] {
    dict set branch_roots clk_${branch}_root $branch
}
set net_branch {}
proc sink_branch {pin} {
    global net_branch branch_roots
    set visited {}
    set found ""
    while {$found eq ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set name [get_full_name $net]
        if {[dict exists $net_branch $name]} {
            set found [dict get $net_branch $name]
            break
        }
        lappend visited $name
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        if {[dict exists $branch_roots [get_full_name $cell]]} {
            set found [dict get $branch_roots [get_full_name $cell]]
            break
        }
        set pin ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $input lib_pin_name] in {A CLK}} { set pin $input }
        }
        if {$pin eq ""} break
    }
    if {$found eq ""} { set found none }
    foreach name $visited { dict set net_branch $name $found }
    return $found
}

set branch_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    dict lappend branch_pins [sink_branch $pin] $pin
}
dict for {branch pins} $branch_pins {
    puts "cts: branch $branch has [llength $pins] register clock pins"
}

proc branch_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [sta::pin_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set means {}
foreach branch [dict keys $branch_sinks] {
    dict set means $branch [branch_mean [dict get $branch_pins $branch]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "cts: branch means %s, target %.3f ns" $means $target]

set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1}
foreach branch [dict keys $branch_sinks] {
    set pins [dict get $branch_pins $branch]
    set root [get_cells clk_${branch}_root]
    set root_inst [sta::sta_to_db_inst $root]
    lassign [$root_inst getLocation] root_x root_y
    for {set step 0} {$step < 16} {incr step} {
        set mean [branch_mean $pins]
        if {$target - $mean < 0.1} break
        insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins -of_objects $root -filter "lib_pin_name == A"] \
            -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
            -buffer_name clk_${branch}_delay -net_name clk_${branch}_delay
        set delay [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $root -filter "lib_pin_name == A"]]]
        set delay_inst [[$delay getFirstOutput] getInst]
        set kept 0
        foreach cell $delay_cells {
            $delay_inst swapMaster [$db findMaster $cell]
            if {[branch_mean $pins] < $target + 0.05} {
                set kept 1
                break
            }
        }
        if {!$kept} {
            remove_buffer $delay_inst
            break
        }
        puts [format "cts: %s ahead of branch %s, mean %.3f ns" $cell $branch [branch_mean $pins]]
    }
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
