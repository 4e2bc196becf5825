source flow/settings.tcl
set_thread_count 4
source flow/corners.tcl
read_db $build_dir/4_place.odb
source flow/parasitics.tcl
source flow/check_sdc.tcl
