source flow/settings.tcl
set_thread_count 4
read_db $build_dir/2_floorplan.odb

# SUPPLIES
# The SRAM's vccd1 and vssd1 join the cells' supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
# The met5 straps are the pins and reach the die edge, where the parent
# joins them, since nothing lies above met5
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The met5 straps run over every macro and drop onto its met4 ring
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECKS
# Every supply pin must be on its net, and each net must reach the grid
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    puts stderr "pdn: [llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
    exit 1
}
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $build_dir/3_pdn.odb
