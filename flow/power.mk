# Release 1.4: release 1.3's function on a new layout with lower power

POWER_DIR ?= build/power
POWER_SOURCE := $(POWER_DIR)/src
POWER_SYNTH_DIR := $(POWER_DIR)/synth
POWER_PNR_DIR := $(POWER_DIR)/pnr
POWER_RTL_PATCH ?= eco/power_rtl.patch
POWER_RTL_FILES = $(addprefix $(POWER_SOURCE)/,$(RTL_FILES))

.PHONY: power-source power-synth power-verify

# Patched sources
# The patches of releases 1.1 and 1.3 come first, then release 1.4's RTL
# patch. Release 1.4 has no test patch, so its cases are release 1.3's.
power-source: $(POWER_DIR)/source.stamp
$(POWER_DIR)/source.stamp: $(ECO_SOURCES) $(wildcard $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(METAL_RTL_PATCH) $(METAL_TESTS_PATCH) \
		$(POWER_RTL_PATCH)) flow/power.mk FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "ECO_RTL_PATCH=$(ECO_RTL_PATCH) METAL_RTL_PATCH=$(METAL_RTL_PATCH) POWER_RTL_PATCH=$(POWER_RTL_PATCH)"; } > $@.new
	@if cmp -s $@.new $@ && test -d $(POWER_SOURCE)/tests/cases; then rm $@.new; else \
		rm -rf $(POWER_SOURCE) && mkdir -p $(POWER_SOURCE)/tests/cases && cp -r rtl tb model $(POWER_SOURCE)/ && \
		for patch in $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(METAL_RTL_PATCH) $(METAL_TESTS_PATCH) $(POWER_RTL_PATCH); do \
			echo "power-source: applying $$patch"; patch -p1 -s -d $(POWER_SOURCE) < $$patch || exit 1; done && \
		$(PYTHON) $(POWER_SOURCE)/model/make_cases.py --out $(POWER_SOURCE)/tests/cases > $(POWER_DIR)/make_cases.log && \
		mv $@.new $@ && echo "power-source: $(POWER_SOURCE) made"; fi

# Synthesis of the patched RTL
power-synth: $(POWER_SYNTH_DIR)/$(DESIGN).v
ifneq ($(SYNTH_DIR),$(POWER_SYNTH_DIR))
$(POWER_SYNTH_DIR)/$(DESIGN).v: $(POWER_DIR)/source.stamp $(CELL_VIEWS)
	$(MAKE) --no-print-directory SYNTH_DIR=$(POWER_SYNTH_DIR) RTL_FILES="$(POWER_RTL_FILES)" $(POWER_SYNTH_DIR)/$(DESIGN).v
endif

# Sign-off configuration's own checks, for continuous integration
power-verify: $(POWER_DIR)/source.stamp
	signoff run signoff/$(DESIGN)_power.toml --only lock,design,bench --out $(SIGNOFF_DIR)/power_verify
