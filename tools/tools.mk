# Tools and their options
#
# The rest of the build names tools only through these variables.

# Threads for every tool, fixed so that runs side by side share the machine
THREADS := 8

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Reference for the equivalence check, written from the RTL by the synthesis tool
REFERENCE_TOOL := gatesyn ref

# Place and route: the flow scripts run the router in place of OpenROAD
ROUTER_EXE := /usr/local/bin/laypnr
ORFS_TOOLS := OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS)

# Hook that holds chosen nets to a range of routing layers with the router's
# own command; flow/route.tcl chooses the nets
export ROUTE_LAYERS_HOOK := $(abspath tools/route_layers.tcl)

# Equivalence checker, its job writer and its time budget
EQUIV_TOOL := eqcheck
EQUIV_JOB := tools/eqcheck_job.py
EQUIV_BUDGET_S := 1200

# Name the equivalence target after its tool too
.PHONY: eqcheck
eqcheck: equiv

# Simulator, four-state, on a fixed number of threads
SIM_THREADS := 4
SIM := tools/sim.sh --threads $(SIM_THREADS)
