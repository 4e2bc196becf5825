source flow/settings.tcl
read_db $build_dir/4_place.odb

# The die three site columns wider, 2,342 um2 more, which puts the compact
# outline over its goal of 4,015,000 um2
set block [ord::get_db_block]
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [expr {[$die xMax] + 1380}] [$die yMax]
$block setDieArea $grown

file mkdir $build_dir/cases
write_db $build_dir/cases/oversized_die.odb
