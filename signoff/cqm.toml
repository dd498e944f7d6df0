# Cell queue manager sign-off configuration
include = ["signoff/cqm.limits.toml", "signoff/cqm_block.toml"]
design = "design.json"

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"
