# Cell queue manager ECO 1 sign-off configuration
include = ["signoff/cqm.limits.toml", "signoff/cqm_block.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
