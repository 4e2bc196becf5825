source flow/settings.tcl
read_db $build_dir/6_final.odb

# The first address driver moved 40 um south of its place, so that the
# floorplan check on the final database must refuse it
set block [ord::get_db_block]
set driver [$block findInst address_driver_0]
if {$driver eq "NULL"} {
    puts "moved_address_driver: no address_driver_0 in $build_dir/6_final.odb"
    exit 1
}
lassign [$driver getLocation] x y
$driver setLocation $x [expr {$y - [ord::microns_to_dbu 40]}]

file mkdir $build_dir/cases
write_db $build_dir/cases/moved_address_driver.odb
