set design jalap_fec
set limits_file signoff/jalap_fec.limits.toml
set build_dir [expr {[info exists env(FLOW_BUILD)] ? $env(FLOW_BUILD) : "build/flow"}]
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set sram_views $build_dir/views

# FLOORPLAN
set target_utilization 0.48
set aspect_ratio 1.4             ;# width over height
set die_margin 10.0              ;# die edge to core edge, um
set macro_gap 60.0               ;# between macros and from the east and west core edges
set macro_strip 60.0             ;# macro rows from the south and north core edges
set macro_halo 2.0               ;# rows cut around each macro
set macro_top_grid 6.9           ;# macro top edges sit 0.8 um above this grid
set macro_top_offset 0.8
set tap_distance 14
set pin_spacing 1.0              ;# um between neighbouring pins

# Rows of macros, west to east, with the orientation of each row
set south_row {sym_b0 sym_b1 edg0_lo edg0_hi}
set north_row {apr_g0 apr_g1 edg1_lo edg1_hi}
set channel_pair {chn_g0 MX chn_g1 R0}

# ROUTING
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set grid_layers {met4 met5}

# PLACEMENT
# Target density of global placement. The cells fill 23% of the free core,
# and at 0.60 the placer packed them into a third of it, where the networks'
# wires overflowed met2 and met3. PLACE_DENSITY overrides it for trials.
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.42}]
set address_driver sky130_fd_sc_hd__buf_8
set read_buffer sky130_fd_sc_hd__buf_2
set unbuffered_reads chn_*       ;# macros whose dout1 feeds no bank-select mux

# CLOCK TREE AND REPAIR
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set setup_margin 0.05
set hold_margin 0.1
set gate_beside_tree 0           ;# clock gates moved beside their tree's first buffer, on 1
set port_register_inputs {sym_* dec_ready apb_p* scan_in*}

# GLOBAL ROUTE
set grt_adjustment_met1 0.3
set grt_adjustment_met2 0.15
set grt_adjustment_met3 0.05
set grt_adjustment_met4 0.05

# DETAILED ROUTE AND FILL
set route_threads 8
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_buffer sky130_fd_sc_hd__buf_16
set eco_hold_margin 0.05

# OUTLINE
# The compact outline replaces some of the settings above
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "base"} {
    source flow/outline_$::env(OUTLINE).tcl
}
