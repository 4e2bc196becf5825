include = ["signoff/jalap_fec.limits.toml", "signoff/jalap_fec_common.toml"]
design = "design.json"
patience = 4

# The database judged: the last ECO round by default, an earlier one with
# -D final=NAME while the later round runs
[vars]
final = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$final.odb"
gds = "build/flow/$final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

