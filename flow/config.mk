# Cell queue manager flow configuration

# Name the design and the platform
export DESIGN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_NAME = cqm
export DESIGN_NICKNAME = cqm
export PLATFORM = sky130hd
export PLATFORM_DIR = $(DESIGN_HOME)/build/platform

# Take the netlist from synthesis
export VERILOG_FILES := $(addprefix $(DESIGN_HOME)/,$(shell cd $(DESIGN_HOME) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/synth.v

# Read the flow's constraints
# The flow copies SDC_FILE and unsets it after synthesis; CONSTRAINTS_SDC keeps
# the path for sourcing the file again after the clock tree.
export SDC_FILE = $(DESIGN_HOME)/constraints/cqm.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# Add the SRAMs' run-time views
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/macros/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/macros/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/macros/$(sram).gds)

# Estimate wires with the layer RC fitted to extraction
export LAYER_PARASITICS_FILE = $(DESIGN_HOME)/flow/layer_rc.tcl

# Repair at the slow and fast corners
export CORNERS = slow fast

# Save every stage's database and constraints
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# Floorplan, macros, pins, power grid, placement and scan
include $(DESIGN_HOME)/flow/layout.mk

# Timing repair, clock tree, routing and the final layout
include $(DESIGN_HOME)/flow/route.mk
