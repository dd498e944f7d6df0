# Cell queue manager

include tools/tools.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

TOP := cqm
BUILD := build
PLATFORM := $(BUILD)/platform
FLOW := $(BUILD)/flow
RESULTS := $(FLOW)/results
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps
# Sign-off configuration of the 90 MHz speed grade, release 2.0
SIGNOFF_NAME := $(TOP)_90mhz
SIGNOFF := signoff run signoff/$(SIGNOFF_NAME).toml -j $(THREADS)

# Checks of the sign-off command that CI runs before the flow; coverage
# joined at RTL freeze
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

# Read the RTL's file list from design.json
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL)),)
$(error design.json gives no RTL files)
endif

# Inputs that the design calls asynchronous, from design.json
ASYNC_INPUTS := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(r["port"] for r in [d["reset"]] + d.get("more_resets", []) if not r.get("sync")))')

# Run the flow scripts with every result under build/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW) \
	RESULTS_DIR=$(CURDIR)/$(RESULTS) \
	REPORTS_DIR=$(CURDIR)/$(REPORTS) \
	LOG_DIR=$(CURDIR)/$(LOGS) \
	OBJECTS_DIR=$(CURDIR)/$(FLOW)/objects \
	$(ORFS_TOOLS)

# Files that every stage of the flow reads
FLOW_CONFIG := flow/config.mk flow/layout.mk flow/layer_rc.tcl flow/stage_inputs.py tools/tools.mk tools/route_layers.tcl $(PLATFORM)/inputs.sha256

# Hook variables of each stage, by name
SYNTH_HOOKS := %SYNTH_TCL PLATFORM_TCL
FLOORPLAN_HOOKS := %FLOORPLAN_TCL %MACRO_PLACE_TCL MACRO_PLACEMENT MACRO_PLACEMENT_TCL %TAPCELL_TCL \
	%PDN_TCL IO_CONSTRAINTS FOOTPRINT FOOTPRINT_TCL FLOORPLAN_DEF MAKE_TRACKS FASTROUTE_TCL PLATFORM_TCL
PLACE_HOOKS := %GLOBAL_PLACE_SKIP_IO_TCL %IO_PLACEMENT_TCL %GLOBAL_PLACE_TCL IO_CONSTRAINTS PLATFORM_TCL

# List the files that the flow's variables matching $1 name, with the scripts
# beside them that they name in turn
orfs_files = $(shell $(ORFS) -s --eval 'orfs-files: ; @echo $$(sort $$(foreach name,$$(filter $1,$$(.VARIABLES)),$$(wildcard $$($$(name)))))' orfs-files)
stage_files = $(shell $(PYTHON) flow/stage_inputs.py $(call orfs_files,$1))

# Write the stamp $@ anew only when the content of the files $1 changes, so
# that a stage runs again when its inputs change and not when they are touched
define stamp
@mkdir -p $(@D)
@sha256sum $1 | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "[$$(date +%T)] inputs of $(@F) changed"; fi
endef

progress = @echo "[$$(date +%T)] $1"

.PHONY: all platform synth floorplan place equiv early check bench counters register-resets faults model ci clean FORCE
FORCE:

all: place

# Technology set-up
platform: $(PLATFORM)/inputs.sha256

$(PLATFORM)/inputs.sha256: FORCE
	@$(PYTHON) flow/platform/make_platform.py --out $(PLATFORM)

# Synthesis
synth: $(RESULTS)/synth.v

$(STAMPS)/synth: $(PLATFORM)/inputs.sha256 FORCE
	$(call stamp,design.json $(RTL) $(SYNTH_SCRIPT) tools/tools.mk constraints/$(TOP).sdc $(PLATFORM)/inputs.sha256)

$(RESULTS)/synth.v: $(STAMPS)/synth
	$(call progress,synthesis)
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	rm -rf $@ $(RESULTS)/synth_stages
	PLATFORM_DIR=$(PLATFORM) SDC_FILE=constraints/$(TOP).sdc RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(RTL) 2>&1 | tee $(LOGS)/synth.log
	@test -s $@
	@cat $(REPORTS)/synth_cells_by_unit.txt
	@grep -E '^(worst slack|total negative slack)' $(REPORTS)/synth_results.txt
	@grep -h 'FLOW-040' $(LOGS)/synth.log

# Netlist into the flow's database
$(STAMPS)/1_synth: $(RESULTS)/synth.v FORCE
	$(call stamp,$(RESULTS)/synth.v constraints/$(TOP).sdc $(FLOW_CONFIG) $(call stage_files,$(SYNTH_HOOKS)))

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth
	$(call progress,flow: netlist into the database)
	rm -f $(RESULTS)/1_*
	$(ORFS) do-yosys do-1_synth

# Floorplan, macros, taps, power grid and scan flops
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/2_floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOW_CONFIG) $(call stage_files,$(FLOORPLAN_HOOKS)))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call progress,flow: floorplan)
	rm -f $(RESULTS)/2_*
	$(ORFS) do-floorplan

# Global placement with the scan chains stitched
place: $(RESULTS)/3_place_gp.def

$(STAMPS)/3_place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_CONFIG) $(call stage_files,$(PLACE_HOOKS)))

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/3_place
	$(call progress,flow: global placement)
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Check the placed design, then write its DEF and netlist
$(STAMPS)/3_check: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(RESULTS)/3_3_place_gp.odb constraints/$(TOP).sdc flow/check_placed.tcl $(FLOW_CONFIG))

$(RESULTS)/3_place_gp.def: $(STAMPS)/3_check
	$(call progress,flow: check of the placed design)
	rm -f $@ $(RESULTS)/3_place_gp.v
	ASYNC_INPUTS="$(ASYNC_INPUTS)" $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_9_check
	@if grep -E 'STA-[0-9]+\].*(not found|does nothing)' $(LOGS)/3_9_check.log; then \
		echo "check_placed: constraints above match nothing"; exit 1; fi
	@test -s $@ && test -s $(RESULTS)/3_place_gp.v

# Equivalence of the placed netlist and the RTL, scan held off
equiv: $(RESULTS)/3_place_gp.def
	$(call progress,equivalence of the placed netlist and the RTL)
	@mkdir -p $(FLOW)/equiv
	$(PYTHON) $(EQUIV_JOB) --work $(FLOW)/equiv --top $(TOP) --netlist $(RESULTS)/3_place_gp.v \
		--rtl $(RTL) --lib $(PLATFORM)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard $(PLATFORM)/macros/*.lib) \
		--hints $(RESULTS)/synth_stages --clock clk --clock hclk --constant scan_en=0 --remove-port scan_out \
		--budget $(EQUIV_BUDGET_S) --threads $(THREADS) --reference-tool "$(REFERENCE_TOOL)"
	cd $$(realpath $(FLOW)/equiv) && $(EQUIV_TOOL) --config job.yaml
	$(call progress,equivalence proved)

# Constraints and taps of the placed design, by the sign-off command
early: $(RESULTS)/3_place_gp.def
	$(call progress,sign-off of constraints and taps on the placed design)
	$(SIGNOFF) --early $(RESULTS)/3_place_gp.def --out $(FLOW)/early

# Floorplan and scan targets of the placed design
check: $(RESULTS)/3_place_gp.def
	$(call progress,floorplan and scan targets)
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) LOG_DIR=$(LOGS) PLATFORM_DIR=$(PLATFORM) \
	PLACED_DEF=$(RESULTS)/3_place_gp.def $(PYTHON) scripts/check_layout.py

# Testbench on the RTL, by the sign-off command
bench:
	$(call progress,sign-off: $(CI_SIGNOFF_CHECKS))
	$(SIGNOFF) --only $(CI_SIGNOFF_CHECKS) --out $(FLOW)/bench

# Discard counters preset a few counts below all ones, then counted past them
# The sign-off command's bench can't preset a register, so this bench of its
# own does, on the RTL.
COUNTER_BENCH := $(BUILD)/counter_bench
CELL_MODELS := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)

COUNTER_TB := tb/cqm_counter_tb.sv

counters:
	$(call progress,discard counters at their maximum)
	@mkdir -p $(COUNTER_BENCH)
	$(SIM) --top cqm_counter_tb -D FUNCTIONAL -D UNIT_DELAY= $(CELL_MODELS) $(wildcard tb/macros/*.sv) $(RTL) $(COUNTER_TB) \
		2>&1 | tee $(COUNTER_BENCH)/run.log
	@tail -n 5 $(COUNTER_BENCH)/run.log | grep -q '^BENCH PASS' || { echo "counters: no BENCH PASS in $(COUNTER_BENCH)/run.log"; exit 1; }

# Register reset values at the ports, in four states: every register brought
# away from its reset value through the ports, then an AHB reset alone and a
# core reset alone
REGISTER_BENCH := $(BUILD)/register_bench
REGISTER_TB := tests/registers/cqm_register_reset_tb.sv

register-resets:
	$(call progress,register reset values)
	@mkdir -p $(REGISTER_BENCH)
	$(SIM) --top cqm_register_reset_tb -D FUNCTIONAL -D UNIT_DELAY= $(CELL_MODELS) $(wildcard tb/macros/*.sv) $(RTL) $(REGISTER_TB) \
		2>&1 | tee $(REGISTER_BENCH)/run.log
	@tail -n 5 $(REGISTER_BENCH)/run.log | grep -q '^BENCH PASS' || { echo "register-resets: no BENCH PASS in $(REGISTER_BENCH)/run.log"; exit 1; }

# The faults that the sign-off configuration plants, each in a copy of the
# project, where the test that it names must fail
faults:
	$(call progress,sign-off: faults)
	$(SIGNOFF) --only faults --out $(FLOW)/faults

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Everything that CI runs, in order, stopping at the first failure
ci:
	$(call progress,ci: start)
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory counters
	$(MAKE) --no-print-directory register-resets
	$(MAKE) --no-print-directory faults
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory eco-bench ECO_BENCH_CHECKS=$(ECO_CI_CHECKS)
	$(MAKE) --no-print-directory eco-counters
	$(MAKE) --no-print-directory eco-register-resets
	$(call progress,ci: pass)

clean:
	rm -rf $(FLOW) $(PLATFORM)

# Picture of the placed layout, drawn by OpenROAD's own viewer
image: $(REPORTS)/layout.png

$(REPORTS)/layout.png: $(RESULTS)/3_place_gp.def flow/layout_image.tcl
	$(call progress,drawing the placed layout)
	TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS="$(wildcard $(PLATFORM)/macros/*.lef)" LAYOUT_IMAGE_DEF=$< LAYOUT_IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl > $(LOGS)/image.log 2>&1

# ----------------------------------------------------------------------------
# Timing repair, clock tree, routing and the final layout

.PHONY: cts route final final-image

# Files that every stage after placement reads
ROUTE_CONFIG := $(FLOW_CONFIG) flow/route.mk

# Hook variables of each stage, by name
REPAIR_HOOKS := %RESIZE_TCL %DETAIL_PLACE_TCL PLATFORM_TCL
CTS_HOOKS := %CTS_TCL PLATFORM_TCL
GLOBAL_ROUTE_HOOKS := %GLOBAL_ROUTE_TCL PLATFORM_TCL
DETAIL_ROUTE_HOOKS := %DETAIL_ROUTE_TCL %FILLCELL_TCL PLATFORM_TCL
FINAL_HOOKS := %DENSITY_FILL_TCL %FINAL_REPORT_TCL PLATFORM_TCL

# Repair after placement: resizing and detailed placement
$(STAMPS)/3_repair: $(RESULTS)/3_place_gp.def FORCE
	$(call stamp,$(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc $(ROUTE_CONFIG) $(call stage_files,$(REPAIR_HOOKS)))

$(RESULTS)/3_place.odb: $(STAMPS)/3_repair
	$(call progress,flow: repair and detailed placement)
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock trees, then repair with the port budgets taken from the tree
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/4_cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc constraints/$(TOP).sdc $(ROUTE_CONFIG) $(call stage_files,$(CTS_HOOKS)))

$(RESULTS)/4_cts.odb: $(STAMPS)/4_cts
	$(call progress,flow: clock trees and repair)
	rm -f $(RESULTS)/4_*
	$(ORFS) do-4_1_cts do-4_cts

# Global routing, repair on its parasitics and antenna diodes
$(STAMPS)/5_global_route: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROUTE_CONFIG) $(call stage_files,$(GLOBAL_ROUTE_HOOKS)))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/5_global_route
	$(call progress,flow: global routing)
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(ORFS) do-5_1_grt

# Detailed routing and filler cells
route: $(RESULTS)/5_route.odb

$(STAMPS)/5_detail_route: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(ROUTE_CONFIG) $(call stage_files,$(DETAIL_ROUTE_HOOKS)))

$(RESULTS)/5_route.odb: $(STAMPS)/5_detail_route
	$(call progress,flow: detailed routing)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Nets through the overflowing gcells after global routing, by unit and bus,
# with each gcell's tracks and what blocks them
.PHONY: congestion-nets
congestion-nets: $(RESULTS)/5_1_grt.odb
	$(call progress,nets through the congested gcells)
	@test -e $(REPORTS)/congestion_post_recover_power.rpt || { echo "congestion-nets: no congestion report in $(REPORTS)"; exit 1; }
	CONGESTION_DB=$(RESULTS)/5_1_grt.odb CONGESTION_REPORT=$(REPORTS)/congestion_post_recover_power.rpt \
	CONGESTION_NETS=$(REPORTS)/congestion_nets.txt $(ROUTER_EXE) -threads $(THREADS) -exit flow/congestion_nets.tcl

# Layout technology for the GDS
# The stock technology leaves fill out of its layer map, which would stream it
# to layers of no meaning, so each metal's fill is mapped to its fill datatype.
# Placement blockages are left out of the stream for the same reason.
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';
GDS_TECH := $(FLOW)/objects/$(TOP)_gds.lyt

$(GDS_TECH): $(PLATFORM)/inputs.sha256 Makefile
	@mkdir -p $(@D)
	sed -e "s|<layer-map>layer_map('areaid|<layer-map>layer_map($(FILL_LAYERS)'areaid|" \
		-e "s|<produce-placement-blockages>true<|<produce-placement-blockages>false<|" $(PLATFORM)/sky130hd.lyt > $@
	@grep -q "met5.FILL : 59/28" $@ && grep -q "<produce-placement-blockages>false<" $@

# Fill, final report, GDS and the files that sign-off reads
final: $(RESULTS)/final.gds

$(STAMPS)/6_final: $(RESULTS)/5_route.odb $(GDS_TECH) FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(GDS_TECH) $(ROUTE_CONFIG) flow/gds_pins.py $(call stage_files,$(FINAL_HOOKS)))

$(RESULTS)/final.gds: $(STAMPS)/6_final
	$(call progress,flow: fill and final report)
	rm -f $(RESULTS)/6_* $(RESULTS)/final.*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call progress,flow: GDS)
	$(ORFS) do-gds KLAYOUT_TECH_FILE=$(CURDIR)/$(GDS_TECH)
	cp $(RESULTS)/6_final.def $(RESULTS)/final.def
	klayout -zz -r flow/gds_pins.py -rd source=$(RESULTS)/6_final.gds -rd target=$@ | tee $(LOGS)/6_gds_pins.log
	@test -s $(RESULTS)/final.def && test -s $@

# Picture of the final layout, drawn like the placed one
final-image: $(REPORTS)/final.png

$(REPORTS)/final.png: $(RESULTS)/final.gds flow/layout_image.tcl
	$(call progress,drawing the final layout)
	TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS="$(wildcard $(PLATFORM)/macros/*.lef)" LAYOUT_IMAGE_DEF=$(RESULTS)/final.def LAYOUT_IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl > $(LOGS)/final_image.log 2>&1

.PHONY: scan-shift reset-xcheck

# Scan shift through every chain of the placed netlist
scan-shift: $(RESULTS)/3_place_gp.def
	$(call progress,scan shift through every chain)
	$(PYTHON) scripts/scan_shift.py --sim "$(SIM)" --netlist $(RESULTS)/3_place_gp.v \
		--chains $(REPORTS)/scan_chains.txt --work $(BUILD)/scan_shift

# Four-state run of the RTL through reset
reset-xcheck:
	$(call progress,four-state run of the RTL through reset)
	$(PYTHON) scripts/reset_xcheck.py --sim "$(SIM)" --design design.json --work $(BUILD)/reset_xcheck

# Sign-off, hand-off views and checks of the final layout
include flow/signoff.mk

# Setup slack by stage and wire estimates against extraction
include flow/correlation.mk

# ECO 2 and release 2.1 on the final layout of release 2.0
include flow/eco.mk
