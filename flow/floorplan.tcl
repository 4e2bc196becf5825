source flow/settings.tcl
set_thread_count 4

# DESIGN
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_views/$sram_master.lef
source flow/corners.tcl
read_verilog $build_dir/1_synth.v
link_design $design
source flow/parasitics.tcl
source flow/check_sdc.tcl

# CORE SIZE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite unithd]] ne "NULL"} {
        set site $found
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Taps take one site in every two tap distances of row, and rows cover the
# core outside the macros, so they are counted in the utilization too
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($target_utilization - $tap_share)}]
set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/make_tracks.tcl

# MACROS
# Each macro is found by the wrapper instance that holds it
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] /] 0] $inst
    }
}

set sram [[ord::get_db] findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]

# Macro tops sit just above the power grid's pitch, where the router
# reaches the top-edge pins without overflow
proc snap_top {bottom height direction} {
    global macro_top_grid macro_top_offset
    set steps [expr {($bottom + $height - $macro_top_offset) / $macro_top_grid}]
    set steps [expr {$direction eq "up" ? ceil($steps) : ($direction eq "down" ? floor($steps) : round($steps))}]
    return [expr {$steps * $macro_top_grid + $macro_top_offset - $height}]
}

proc snap_site {x} {
    global site_width
    return [expr {round($x / $site_width) * $site_width}]
}

set row_width [expr {4 * $macro_width + 3 * $macro_gap}]
set row_x [snap_site [expr {$core_llx + ($core_width - $row_width) / 2}]]
set south_y [snap_top [expr {$core_lly + $macro_strip}] $macro_height up]
set north_y [snap_top [expr {$core_ury - $macro_strip - $macro_height}] $macro_height down]
set middle_x [expr {$core_llx + $core_width / 2}]
set middle_y [snap_top [expr {$core_lly + ($core_height - $macro_height) / 2}] $macro_height nearest]

# South row in R0 and north row in MX, so both turn dout1 to the band
set x $row_x
foreach south $south_row north $north_row {
    place_inst -name [[dict get $macros $south] getName] -location [list $x $south_y] -orientation R0 -status FIRM
    place_inst -name [[dict get $macros $north] getName] -location [list $x $north_y] -orientation MX -status FIRM
    set x [snap_site [expr {$x + $macro_width + $macro_gap}]]
}

# The channel pair stands side by side in the middle of the band
set x [snap_site [expr {$middle_x - $macro_gap / 2 - $macro_width}]]
foreach {name orientation} $channel_pair {
    place_inst -name [[dict get $macros $name] getName] -location [list $x $middle_y] -orientation $orientation -status FIRM
    set x [snap_site [expr {$x + $macro_width + $macro_gap}]]
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The placer packs the gaps between macros with logic, and their mouths
# then overflow in global routing. Soft blockages keep the gaps for the
# macros' own drivers and buffers.
proc gap_blockage {west east} {
    global block
    set left [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set bottom [[$west getBBox] yMin]
    set top [[$west getBBox] yMax]
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setSoft
}

foreach row [list $south_row $north_row [dict keys $channel_pair]] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        gap_blockage [dict get $macros $west] [dict get $macros $east]
    }
}

# PINS
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc gap_range {west east} {
    global macros
    set left [ord::dbu_to_microns [[[dict get $macros $west] getBBox] xMax]]
    set right [ord::dbu_to_microns [[[dict get $macros $east] getBBox] xMin]]
    return "[expr {$left + 5}]-[expr {$right - 5}]"
}

set south_west_end "[expr {$core_llx + 10}]-[expr {$row_x - 10}]"
set south_middle "[expr {$middle_x - 12}]-[expr {$middle_x + 12}]"
set band_bottom [expr {$south_y + $macro_height}]

set_io_pin_constraint -region left:[expr {$core_lly + $macro_strip}]-$band_bottom \
    -pin_names [ports {sym_*}]
set_io_pin_constraint -region right:$band_bottom-$north_y \
    -pin_names [ports {dec_*}]
set_io_pin_constraint -region bottom:$south_west_end \
    -pin_names [ports {apb_*}]
set_io_pin_constraint -region bottom:[gap_range sym_b0 sym_b1] \
    -pin_names [ports {scan_in* scan_en test_mode}]
set_io_pin_constraint -region bottom:[gap_range edg0_lo edg0_hi] \
    -pin_names [ports {scan_out*}]
set_io_pin_constraint -region bottom:$south_middle \
    -pin_names [ports {clk rst_n pclk prst_n}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance $pin_spacing

# TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

report_design_area
write_db $build_dir/2_floorplan.odb
