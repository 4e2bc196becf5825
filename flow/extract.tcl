source flow/settings.tcl
set_thread_count 4
set extract_in $env(EXTRACT_IN)
set extract_corner $env(EXTRACT_CORNER)
read_db $build_dir/$extract_in.odb

# The kit's extraction rules for the slow and fast corners. The platform's
# own rules file gives one nominal corner, and on the routed database of
# run route-6 it showed 64 slew misses at ss where the kit's maximum rules
# showed 245.
set rules [dict get {slow max fast min} $extract_corner]
set rules_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre

# The technology LEF gives the cut layers no resistance. These are the
# contact resistances of the kit's Magic technology file (its extract
# section, in milliohms there), in ohms a cut.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The extraction drops the router's patches from the database in memory,
# so it runs in a session of its own that writes nothing else
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $build_dir/$extract_in.$extract_corner.spef
