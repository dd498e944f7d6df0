# Cell queue manager sign-off configuration: release 2.0, the 90 MHz speed grade
include = ["signoff/cqm_90mhz.limits.toml", "signoff/cqm_block.toml"]
design = "design.json"

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"
