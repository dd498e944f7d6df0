# Cell queue manager ECO 2 sign-off configuration: release 2.1
include = ["signoff/cqm_90mhz.limits.toml", "signoff/cqm_block.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

# Register reset values at the ports: every register brought away from its
# reset value, then an AHB reset alone and a core reset alone
[[extra_bench]]
top = "cqm_register_reset_tb"
files = ["tests/registers/cqm_register_reset_tb.sv"]
plusargs = ["+test=register_resets"]

# Metal-only change on the final layout of release 2.0
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# Targets of the ECO, derived in the plan before its first run: no cell
# changes, and the 12 nets that the edit touches with a margin of 8
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
