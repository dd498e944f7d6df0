# ECO 1 on the routed database of release 1.0
#
# The RTL, bench and scripts of release 1.0 stay as they are, so that the rest
# of this Makefile still rebuilds its database. ECO 1 changes a patched copy of
# the design and edits that database by script.

.PHONY: eco-src eco-bench eco-synth eco eco-image

ECO := $(BUILD)/eco
ECO_NAME := $(TOP)_eco1
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_RESULTS := $(ECO)/results
ECO_REPORTS := $(ECO)/reports
ECO_LOGS := $(ECO)/logs
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF := signoff run signoff/$(ECO_NAME).toml -j $(THREADS)

# Patched copy of the RTL, bench and design description
eco-src: $(ECO_SRC)/design.json

$(ECO_STAMPS)/src: FORCE
	$(call stamp,design.json $(RTL) $(wildcard tb/*.sv tb/macros/*.sv) $(ECO_PATCHES) scripts/eco_source.py)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src
	$(call progress,eco: patched copy of the design)
	$(PYTHON) scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# The discard counter bench on the patched copy
.PHONY: eco-counters
eco-counters: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory counters RTL="$(ECO_RTL)" COUNTER_TB=$(ECO_SRC)/tb/cqm_counter_tb.sv COUNTER_BENCH=$(ECO)/counter_bench

# Lock, design and bench checks of the sign-off command on the patched copy,
# for CI; coverage and mutants of the copy run in make signoff
ECO_CI_CHECKS := lock,design,bench

eco-bench: $(ECO_SRC)/design.json
	$(call progress,eco sign-off: $(ECO_CI_CHECKS))
	$(ECO_SIGNOFF) --only $(ECO_CI_CHECKS) --out $(ECO)/bench

# Synthesis of the patched copy, the reference netlist for equivalence
eco-synth: $(ECO_SYNTH)/synth.v

$(ECO_STAMPS)/synth: $(ECO_SRC)/design.json $(PLATFORM)/inputs.sha256 FORCE
	$(call stamp,$(ECO_SRC)/design.json $(ECO_RTL) $(SYNTH_SCRIPT) tools/tools.mk constraints/$(TOP).sdc $(PLATFORM)/inputs.sha256)

$(ECO_SYNTH)/synth.v: $(ECO_STAMPS)/synth
	$(call progress,eco: synthesis of the patched copy)
	@mkdir -p $(ECO_SYNTH) $(ECO_LOGS)
	rm -rf $@ $(ECO_SYNTH)/synth_stages
	PLATFORM_DIR=$(PLATFORM) SDC_FILE=constraints/$(TOP).sdc RESULTS_DIR=$(ECO_SYNTH) REPORTS_DIR=$(ECO_SYNTH) \
	SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(ECO_RTL) 2>&1 | tee $(ECO_LOGS)/synth.log
	@test -s $@
	@cat $(ECO_SYNTH)/synth_cells_by_unit.txt

# ECO stage on the final layout of release 1.0
# Input ports whose hold slack at the fast corner is under this margin get a
# delay cell before their register; the margin is derived in the plan. Timing
# repair after the edit aims at ECO_SETUP_MARGIN, and acts only where the edit
# left less.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO) \
	RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) \
	REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) \
	LOG_DIR=$(CURDIR)/$(ECO_LOGS) \
	OBJECTS_DIR=$(CURDIR)/$(ECO)/objects \
	$(ORFS_TOOLS)

ECO_SETUP_MARGIN ?= 0
ECO_SETTINGS = ECO_START_DB=$(CURDIR)/$(RESULTS)/6_final.odb ECO_NETLIST=$(CURDIR)/$(ECO_SYNTH)/synth.v \
	ECO_PORT_HOLD_MARGIN=0.1 ECO_PORT_DELAY_CELL=sky130_fd_sc_hd__dlygate4sd1_1 ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

eco: $(ECO_RESULTS)/final.gds

$(ECO_STAMPS)/eco: $(RESULTS)/final.gds $(ECO_SYNTH)/synth.v FORCE
	$(call stamp,$(RESULTS)/6_final.odb $(ECO_SYNTH)/synth.v flow/eco.tcl flow/eco.mk $(ROUTE_CONFIG) flow/gds_pins.py)

$(ECO_RESULTS)/final.gds: $(ECO_STAMPS)/eco $(GDS_TECH)
	$(call progress,eco: edit, place and route on the final layout of release 1.0)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/final.*
	$(ECO_SETTINGS) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	$(call progress,eco: GDS)
	$(ECO_ORFS) do-gds KLAYOUT_TECH_FILE=$(CURDIR)/$(GDS_TECH)
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/final.def
	klayout -zz -r flow/gds_pins.py -rd source=$(ECO_RESULTS)/6_final.gds -rd target=$@ | tee $(ECO_LOGS)/6_gds_pins.log
	@test -s $(ECO_RESULTS)/final.def && test -s $@

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout

.PHONY: eco-signoff eco-signoff-command eco-final-check eco-scan-shift eco-reset-xcheck eco-clock-tree eco-sram-pin-slew

ECO_SIGNOFF_OUT = $(BUILD)/signoff/$(ECO_NAME)
ECO_CHECKS = $(ECO)/final_check

# The checks of the final layout, run on the ECO layout with its own
# parasitics; the floorplan and chain list are release 1.0's
ECO_LAYOUT = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) FINAL_CHECKS=$(ECO_CHECKS) PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics

ECO_SIGNOFF_PARTS := eco-image eco-signoff-command eco-final-check eco-scan-shift eco-reset-xcheck eco-clock-tree eco-sram-pin-slew

# The ECO's parts of make signoff alone, on a release 1.0 layout already built
eco-signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/eco_summary.txt; \
	for part in $(ECO_SIGNOFF_PARTS); do \
		if $(MAKE) --no-print-directory $$part 2>&1 | tee $(SIGNOFF_LOGS)/$$part.log; then result=PASS; else result=FAIL; fi; \
		echo "$$result  $$part: $$(grep -v '^make' $(SIGNOFF_LOGS)/$$part.log | grep . | tail -n 1)" >> $(SIGNOFF_LOGS)/eco_summary.txt; \
	done
	$(call progress,make eco-signoff: summary)
	@cat $(SIGNOFF_LOGS)/eco_summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/eco_summary.txt

# Only a verdict of SIGNOFF PASS passes this part, as for release 1.0
eco-signoff-command:
	$(call progress,eco sign-off command)
	@mkdir -p $(BUILD)/signoff
	$(ECO_SIGNOFF) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff/$(ECO_NAME).log
	@tail -n 1 $(BUILD)/signoff/$(ECO_NAME).log | grep -q '^SIGNOFF PASS'

eco-final-check:
	cp $(RESULTS)/floorplan.json $(ECO_RESULTS)/floorplan.json
	cp $(REPORTS)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	$(MAKE) --no-print-directory final-check $(ECO_LAYOUT)

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift-final $(ECO_LAYOUT) SCAN_SHIFT_WORK=$(ECO)/scan_shift

eco-reset-xcheck:
	$(call progress,four-state run of the patched RTL through reset)
	$(PYTHON) scripts/reset_xcheck.py --sim "$(SIM)" --design $(ECO_SRC)/design.json --work $(ECO)/reset_xcheck

eco-clock-tree:
	$(MAKE) --no-print-directory clock-tree $(ECO_LAYOUT)

eco-sram-pin-slew:
	$(MAKE) --no-print-directory sram-pin-slew $(ECO_LAYOUT)

# Picture of the ECO layout, drawn like release 1.0's
eco-image: $(ECO_REPORTS)/final.png

$(ECO_REPORTS)/final.png: $(ECO_RESULTS)/final.gds flow/layout_image.tcl
	$(call progress,drawing the ECO layout)
	TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS="$(wildcard $(PLATFORM)/macros/*.lef)" LAYOUT_IMAGE_DEF=$(ECO_RESULTS)/final.def LAYOUT_IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl > $(ECO_LOGS)/final_image.log 2>&1

# Electromigration of the ECO layout
.PHONY: eco-em
eco-em:
	$(MAKE) --no-print-directory em $(ECO_LAYOUT) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) EM_WORK=$(ECO)/em
