# Sign-off and hand-off views

.PHONY: signoff signoff-build signoff-command final-check scan-shift-final clock-tree views

# Options that the caller adds to the sign-off command, such as --record or --release
SIGNOFF_ARGS ?=

SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)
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
# layout. Every part runs even when an earlier one fails, and the summary
# gives one line for each.
SIGNOFF_PARTS := signoff-build signoff-command final-check scan-shift-final reset-xcheck clock-tree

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
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff/$(TOP).log
	@tail -n 1 $(BUILD)/signoff/$(TOP).log | grep -q '^SIGNOFF PASS'

# Floorplan, pin and scan targets of the final layout, and its chain list
final-check:
	$(call progress,final layout against the floorplan and scan targets)
	@mkdir -p $(FINAL_CHECKS)
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM) $(PYTHON) scripts/check_final.py \
		--def $(RESULTS)/final.def --write-chains $(FINAL_CHECKS)/scan_chains.txt

# Scan shift through every chain of the final netlist
scan-shift-final:
	$(call progress,scan shift through every chain of the final netlist)
	$(PYTHON) scripts/scan_shift.py --sim "$(SIM)" --netlist $(RESULTS)/6_final.v \
		--chains $(FINAL_CHECKS)/scan_chains.txt --work $(BUILD)/scan_shift_final

# Insertion delay and skew of both clocks at the slow corner
clock-tree:
	$(call progress,clock trees of the final layout at the slow corner)
	@mkdir -p $(FINAL_CHECKS)
	TREE_DESIGN=$(RESULTS)/6_final.odb TREE_LIBS="$(call corner_libs,$(SLOW_CORNER))" \
	TREE_SDC=constraints/func.sdc TREE_SPEF=$(PARASITICS)/$(SLOW_CORNER).spef TREE_REPORT=$(FINAL_CHECKS)/clock_tree.tsv \
	$(ROUTER_EXE) -threads $(THREADS) -exit scripts/clock_tree.tcl 2>&1 | tee $(FINAL_CHECKS)/clock_tree.log

# ----------------------------------------------------------------------------
# Hand-off views

VIEWS = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_SOURCES = $(RESULTS)/final.gds $(RESULTS)/6_final.odb $(RESULTS)/6_final.v \
	$(PARASITICS)/$(SLOW_CORNER).spef $(PARASITICS)/$(FAST_CORNER).spef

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

``make views`` wrote these views of the block from the final layout in
``$(RESULTS)``, at commit $(shell git describe --always --dirty 2>/dev/null), and
from the parasitics that the sign-off command extracted in ``$(PARASITICS)``.

========================= ===================================================
File                      Contents
========================= ===================================================
cqm.gds                   Final layout, SRAMs included
cqm.lef                   Abstract, with every layer that the block uses
                          blocked over its area
cqm_ss_100C_1v60.lib      Timing model at ss, 1.60 V, 100 C
cqm_ff_n40C_1v95.lib      Timing model at ff, 1.95 V, -40 C
cqm.v                     Final netlist, without filler and tap cells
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
endef

views: export VIEWS_README_TEXT = $(VIEWS_README)
views:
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

# Layout, netlist and parasitics
	cp $(RESULTS)/final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	cp $(PARASITICS)/$(SLOW_CORNER).spef $(VIEWS)/$(TOP)_$(SLOW_CORNER).spef
	cp $(PARASITICS)/$(FAST_CORNER).spef $(VIEWS)/$(TOP)_$(FAST_CORNER).spef
	@echo "$$VIEWS_README_TEXT" > $(VIEWS)/README.rst
	@ls -l $(VIEWS)
