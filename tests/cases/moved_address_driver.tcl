source flow/settings.tcl
read_db $build_dir/6_final.odb

# The driver of the first macro's addr0[0] moved 40 um south of its place,
# so that the floorplan check on the final database must refuse it
set block [ord::get_db_block]
set driver NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm {addr0[0]}]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        break
    }
}
if {$driver eq "NULL"} {
    puts "moved_address_driver: no macro addr0\[0\] with a driver in $build_dir/6_final.odb"
    exit 1
}
lassign [$driver getLocation] x y
$driver setLocation $x [expr {$y - [ord::microns_to_dbu 40]}]
puts "moved_address_driver: [$driver getName] moved 40 um south"

file mkdir $build_dir/cases
write_db $build_dir/cases/moved_address_driver.odb
