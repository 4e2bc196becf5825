source flow/settings.tcl
# The placed database by default. LAYOUT_STAGE=final marks a routed one,
# which is held to every test but the one that nets are still unrouted.
set layout_db [expr {[info exists env(LAYOUT_DB)] ? $env(LAYOUT_DB) : "$build_dir/4_place.odb"}]
set layout_stage [expr {[info exists env(LAYOUT_STAGE)] ? $env(LAYOUT_STAGE) : "placed"}]
if {$layout_stage ni {placed final}} {
    puts "check_floorplan: LAYOUT_STAGE is '$layout_stage', not placed or final"
    exit 1
}
set floorplan_db [expr {[info exists env(FLOORPLAN_DB)] ? $env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
read_db $layout_db

set block [ord::get_db_block]
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# UTILIZATION AT THE FLOORPLAN
# Cells, taps and macros over the core, from the floorplan's own database
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set used 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
if {abs($utilization - 100.0 * $target_utilization) > 1.0} {
    fail [format "utilization %.2f%%, target %.0f%% +- 1" $utilization [expr {100.0 * $target_utilization}]]
}

# OUTLINE
# The die must stay within the specification's outline goal, which a small
# change of the synthesized area could break, since the core follows it
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set limits [read [open $limits_file]]
if {![regexp {figure = "die_area_um2"\s+max = ([0-9]+)} $limits -> die_limit]} {
    fail "no die_area_um2 goal in $limits_file"
} elseif {$die_area > $die_limit} {
    fail [format "die %.0f um2, the outline goal is at most %d" $die_area $die_limit]
}

set ratio [expr {$core_width / $core_height}]
if {abs($ratio / $aspect_ratio - 1.0) > 0.01} {
    fail [format "outline %.3f:1, target %.1f:1 +- 1%%" $ratio $aspect_ratio]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] /] 0] $inst
    }
}
set expected [concat $south_row $north_row [dict keys $channel_pair]]
if {[lsort [dict keys $macros]] ne [lsort $expected]} {
    fail "macros [lsort [dict keys $macros]], expected [lsort $expected]"
}

set orientations {}
foreach name $south_row { dict set orientations $name R0 }
foreach name $north_row { dict set orientations $name MX }
dict for {name orientation} $channel_pair { dict set orientations $name $orientation }

dict for {name inst} $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fail "$name is off the 5 nm manufacturing grid"
    }
    if {[dict exists $orientations $name] && [$inst getOrient] ne [dict get $orientations $name]} {
        fail "$name is in [$inst getOrient], the plan gives [dict get $orientations $name]"
    }
    dict for {other other_inst} $macros {
        if {$other ne $name && [overlap [corners $box] [corners [$other_inst getBBox]]] && [string compare $name $other] < 0} {
            fail "$name overlaps $other"
        }
    }

    # Side pins (addr0, csb0, web0 west, addr1[3:1], csb1 east) need a gap of routing to the core edge
    if {[um [expr {[$box xMin] - [$core xMin]}]] < $macro_gap - 0.01 || [um [expr {[$core xMax] - [$box xMax]}]] < $macro_gap - 0.01} {
        fail "$name has side pins nearer than $macro_gap um to the core edge"
    }

    # Keep-out: no row within the halo
    set halo [ord::microns_to_dbu $macro_halo]
    set keep_out [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    foreach row [$block getRows] {
        if {[overlap [corners [$row getBBox]] $keep_out]} {
            fail "$name has row [$row getName] inside its keep-out"
            break
        }
    }
}

# ROWS AND ORDER
proc check_row {names edge} {
    global macros macro_gap macro_strip core
    set previous ""
    foreach name $names {
        if {![dict exists $macros $name]} continue
        set box [[dict get $macros $name] getBBox]
        if {$edge eq "south" && [um [expr {[$box yMin] - [$core yMin]}]] < $macro_strip - 0.01} {
            fail "$name is nearer than $macro_strip um to the south core edge"
        }
        if {$edge eq "north" && [um [expr {[$core yMax] - [$box yMax]}]] < $macro_strip - 0.01} {
            fail "$name is nearer than $macro_strip um to the north core edge"
        }
        if {$previous ne ""} {
            set west [[dict get $macros $previous] getBBox]
            set gap [um [expr {[$box xMin] - [$west xMax]}]]
            if {[$box yMin] != [$west yMin]} {
                fail "$name is not in the row of $previous"
            }
            if {abs($gap - $macro_gap) > 1.0} {
                fail [format "%s is %.2f um east of %s, the gap is %.0f um" $name $gap $previous $macro_gap]
            }
        }
        set previous $name
    }
}
check_row $south_row south
check_row $north_row north
check_row [dict keys $channel_pair] middle

# Soft blockages over the gaps between neighbours
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
set gaps [expr {[llength $south_row] + [llength $north_row] + [dict size $channel_pair] - 3}]
if {$soft < $gaps} {
    fail "$soft soft blockages for $gaps gaps between macros"
}

# Address drivers sit beside their pins
set address_pins 0
foreach inst [dict values $macros] {
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        incr address_pins
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] has no driver of its own"
            continue
        }
        lassign [corners [$iterm getBBox]] px0 py0 px1 py1
        lassign [corners [[$driver getInst] getBBox]] dx0 dy0 dx1 dy1
        set distance [um [expr {abs($px0 + $px1 - $dx0 - $dx1) / 2 + abs($py0 + $py1 - $dy0 - $dy1) / 2}]]
        if {$distance > 20.0} {
            fail [format "%s/%s has its driver %.1f um away" [$inst getName] [[$iterm getMTerm] getName] $distance]
        }
    }
}

# PIN SIDES
set die [$block getDieArea]
proc side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {sym_* west dec_* east apb_* south scan_* south test_mode south clk south rst_n south pclk south prst_n south}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set placed [side $bterm]
    set wanted ""
    dict for {pattern edge} $sides {
        if {[string match $pattern $name]} { set wanted $edge; break }
    }
    if {$wanted eq ""} {
        fail "pin $name has no side in the plan"
    } elseif {$placed ne $wanted} {
        fail "pin $name is on the $placed edge, the plan gives $wanted"
    }
    if {$name in {clk rst_n pclk prst_n}} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle_x)}]] > 30.0} {
            fail "pin $name is not in the middle of the south edge"
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]} {
                fail "pin $name is on $layer"
            }
        }
    }
}

# ROUTING LAYERS
if {$signal_layers ne {met1 met4}} {
    fail "signals route on [join $signal_layers -], the plan gives met1-met4"
}
if {$grid_layers ne {met4 met5}} {
    fail "grid straps on $grid_layers, the plan gives met4 and met5"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            # Via stacks carry small fill patches on the layers between
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni [concat met1 $grid_layers]} {
                fail "[$net getName] has a strap on $layer"
                break
            }
        }
    }
}
if {$layout_stage eq "placed"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            fail "[$net getName] is routed before the route stage"
            break
        }
    }
}

# VERDICT
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $layout_db"
    exit 1
}
puts [format "check_floorplan: pass on %s (%s, utilization %.2f%%, outline %.3f:1, die %.0f um2, %d macros, %d address drivers)" \
    $layout_db $layout_stage $utilization $ratio $die_area [dict size $macros] $address_pins]
