source flow/settings.tcl
read_db $build_dir/6_final.odb
file mkdir build/handoff
write_abstract_lef -bloat_occupied_layers build/handoff/$design.lef
