source flow/settings.tcl
read_db $build_dir/4_place.odb

# sym_b0 turned to MX puts its dout1 edge toward the core edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sym_b0/* [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
    }
}

file mkdir $build_dir/cases
write_db $build_dir/cases/wrong_orientation.odb
