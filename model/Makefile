# Murphi models of the context pipeline and of the queue protocol

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
LIMIT_SECONDS ?= 300

RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck --pack-state off

# Rules that can be taken out of each model; each variant must fail
PIPELINE_VARIANTS = BYPASS_R_RETIRED BYPASS_D_LINK BYPASS_L_LINK BYPASS_L_RETIRED_WRITE \
                    PURGE_FIRST_FROM_HEAD HEAD_EOF_MOVES_WITH_HEAD
OPS_VARIANTS = PURGE_FIRST_FROM_HEAD OAM_BLOCKS_PURGE OAM_MOVES_LAST_FRAME_TAIL RETURN_AFTER_READ \
               FLUSH_KEEPS_FRAME_END

# Checks that a model waives; each must fail once its waiver is taken out
OPS_WAIVERS = WAIVE_FLUSHED_QUEUED_END

.PHONY: all check counterexamples waivers clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: check

check: $(BUILD)/pipeline.pass $(BUILD)/ops.pass
	@grep -H "states, " $^

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: cqm_%.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run one model within the time limit; a time-out, a crash or an error fails
$(BUILD)/%.pass: $(BUILD)/%.verifier FORCE
	@rm -f $@
	@echo "model $*: running, at most $(LIMIT_SECONDS) s"
	@start=$$(date +%s); \
	timeout $(LIMIT_SECONDS) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	sed -n '/^Status:/,$$p' $(BUILD)/$*.log | grep -v '^ *$$' | grep -v '^==*$$' > $(BUILD)/$*.summary; \
	cat $(BUILD)/$*.summary; \
	if [ $$status -ne 0 ]; then \
	  echo "model $*: FAIL, exit $$status after $$((end - start)) s, see $(BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	grep -q "No error found" $(BUILD)/$*.summary || { echo "model $*: FAIL, no verdict"; exit 1; }; \
	{ echo "cqm_$*.m, $$($(RUMUR) --version), $(THREADS) threads, $$(date -u '+%Y-%m-%d %H:%M UTC'), $$((end - start)) s"; \
	  cat $(BUILD)/$*.summary; } > $@
	@echo "model $*: PASS"

# Counterexamples; the pipeline's come quickly, so they run without symmetry
# reduction and keep their names, while the operation model needs all threads
VARIANTFLAGS = --threads 1 --symmetry-reduction off
$(BUILD)/variant-ops-%.c: VARIANTFLAGS = --threads $(THREADS)

counterexamples: $(foreach v,$(PIPELINE_VARIANTS),$(BUILD)/pipeline-$(v).trace) \
                 $(foreach v,$(OPS_VARIANTS),$(BUILD)/ops-$(v).trace)

waivers: $(foreach v,$(OPS_WAIVERS),$(BUILD)/ops-$(v).trace)

$(BUILD)/pipeline-%.m: cqm_pipeline.m | $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/ops-%.m: cqm_ops.m | $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/variant-%.c: $(BUILD)/%.m
	$(RUMUR) $(VARIANTFLAGS) --deadlock-detection stuck --output $@ $<

$(BUILD)/variant-%.verifier: $(BUILD)/variant-%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.trace: $(BUILD)/variant-%.verifier
	@rm -f $@
	@echo "variant $*: running, expecting an error"
	@timeout $(LIMIT_SECONDS) $< > $@.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "error trace for" $@.log; then \
	  echo "variant $*: FAIL, exit $$status without a counterexample"; exit 1; \
	fi; \
	grep -A2 "error trace for" $@.log | tail -1; \
	mv $@.log $@

clean:
	rm -rf $(BUILD)

FORCE:
