# Cell queue manager sign-off configuration: release 2.0, the 90 MHz speed grade
include = ["signoff/cqm_90mhz.limits.toml", "signoff/cqm_block.toml"]
design = "design.json"

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# Register reset values at the ports: every register brought away from its
# reset value, then an AHB reset alone and a core reset alone
[[extra_bench]]
top = "cqm_register_reset_tb"
files = ["tests/registers/cqm_register_reset_tb.sv"]
plusargs = ["+test=register_resets"]

# A core reset that leaves the command register's profile field: the register
# reset bench must catch it
[[fault]]
name = "command_profile_reset"
patch = "tests/cases/faults/command_profile_reset.patch"
command = "make register-resets"
says = "after a core reset: CMD reads"
