# ECO 2 on the routed database of release 2.0
#
# The RTL, bench and scripts of release 2.0 stay as they are, so that the rest
# of this Makefile still rebuilds its database. ECO 2 changes a patched copy of
# the design and edits that database by script, with metal and vias alone.

.PHONY: eco-src eco-bench eco-counters eco-register-resets eco-synth eco-base eco-estimate eco eco-image

ECO := $(BUILD)/eco
ECO_NAME := $(TOP)_eco2
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_RESULTS := $(ECO)/results
ECO_REPORTS := $(ECO)/reports
ECO_LOGS := $(ECO)/logs
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF := signoff run signoff/$(ECO_NAME).toml -j $(THREADS)

# Patched copy of the RTL, bench, models and design description
eco-src: $(ECO_SRC)/design.json

$(ECO_STAMPS)/src: FORCE
	$(call stamp,design.json $(RTL) $(wildcard tb/*.sv tb/macros/*.sv model/*) $(ECO_PATCHES) scripts/eco_source.py)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src
	$(call progress,eco: patched copy of the design)
	$(PYTHON) scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# The discard counter bench on the patched copy
eco-counters: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory counters RTL="$(ECO_RTL)" COUNTER_TB=$(ECO_SRC)/tb/cqm_counter_tb.sv COUNTER_BENCH=$(ECO)/counter_bench

# The register reset bench on the patched copy
eco-register-resets: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory register-resets RTL="$(ECO_RTL)" REGISTER_BENCH=$(ECO)/register_bench

# Checks of the sign-off command on the patched copy; CI runs the first three
ECO_CI_CHECKS := lock,design,bench
ECO_BENCH_CHECKS ?= $(CI_SIGNOFF_CHECKS)

eco-bench: $(ECO_SRC)/design.json
	$(call progress,eco sign-off: $(ECO_BENCH_CHECKS))
	$(ECO_SIGNOFF) --only $(ECO_BENCH_CHECKS) --out $(ECO)/bench

# Protocol models of the patched copy, outside CI
.PHONY: eco-model
eco-model: $(ECO_SRC)/design.json
	$(MAKE) -C $(ECO_SRC)/model BUILD=$(abspath $(ECO))/model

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

# Release 2.0's final layout, as its run on record built it
# The metal masks of 2.1 go over base masks cut from run 93's GDS, so the ECO
# starts only from a database whose DEF equals that run's byte for byte.
ECO_BASE_DEF ?= $(RESULTS)/final.def
ECO_BASE_SHA256 := 763792aa2b4fc526f6e72124f1218f3619fdd9f09874807d9de682bd72d6cbd2

eco-base: $(RESULTS)/final.gds
	$(call progress,eco: release 2.0's layout against run 93's)
	@found=$$(sha256sum $(ECO_BASE_DEF) | cut -d' ' -f1); \
	if [ "$$found" != "$(ECO_BASE_SHA256)" ]; then \
		echo "eco: FAIL: $(ECO_BASE_DEF) has SHA-256 $$found, not run 93's $(ECO_BASE_SHA256); the ECO's masks would not fit the base masks"; \
		exit 1; \
	fi; \
	echo "eco: $(ECO_BASE_DEF) equals run 93's final.def (SHA-256 $(ECO_BASE_SHA256))"

# Timing of the edit on release 2.0's extracted wires, before any routing
# The touched nets take the spanning tree of their pins at the flow's signal
# wire capacitance; every other net keeps the sign-off command's extraction.
ECO_ESTIMATE := $(ECO)/estimate
ECO_ESTIMATE_PINS := remap23261/A remap24050/Y remap24051/A remap24051/B remap24051/Y rebuffer14430/Y rebuffer17535/Y \
	rebuffer7532/Y rebuffer7533/A u_regs._23561_/X u_regs._23633_/X

define eco_estimate_sta
ESTIMATE_LIBS="$(call corner_libs,$(SLOW_CORNER))" ESTIMATE_NETLIST=$(ECO_ESTIMATE)/$1/netlist.v \
	ESTIMATE_SPEF=$(PARASITICS)/$(SLOW_CORNER).spef ESTIMATE_SDC=constraints/func.sdc ESTIMATE_DIR=$(ECO_ESTIMATE)/$1 \
	ESTIMATE_PINS="$(ECO_ESTIMATE_PINS) $$(cat $(ECO_ESTIMATE)/edited/spare_pins.txt)" \
	$(STA) -no_init -no_splash -exit flow/eco2_estimate_sta.tcl > $(ECO_ESTIMATE)/$1/timing.log 2>&1 \
	|| { tail -n 20 $(ECO_ESTIMATE)/$1/timing.log; exit 1; }
grep -h '^eco_estimate:' $(ECO_ESTIMATE)/$1/timing.log | sed 's/^eco_estimate:/eco_estimate: $1:/'
endef

eco-estimate: eco-base
	$(call progress,eco: timing of the edit on release 2.0's extracted wires)
	@test -s $(PARASITICS)/$(SLOW_CORNER).spef || { echo "eco-estimate: no parasitics in $(PARASITICS); run the sign-off command on release 2.0 first"; exit 1; }
	rm -rf $(ECO_ESTIMATE)
	@mkdir -p $(ECO_ESTIMATE)/start $(ECO_ESTIMATE)/edited
	ECO_START_DB=$(RESULTS)/6_final.odb ESTIMATE_DIR=$(ECO_ESTIMATE) LAYER_PARASITICS_FILE=flow/layer_rc.tcl \
	$(ROUTER_EXE) -threads $(THREADS) -exit flow/eco2_estimate.tcl > $(ECO_ESTIMATE)/edit.log 2>&1 \
		|| { tail -n 20 $(ECO_ESTIMATE)/edit.log; exit 1; }
	@grep -h '^eco' $(ECO_ESTIMATE)/edit.log
	$(call eco_estimate_sta,start)
	$(call eco_estimate_sta,edited)

# ECO stage on the final layout of release 2.0
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO) \
	RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) \
	REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) \
	LOG_DIR=$(CURDIR)/$(ECO_LOGS) \
	OBJECTS_DIR=$(CURDIR)/$(ECO)/objects \
	$(ORFS_TOOLS)

eco: $(ECO_RESULTS)/final.gds

# The router's own command for the ECO's nets, kept with the tools
ECO_ROUTE_HOOK := $(abspath tools/eco_route.tcl)

$(ECO_STAMPS)/eco: $(RESULTS)/final.gds FORCE
	$(call stamp,$(RESULTS)/6_final.odb $(RESULTS)/final.def flow/eco2.tcl flow/eco2_edit.tcl flow/eco.mk $(ECO_ROUTE_HOOK) \
		constraints/$(TOP).sdc $(ROUTE_CONFIG) flow/gds_pins.py)

$(ECO_RESULTS)/final.gds: $(ECO_STAMPS)/eco $(GDS_TECH)
	$(MAKE) --no-print-directory eco-base
	$(call progress,eco: spare cells reconnected and their nets routed on the final layout of release 2.0)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/final.* $(ECO_RESULTS)/eco_*
	ECO_START_DB=$(CURDIR)/$(RESULTS)/6_final.odb ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=eco
	@grep -h '^eco:' $(ECO_LOGS)/eco.log
	$(call progress,eco: GDS)
	$(ECO_ORFS) do-gds KLAYOUT_TECH_FILE=$(CURDIR)/$(GDS_TECH)
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/final.def
	klayout -zz -r flow/gds_pins.py -rd source=$(ECO_RESULTS)/6_final.gds -rd target=$@ | tee $(ECO_LOGS)/6_gds_pins.log
	@test -s $(ECO_RESULTS)/final.def && test -s $@

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout

.PHONY: eco-signoff eco-signoff-command eco-final-check eco-scan-shift eco-reset-xcheck eco-clock-tree eco-sram-pin-slew \
	eco-sram-read-estimate eco-em eco-masks

ECO_SIGNOFF_OUT = $(BUILD)/signoff/$(ECO_NAME)
ECO_CHECKS = $(ECO)/final_check

# The checks of the final layout, run on the ECO layout with its own
# parasitics; the floorplan and chain list are release 2.0's
ECO_LAYOUT = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) FINAL_CHECKS=$(ECO_CHECKS) PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics

ECO_SIGNOFF_PARTS := eco-image eco-signoff-command eco-final-check eco-scan-shift eco-reset-xcheck eco-clock-tree \
	eco-sram-pin-slew eco-sram-read-estimate eco-em eco-masks

# The ECO's parts of make signoff alone, on a release 2.0 layout already built
eco-signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/eco_summary.txt; \
	for part in $(ECO_SIGNOFF_PARTS); do \
		if $(MAKE) --no-print-directory $$part 2>&1 | tee $(SIGNOFF_LOGS)/$$part.log; then result=PASS; else result=FAIL; fi; \
		echo "$$result  $$part: $$(grep -v '^make' $(SIGNOFF_LOGS)/$$part.log | grep . | tail -n 1)" >> $(SIGNOFF_LOGS)/eco_summary.txt; \
	done
	$(call progress,make eco-signoff: summary)
	@cat $(SIGNOFF_LOGS)/eco_summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/eco_summary.txt

# Only a verdict of SIGNOFF PASS passes this part, as for release 2.0
eco-signoff-command: $(ECO_SYNTH)/synth.v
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

eco-reset-xcheck: $(ECO_SRC)/design.json
	$(call progress,four-state run of the patched RTL through reset)
	$(PYTHON) scripts/reset_xcheck.py --sim "$(SIM)" --design $(ECO_SRC)/design.json --work $(ECO)/reset_xcheck

eco-clock-tree:
	$(MAKE) --no-print-directory clock-tree $(ECO_LAYOUT)

eco-sram-pin-slew:
	$(MAKE) --no-print-directory sram-pin-slew $(ECO_LAYOUT)

eco-sram-read-estimate:
	$(MAKE) --no-print-directory sram-read-estimate $(ECO_LAYOUT)

eco-em:
	$(MAKE) --no-print-directory em $(ECO_LAYOUT) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) EM_WORK=$(ECO)/em

# Masks of 2.1 against 2.0's: every base layer and every cell's own shapes
# the same, and each metal or via layer that differs listed with its area
eco-masks:
	$(call progress,masks of the ECO layout against release 2.0's)
	@mkdir -p $(ECO_CHECKS)
	klayout -zz -r scripts/mask_compare.py -rd old=$(RESULTS)/final.gds -rd new=$(ECO_RESULTS)/final.gds \
		-rd out=$(ECO_CHECKS)/masks.tsv | tee $(ECO_CHECKS)/masks.log
	@tail -n 1 $(ECO_CHECKS)/masks.log | grep -q '^mask_compare: PASS'

# Picture of the ECO layout, drawn like release 2.0's
eco-image: $(ECO_REPORTS)/final.png

$(ECO_REPORTS)/final.png: $(ECO_RESULTS)/final.gds flow/layout_image.tcl
	$(call progress,drawing the ECO layout)
	TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS="$(wildcard $(PLATFORM)/macros/*.lef)" LAYOUT_IMAGE_DEF=$(ECO_RESULTS)/final.def LAYOUT_IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl > $(ECO_LOGS)/final_image.log 2>&1

# ----------------------------------------------------------------------------
# Bad inputs of the ECO's own checks, each seen to fail

MASK_CASES := tests/cases/mask_compare_bad
MASK_CASES_WORK = $(ECO)/mask_cases

.PHONY: mask-compare-cases eco-base-case

# Compare each changed copy with the base case: every one must fail but the
# met2 wiring change, which must pass and list met2
mask-compare-cases:
	$(call progress,mask comparison on its bad cases)
	@mkdir -p $(MASK_CASES_WORK)
	@for case in poly_in_top library_li1 instance_moved unclassified_layer met2_wiring; do \
		if klayout -zz -r scripts/mask_compare.py -rd old=$(MASK_CASES)/base.gds -rd new=$(MASK_CASES)/$$case.gds \
			-rd out=$(MASK_CASES_WORK)/$$case.tsv > $(MASK_CASES_WORK)/$$case.log 2>&1; then result=0; else result=$$?; fi; \
		echo "mask-compare-cases: $$case: exit $$result, $$(tail -n 1 $(MASK_CASES_WORK)/$$case.log | cut -c1-100)"; \
		if [ $$case = met2_wiring ]; then \
			[ $$result = 0 ] && grep -q 'met2.drawing' $(MASK_CASES_WORK)/$$case.tsv || { echo "mask-compare-cases: FAIL: $$case should pass with met2 listed"; exit 1; }; \
		else \
			[ $$result != 0 ] && tail -n 1 $(MASK_CASES_WORK)/$$case.log | grep -q '^mask_compare: FAIL' || { echo "mask-compare-cases: FAIL: $$case should fail"; exit 1; }; \
		fi; \
	done
	$(call progress,mask-compare-cases: every case as expected)

# Give the base check a copy of release 2.0's DEF with one line added
eco-base-case:
	$(call progress,base check on a changed copy of release 2.0's DEF)
	@mkdir -p $(ECO)/base_case
	sed '2i # changed copy for the base check' $(RESULTS)/final.def > $(ECO)/base_case/final.def
	@if $(MAKE) --no-print-directory eco-base ECO_BASE_DEF=$(ECO)/base_case/final.def; then \
		echo "eco-base-case: FAIL: the base check passed a changed DEF"; exit 1; \
	fi
	$(call progress,eco-base-case: the base check stopped on the changed DEF)
