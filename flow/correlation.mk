# Correlation with the extracted layout

.PHONY: endpoint-slack correlation rc-fit record-slack signoff-margins

# Threads of each timing session, fixed so that it runs beside the flow
CORRELATION_THREADS := 4

# Where the run's tables go, and the runs on record
SLACK_DIR ?= $(FLOW)/reports/endpoint_slack
CORRELATION_DIR ?= $(BUILD)/correlation
SLACK_RECORDS = $(sort $(wildcard runs/slack/[0-9]*))
SLACK_TABLES := place cts grt final nets paths rc_used

# Time at the slow corner in the functional mode, which sign-off times
SLOW_LIBS = $(PLATFORM)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard $(PLATFORM)/macros/*.lib)
ENDPOINT_SDC ?= constraints/func.sdc

# Estimate with the flow's own wire values: its LAYER_PARASITICS_FILE, or
# else the platform's setRC.tcl, as the flow's scripts choose
LAYER_RC ?= $(or $(strip $(shell $(ORFS) -s --eval 'layer-rc: ; @echo $$(LAYER_PARASITICS_FILE)' layer-rc)),$(PLATFORM)/setRC.tcl)

# Name the run in the fitted file, for a flow folder that is a numbered run
run_name = $(if $(RUN),run $(RUN),the flow in $(FLOW))

# Setup slack by endpoint after placement, the tree, global routing and extraction
endpoint-slack:
	$(call progress,setup slack by endpoint of $(FLOW))
	@mkdir -p $(SLACK_DIR)
	@for stage in place cts grt final; do \
		ENDPOINT_STAGE=$$stage ENDPOINT_CSV=$(SLACK_DIR)/$$stage.csv ENDPOINT_SDC=$(ENDPOINT_SDC) \
		RESULTS_DIR=$(RESULTS) SLOW_LIBS="$(SLOW_LIBS)" LAYER_RC=$(LAYER_RC) \
		$(ROUTER_EXE) -threads $(CORRELATION_THREADS) -exit flow/endpoint_slack.tcl > $(SLACK_DIR)/$$stage.log 2>&1 \
		|| { tail -5 $(SLACK_DIR)/$$stage.log; echo "endpoint-slack: $$stage failed, see $(SLACK_DIR)/$$stage.log"; exit 1; }; \
		grep -h '^endpoint_slack: .* endpoints' $(SLACK_DIR)/$$stage.log; \
		test -s $(SLACK_DIR)/$$stage.csv; \
	done

# Estimates against extraction, and the stage margins
correlation: endpoint-slack
	$(call progress,estimates of $(FLOW) against its extraction)
	$(PYTHON) scripts/rc_fit.py measure --results $(RESULTS) --libs $(SLOW_LIBS) --rc $(LAYER_RC) --sdc $(ENDPOINT_SDC) \
		--exe $(ROUTER_EXE) --threads $(CORRELATION_THREADS) --work $(CORRELATION_DIR)/measured --out $(SLACK_DIR) \
		--label "$(run_name)"
	$(call progress,setup margins of the stages)
	$(PYTHON) scripts/stage_margins.py --current $(SLACK_DIR) --records $(SLACK_RECORDS) $(if $(RUN),--current-name $(RUN)) \
		--table $(SLACK_DIR)/stage_margins.csv

# Fit the layer RC over this run and the runs on record, then estimate this
# run again with the fitted values. This rewrites flow/layer_rc.tcl, which
# every stage from placement on reads.
rc-fit: correlation
	$(call progress,layer RC fitted over $(run_name) and the runs on record)
	$(PYTHON) scripts/rc_fit.py fit --runs $(SLACK_DIR) $(SLACK_RECORDS) --current-name "$(run_name)" \
		--base $(PLATFORM)/setRC.tcl --out flow/layer_rc.tcl
	$(call progress,estimates of $(FLOW) with the fitted layer RC)
	$(PYTHON) scripts/rc_fit.py measure --results $(RESULTS) --libs $(SLOW_LIBS) --rc flow/layer_rc.tcl --sdc $(ENDPOINT_SDC) \
		--exe $(ROUTER_EXE) --threads $(CORRELATION_THREADS) --work $(CORRELATION_DIR)/fitted --out $(CORRELATION_DIR)/fitted \
		--label "$(run_name)"

# Keep a run's tables on record, compressed, for committing
record-slack:
	@test -n "$(RUN)" || { echo "record-slack: name the run, as in make record-slack RUN=12"; exit 1; }
	@for table in $(SLACK_TABLES); do \
		test -s $(SLACK_DIR)/$$table.csv || { echo "record-slack: no $(SLACK_DIR)/$$table.csv; run make correlation first"; exit 1; }; \
	done
	@mkdir -p runs/slack/$(RUN)
	@for table in $(SLACK_TABLES) $(if $(wildcard $(SLACK_DIR)/signoff.csv),signoff); do gzip -9 -n -c $(SLACK_DIR)/$$table.csv > runs/slack/$(RUN)/$$table.csv.gz; done
	$(call progress,tables of $(FLOW) recorded as run $(RUN))
	@ls -l runs/slack/$(RUN)

# Setup slack on the sign-off command's own extraction at the slow corner,
# which uses the maximum RC rules, as the sign-off reference of the margins
SIGNOFF_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/ss_100C_1v60.spef

signoff-margins:
	$(call progress,setup slack of $(FLOW) on the sign-off extraction)
	@test -s $(SIGNOFF_SPEF) || { echo "signoff-margins: no $(SIGNOFF_SPEF); run the sign-off command first"; exit 1; }
	@for stage in place cts grt; do test -s $(SLACK_DIR)/$$stage.csv || { echo "signoff-margins: no $(SLACK_DIR)/$$stage.csv; run make endpoint-slack first"; exit 1; }; done
	ENDPOINT_STAGE=final ENDPOINT_CSV=$(SLACK_DIR)/signoff.csv ENDPOINT_SDC=$(ENDPOINT_SDC) ENDPOINT_SPEF=$(SIGNOFF_SPEF) \
	RESULTS_DIR=$(RESULTS) SLOW_LIBS="$(SLOW_LIBS)" LAYER_RC=$(LAYER_RC) \
	$(ROUTER_EXE) -threads $(CORRELATION_THREADS) -exit flow/endpoint_slack.tcl > $(SLACK_DIR)/signoff.log 2>&1 \
		|| { tail -5 $(SLACK_DIR)/signoff.log; exit 1; }
	@grep -h '^endpoint_slack: .* endpoints' $(SLACK_DIR)/signoff.log
	$(PYTHON) scripts/stage_margins.py --current $(SLACK_DIR) --records $(SLACK_RECORDS) $(if $(RUN),--current-name $(RUN)) \
		--table $(SLACK_DIR)/stage_margins.csv
