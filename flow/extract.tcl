source flow/settings.tcl
set_thread_count 4
set extract_in $env(EXTRACT_IN)
read_db $build_dir/$extract_in.odb

# The extraction drops the router's patches from the database in memory,
# so it runs in a session of its own that writes nothing else
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$extract_in.spef
