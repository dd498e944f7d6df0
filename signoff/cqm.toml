# Cell queue manager sign-off configuration
include = "signoff/cqm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# SRAM behavioural models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
