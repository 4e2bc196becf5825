source flow/settings.tcl
read_db $build_dir/6_final.odb
set handoff_dir [expr {[info exists env(HANDOFF)] ? $env(HANDOFF) : "build/handoff"}]
file mkdir $handoff_dir
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
