# FLOORPLAN
set limits_file signoff/jalap_fec_compact.limits.toml
set target_utilization 0.60

# Bands of 181 um between the macro rows overflowed global routing at the
# dout1 edges, while the strips along the south and north edges carry only
# the port-0 buses. Strips of 40 um give each band 20 um more.
set macro_strip 40.0

# The 81 APB pins share the 103 um at the south-west end of the macro rows,
# which a pin on every third met2 track cannot hold
set pin_spacing 0.5

# PLACEMENT
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.45}]

# The placer put lanes fed by chn_g0 north of the pair, around the macro
# from its dout1 edge, and in the 48% outline a channel-pair pin already
# stood 0.04 fF under its 27.6 fF, so these pins get read buffers as well
set unbuffered_reads none

# CLOCK TREE
set gate_beside_tree 1

# In shift the reset pins reach the reset synchronizers through their test
# bypass, so those registers count in shift port skew. The 48% outline ended
# clk_reset.second_stage 1.145 ns late there against a limit of 1.2 ns,
# so the compact outline holds them to the window of the other port
# registers.
lappend port_register_inputs rst_n prst_n

# DETAILED ROUTE AND FILL
# The 48% outline ended func hold at +0.052 ns with this margin at 0.05.
# The compact outline is to keep at least that, so it repairs to 0.065.
set eco_hold_margin 0.065
