# Sign-off and hand-off views

.PHONY: signoff signoff-build signoff-command final-check scan-shift-final clock-tree sram-pin-slew views views-check

# Options that the caller adds to the sign-off command, such as --record or --release
SIGNOFF_ARGS ?=

SIGNOFF_OUT = $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_LOGS = $(BUILD)/signoff/logs
FINAL_CHECKS = $(BUILD)/final_check

# Parasitics that the sign-off command extracts, one file for each corner
PARASITICS = $(SIGNOFF_OUT)/parasitics

# Corners and their libraries
# The SRAMs have a typical view only, which stands in at every corner.
SLOW_CORNER := ss_100C_1v60
FAST_CORNER := ff_n40C_1v95
SRAM_LIBS = $(wildcard $(PLATFORM)/macros/*_TT_1p8V_25C.lib)
corner_libs = $(PLATFORM)/lib/sky130_fd_sc_hd__$1.lib $(SRAM_LIBS)

# Build to the GDS, sign off, and run the project's own checks of the final
# layout. Every part runs even when an earlier one fails, and the summary gives
# one line for each.
SIGNOFF_PARTS = signoff-build signoff-command final-check scan-shift-final reset-xcheck clock-tree sram-pin-slew \
	sram-read-estimate em $(ECO_SIGNOFF_PARTS)

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/summary.txt; \
	for part in $(SIGNOFF_PARTS); do \
		if $(MAKE) --no-print-directory $$part 2>&1 | tee $(SIGNOFF_LOGS)/$$part.log; then result=PASS; else result=FAIL; fi; \
		echo "$$result  $$part: $$(grep -v '^make' $(SIGNOFF_LOGS)/$$part.log | grep . | tail -n 1)" >> $(SIGNOFF_LOGS)/summary.txt; \
	done
	$(call progress,make signoff: summary)
	@cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt

signoff-build:
	$(MAKE) --no-print-directory final-image

# Only a verdict of SIGNOFF PASS passes this part. SIGNOFF OPEN exits 0 but
# still has failing checks, which signoff/pending lists.
signoff-command:
	$(call progress,sign-off command)
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff/$(SIGNOFF_NAME).log
	@tail -n 1 $(BUILD)/signoff/$(SIGNOFF_NAME).log | grep -q '^SIGNOFF PASS'

# Floorplan, pin and scan targets of the final layout, and its chain list
final-check:
	$(call progress,final layout against the floorplan and scan targets)
	@mkdir -p $(FINAL_CHECKS)
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM) $(PYTHON) scripts/check_final.py \
		--def $(RESULTS)/final.def --write-chains $(FINAL_CHECKS)/scan_chains.txt

# Scan shift through every chain of the final netlist
SCAN_SHIFT_WORK = $(BUILD)/scan_shift_final

scan-shift-final:
	$(call progress,scan shift through every chain of the final netlist)
	$(PYTHON) scripts/scan_shift.py --sim "$(SIM)" --netlist $(RESULTS)/6_final.v \
		--chains $(FINAL_CHECKS)/scan_chains.txt --work $(SCAN_SHIFT_WORK)

# Insertion delay and skew of both clocks at the slow corner
clock-tree:
	$(call progress,clock trees of the final layout at the slow corner)
	@mkdir -p $(FINAL_CHECKS)
	TREE_DESIGN=$(RESULTS)/6_final.odb TREE_LIBS="$(call corner_libs,$(SLOW_CORNER))" \
	TREE_SDC=constraints/func.sdc TREE_SPEF=$(PARASITICS)/$(SLOW_CORNER).spef TREE_REPORT=$(FINAL_CHECKS)/clock_tree.tsv \
	$(ROUTER_EXE) -threads $(THREADS) -exit scripts/clock_tree.tcl 2>&1 | tee $(FINAL_CHECKS)/clock_tree.log

# Slew at the SRAM address, mask, data and control pins at both corners
SRAM_KIT_LIBS = $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/,$(notdir $(SRAM_LIBS)))

define sram_pin_slew
SLEW_CORNER=$1 SLEW_DESIGN=$(RESULTS)/6_final.odb SLEW_LIBS="$(call corner_libs,$1)" SLEW_SPEF=$(PARASITICS)/$1.spef \
	SLEW_SDC=constraints/func.sdc SLEW_TABLE=$(FINAL_CHECKS)/sram_pin_slew_$1.tsv \
	$(ROUTER_EXE) -threads $(THREADS) -exit flow/sram_pin_slew.tcl > $(FINAL_CHECKS)/sram_pin_slew_$1.log 2>&1 \
	|| { tail -n 20 $(FINAL_CHECKS)/sram_pin_slew_$1.log; exit 1; }
endef

sram-pin-slew:
	$(call progress,slew at the SRAM pins at both corners)
	@test -n "$(SRAM_LIBS)" || { echo "sram-pin-slew: no SRAM Liberty views in $(PLATFORM)/macros"; exit 1; }
	@mkdir -p $(FINAL_CHECKS)
	$(call sram_pin_slew,$(SLOW_CORNER))
	$(call sram_pin_slew,$(FAST_CORNER))
	$(PYTHON) scripts/sram_pin_slew.py --tables $(FINAL_CHECKS)/sram_pin_slew_$(SLOW_CORNER).tsv $(FINAL_CHECKS)/sram_pin_slew_$(FAST_CORNER).tsv \
		--libs $(SRAM_LIBS) --kit-libs $(SRAM_KIT_LIBS) --sdc constraints/$(TOP).sdc | tee $(FINAL_CHECKS)/sram_pin_slew.txt

# Setup at ss with the SRAMs read at the plan's slow-corner estimate, 2.1
# times their typical view, where sign-off derates that view by 10% only
SRAM_ESTIMATE_DERATE ?= 2.1

.PHONY: sram-read-estimate
sram-read-estimate:
	$(call progress,setup at ss with the SRAM reads at the plan's estimate)
	@mkdir -p $(FINAL_CHECKS)
	ESTIMATE_LIBS="$(call corner_libs,$(SLOW_CORNER))" ESTIMATE_NETLIST=$(RESULTS)/6_final.v \
	ESTIMATE_SPEF=$(PARASITICS)/$(SLOW_CORNER).spef ESTIMATE_SDC=constraints/func.sdc ESTIMATE_DERATE=$(SRAM_ESTIMATE_DERATE) \
	$(STA) -no_init -no_splash -exit flow/sram_estimate.tcl > $(FINAL_CHECKS)/sram_estimate.log 2>&1 \
		|| { grep -h '^sram_estimate:' $(FINAL_CHECKS)/sram_estimate.log; tail -n 5 $(FINAL_CHECKS)/sram_estimate.log; exit 1; }
	@grep -h '^sram_estimate:' $(FINAL_CHECKS)/sram_estimate.log

# ----------------------------------------------------------------------------
# Hand-off views

VIEWS = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_SOURCES = $(RESULTS)/final.gds $(RESULTS)/6_final.odb \
	$(PARASITICS)/$(SLOW_CORNER).spef $(PARASITICS)/$(FAST_CORNER).spef

# Number of the run that the views come from, such as make views RUN=48
RUN ?=

# Release whose views are written
RELEASE ?= 2.1

.PHONY: views-write views-2.0

# Views of release 2.1, the ECO layout, and of release 2.0 beside them
views:
	$(MAKE) --no-print-directory views-write $(ECO_LAYOUT) VIEWS_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) RELEASE=2.1

views-2.0:
	$(MAKE) --no-print-directory views-write VIEWS=$(BUILD)/views_2.0 VIEWS_WORK=$(BUILD)/views_2.0_work \
		VIEWS_SIGNOFF_OUT=$(SIGNOFF_OUT) RELEASE=2.0

# Sign-off output of the layout whose views are checked, release 2.1's unless
# given
VIEWS_SIGNOFF_OUT ?= $(ECO_SIGNOFF_OUT)

# Write the timing model of corner $1 in a session of its own
define view_model
VIEW_CORNER=$1 VIEW_LIBS="$(call corner_libs,$1)" VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(PARASITICS)/$1.spef \
	VIEW_SDC=$(VIEWS_WORK)/func.sdc VIEW_LIB=$(VIEWS)/$(TOP)_$1.lib \
	$(ROUTER_EXE) -threads $(THREADS) -exit flow/view_model.tcl > $(VIEWS_WORK)/model_$1.log 2>&1 \
	|| { tail -n 20 $(VIEWS_WORK)/model_$1.log; exit 1; }
endef

define VIEWS_README
Cell queue manager views
========================

These are the views of release $(RELEASE) of the block, written from the final
layout in ``$(RESULTS)`` at commit $(shell git describe --always --dirty 2>/dev/null), and
from the parasitics that the sign-off command extracted in ``$(PARASITICS)``.

Run: $(or $(RUN),not given; ``make views RUN=N`` names it)

========================= ===================================================
File                      Contents
========================= ===================================================
cqm.gds                   Final layout, SRAMs included
cqm.lef                   Abstract, with every layer that the block uses
                          blocked over its area
cqm_ss_100C_1v60.lib      Timing model at ss, 1.60 V, 100 C
cqm_ff_n40C_1v95.lib      Timing model at ff, 1.95 V, -40 C
cqm.v                     Final netlist with its antenna diodes, without
                          filler and tap cells
cqm_ss_100C_1v60.spef     Extracted parasitics at the slow corner
cqm_ff_n40C_1v95.spef     Extracted parasitics at the fast corner
cqm.sdc                   Functional constraints as the routed layout
                          resolves them
========================= ===================================================

Each timing model was written in a session that loaded only its own corner's
Liberty and parasitics, from the functional constraints without their
``set_driving_cell``, so that you add your own driver once. The model leaves
out exceptions that name ``-to`` or ``-through``, which here are the bounds
between ``clk`` and ``hclk`` inside the block.

The SRAM macros have a typical view only (tt, 1.80 V, 25 C), which both models
read. Every figure through an SRAM is therefore an estimate at both corners:
its clock-to-output delay, the checks at its inputs, and the paths that start
or end there.

``make views-check`` read every view back in a session of its own. Its logs
and summary are in ``$(VIEWS_WORK)``.
endef

views-write: export VIEWS_README_TEXT = $(VIEWS_README)
views-write:
	$(call progress,hand-off views)
	@for file in $(VIEW_SOURCES); do test -s $$file || { echo "views: missing $$file"; exit 1; }; done
	@test -n "$(SRAM_LIBS)" || { echo "views: no SRAM Liberty views in $(PLATFORM)/macros"; exit 1; }
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	rm -f $(VIEWS)/$(TOP)* $(VIEWS)/README.rst

# Constraints without the driving cells, for the models
	cp constraints/func.sdc $(VIEWS_WORK)/func.sdc
	sed '/^set_driving_cell/d' constraints/$(TOP).sdc > $(VIEWS_WORK)/$(TOP).sdc

# Timing models
	$(call view_model,$(SLOW_CORNER))
	$(call view_model,$(FAST_CORNER))

# Abstract and constraints
	VIEW_LIBS="$(call corner_libs,$(SLOW_CORNER))" VIEW_DB=$(RESULTS)/6_final.odb \
	VIEW_SPEF=$(PARASITICS)/$(SLOW_CORNER).spef VIEW_SDC=constraints/func.sdc \
	VIEW_CONSTRAINTS=$(VIEWS)/$(TOP).sdc VIEW_LEF=$(VIEWS)/$(TOP).lef \
	$(ROUTER_EXE) -threads $(THREADS) -exit flow/view_block.tcl > $(VIEWS_WORK)/block.log 2>&1 \
	|| { tail -n 20 $(VIEWS_WORK)/block.log; exit 1; }

# Netlist
# The flow's own netlist leaves out the antenna diodes, whose pins the
# extracted parasitics name, so this one is written again with them.
	VIEW_DB=$(RESULTS)/6_final.odb VIEW_NETLIST=$(VIEWS)/$(TOP).v \
	$(ROUTER_EXE) -threads $(THREADS) -exit flow/view_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 \
	|| { tail -n 20 $(VIEWS_WORK)/netlist.log; exit 1; }

# Layout and parasitics
	cp $(RESULTS)/final.gds $(VIEWS)/$(TOP).gds
	cp $(PARASITICS)/$(SLOW_CORNER).spef $(VIEWS)/$(TOP)_$(SLOW_CORNER).spef
	cp $(PARASITICS)/$(FAST_CORNER).spef $(VIEWS)/$(TOP)_$(FAST_CORNER).spef
	@echo "$$VIEWS_README_TEXT" > $(VIEWS)/README.rst
	@ls -l $(VIEWS)
	$(MAKE) --no-print-directory views-check

# ----------------------------------------------------------------------------
# Views read back

# Check the views in VIEWS, or a case folder's files where it has them
CHECK_CASE ?=
view_file = $(firstword $(wildcard $(CHECK_CASE)/$1) $(VIEWS)/$1)

# Open readers, so that no view is read back only by the tool that wrote it
OPENROAD ?= openroad
STA ?= sta

VIEW_TOP := $(TOP)_view_top
VIEW_PORTS = $(VIEWS_WORK)/$(TOP)_ports.txt
VIEW_CHECKS := top model-$(SLOW_CORNER) model-$(FAST_CORNER) sdc gds spef-$(SLOW_CORNER) spef-$(FAST_CORNER) budgets

# Run every part, each in a fresh session with its own log, and sum them up
views-check:
	$(call progress,views read back)
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_WORK)/check_summary.txt
	@for part in $(VIEW_CHECKS); do \
		echo "[$$(date +%T)] views-check: $$part"; \
		if $(MAKE) --no-print-directory view-check-$$part > $(VIEWS_WORK)/check_$$part.log 2>&1; then result=PASS; else result=FAIL; fi; \
		echo "$$result  $$part: $$(grep -v '^make' $(VIEWS_WORK)/check_$$part.log | grep . | tail -n 1)" >> $(VIEWS_WORK)/check_summary.txt; \
		grep -h '^FAIL ' $(VIEWS_WORK)/check_$$part.log | sed 's/^/      /' >> $(VIEWS_WORK)/check_summary.txt || true; \
	done
	$(call progress,views-check: summary)
	@cat $(VIEWS_WORK)/check_summary.txt
	@! grep -q '^FAIL' $(VIEWS_WORK)/check_summary.txt

# Write a top that only instantiates the block
view-check-top:
	$(PYTHON) scripts/view_top.py --netlist $(call view_file,$(TOP).v) --module $(TOP) --top $(VIEW_TOP) \
		--instance u_$(TOP) --out $(VIEWS_WORK)/$(VIEW_TOP).v --ports $(VIEW_PORTS)

# Link the abstract and one timing model under the top
view-check-model-%:
	CHECK_TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef CHECK_LEF=$(call view_file,$(TOP).lef) \
	CHECK_LIB=$(call view_file,$(TOP)_$*.lib) CHECK_SDC=$(call view_file,$(TOP).sdc) \
	CHECK_TOP_NETLIST=$(VIEWS_WORK)/$(VIEW_TOP).v CHECK_PORTS=$(VIEW_PORTS) \
	CHECK_BLOCK=$(TOP) CHECK_TOP=$(VIEW_TOP) CHECK_INSTANCE=u_$(TOP) \
	$(OPENROAD) -no_init -no_splash -exit flow/view_check_model.tcl

# Read the constraints on the block netlist at the slow corner
view-check-sdc:
	CHECK_LIBS="$(call corner_libs,$(SLOW_CORNER))" CHECK_NETLIST=$(call view_file,$(TOP).v) \
	CHECK_SDC=$(call view_file,$(TOP).sdc) CHECK_VIEWS_DIR=$(dir $(call view_file,$(TOP).sdc)) CHECK_TOP=$(TOP) \
	$(STA) -no_init -no_splash -exit flow/view_check_sdc.tcl

# Read the layout
view-check-gds:
	klayout -zz -r flow/view_check_gds.py -rd gds=$(call view_file,$(TOP).gds) -rd lef=$(call view_file,$(TOP).lef) \
		-rd macro_lefs="$(wildcard $(PLATFORM)/macros/*.lef)" -rd netlist=$(call view_file,$(TOP).v) -rd top=$(TOP)

# Read one corner's parasitics with the netlist
view-check-spef-%:
	CHECK_LIBS="$(call corner_libs,$*)" CHECK_NETLIST=$(call view_file,$(TOP).v) \
	CHECK_SPEF=$(call view_file,$(TOP)_$*.spef) CHECK_SDC=$(call view_file,$(TOP).sdc) CHECK_TOP=$(TOP) \
	$(STA) -no_init -no_splash -exit flow/view_check_spef.tcl

# Compare the models' port timing with the port budgets, by the mean clock
# arrival at the port registers and by the end of the models' clock tree
view-check-budgets:
	$(PYTHON) scripts/liberty_ports.py --sdc $(call view_file,$(TOP).sdc) --arrivals $(VIEWS_SIGNOFF_OUT)/report.json \
		$(call view_file,$(TOP)_$(SLOW_CORNER).lib) $(call view_file,$(TOP)_$(FAST_CORNER).lib)

# Each hub input's window between hold at ff and setup at ss, by the mean
# clock arrival and by the tree's end, from the views and the sign-off output
.PHONY: hub-windows
hub-windows:
	$(call progress,hub input windows of the views)
	$(PYTHON) scripts/hub_windows.py --views $(VIEWS) --signoff $(VIEWS_SIGNOFF_OUT) --platform $(PLATFORM) \
		--work $(VIEWS_WORK)/windows --sta $(STA) | tee $(VIEWS_WORK)/hub_windows.txt

# ----------------------------------------------------------------------------
# Abstract against an earlier release's: outline, signal pins and their order
# along each edge, and every supply strap of the earlier release. Extra met5
# over the macros is listed and allowed.
LEF_BASE ?=
LEF_NEW ?= $(VIEWS)/$(TOP).lef
LEF_FLOORPLAN ?= $(RESULTS)/floorplan.json

.PHONY: lef-compare
lef-compare:
	$(call progress,abstract against $(LEF_BASE))
	@test -n "$(LEF_BASE)" || { echo "lef-compare: name the earlier abstract, such as make lef-compare LEF_BASE=release/cqm.lef"; exit 1; }
	$(PYTHON) scripts/lef_compare.py --base $(LEF_BASE) --lef $(LEF_NEW) --floorplan $(LEF_FLOORPLAN)

# ----------------------------------------------------------------------------
# Electromigration of the final layout: supply grid currents, and a bound on
# each signal net's RMS current
# The workload's activity and the slow corner's parasitics come from the
# sign-off command's run on the same layout. The cells are taken at 1.95 V and
# 100 C, the highest supply and temperature of the corners, for the most
# current.
EM_WORK ?= $(BUILD)/em
EM_CORNER := ff_100C_1v95
EM_SUPPLY := 1.95
# Each SRAM's power, 4 mW at 82 MHz scaled with the access rate to 90 MHz, as
# the sign-off limits take it for IR drop
EM_SRAM_MW := 4.4
# Hold every supply grid item to 54% of the LEF's limit at 90 C, which is 0.68
# for the same lifetime at 100 C over 1.25 for what the analysis estimates.
# The bar judges the SRAMs drawn at their ring exits and at their corners. The
# solver's own macro model is judged against the limit only.
EM_BAR := 0.54
# Table of the SRAMs' ring exits, written from their GDS unless given
EM_RING_EXITS ?= $(EM_WORK)/ring_exits.tsv

.PHONY: em
em:
	$(call progress,electromigration of the final layout at $(EM_CORNER))
	@mkdir -p $(EM_WORK)
	klayout -zz -r flow/sram_ring_exits.py -rd lefs="$(wildcard $(PLATFORM)/macros/*.lef)" \
		-rd gdss="$(patsubst %.lef,%.gds,$(wildcard $(PLATFORM)/macros/*.lef))" -rd out=$(EM_WORK)/ring_exits.tsv
	TECH_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	ADDITIONAL_LEFS="$(wildcard $(PLATFORM)/macros/*.lef)" EM_DEF=$(RESULTS)/6_final.def \
	EM_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(EM_CORNER).lib $(SRAM_LIBS)" \
	EM_SDC=constraints/func.sdc EM_SPEF=$(PARASITICS)/$(SLOW_CORNER).spef EM_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
	EM_RESISTANCE=$(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice EM_RING_EXITS=$(EM_RING_EXITS) \
	EM_SUPPLY=$(EM_SUPPLY) EM_SRAM_MW=$(EM_SRAM_MW) EM_DIR=$(EM_WORK) \
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/em.tcl 2>&1 | tee $(EM_WORK)/em.log | grep --line-buffered '^em:' \
		|| { tail -n 20 $(EM_WORK)/em.log; exit 1; }
	$(PYTHON) scripts/em_report.py --dir $(EM_WORK) --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef --bar $(EM_BAR) --out $(EM_WORK)/report.txt
