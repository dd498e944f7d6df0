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

# Checks of the sign-off command on the patched copy, as CI runs them for 1.0
eco-bench: $(ECO_SRC)/design.json
	$(call progress,eco sign-off: $(CI_SIGNOFF_CHECKS))
	$(ECO_SIGNOFF) --only $(CI_SIGNOFF_CHECKS) --out $(ECO)/bench
