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
except = ["u_regs.g_profile[0].early_value[5]*"]
reason = "a threshold flop of profile 0 that became a set-type flop is 0.92 um wider and moved to the nearest free sites; the other three fit where they stood"

# Targets of the ECO, derived in the plan before its first run
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 8

[[goal]]
figure = "cells_moved"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 150
