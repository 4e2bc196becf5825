source flow/settings.tcl
set corner $env(CORNER)
set handoff_dir [expr {[info exists env(HANDOFF)] ? $env(HANDOFF) : "build/handoff"}]

# Each corner is written in a session of its own. With both loaded, the
# fast view takes the slow corner's clock-to-output and hides hold misses.
set sc_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
read_liberty $sc_lib_dir/[dict get $libraries $corner]
read_liberty $sram_views/${sram_master}_TT_1p8V_25C.lib
read_db $build_dir/6_final.odb
read_spef $handoff_dir/$design.$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The port's driving cell would be counted into every arc of the model,
# so the inputs are taken as ideal here
set_drive 0 [all_inputs]

# The parent adds its own load to each output, so the view is written with
# none. The timer keeps each net's reduced parasitics from the first delay
# calculation, which the SDC's 10 fF started, so the SPEF is read again.
set_load 0 [all_outputs]
read_spef $handoff_dir/$design.$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/$design.$corner.lib
