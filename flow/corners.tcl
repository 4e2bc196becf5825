set sc_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $sram_views/${sram_master}_TT_1p8V_25C.lib

define_corners slow fast
read_liberty -corner slow $sc_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sc_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib
