# Power by operating mode of releases 1.3 and 1.4

POWER_MODES ?= whole full no_samples lane0_off lanes_off
POWER_MODE_RELEASES ?= 1v3:metal 1v4:power
POWER_MODE_JOBS ?= 4
POWER_MODE_PARALLEL ?= 2

.PHONY: power-modes power-cases

# Cases of the power modes, from release 1.3's model
power-cases: $(METAL_DIR)/source.stamp
	$(PYTHON) tests/power_cases.py --model $(METAL_SOURCE)/model --out tests/cases

# Run the power check of every release and mode, two at a time
# A release's whole run is compared with its own sign-off where that has run.
power-modes: $(foreach release,$(POWER_MODE_RELEASES),build/$(lastword $(subst :, ,$(release)))/source.stamp)
	@mkdir -p $(SIGNOFF_DIR)
	@for release in $(POWER_MODE_RELEASES); do for mode in $(POWER_MODES); do \
		echo "$${release%%:*} $${release#*:} $$mode"; done; done | \
	xargs -P $(POWER_MODE_PARALLEL) -L 1 sh -c 'echo "power-modes: release $$0 mode $$2"; \
		signoff run signoff/$(DESIGN)_modes.toml --only power -D release=$$1 -D mode=$$2 -j $(POWER_MODE_JOBS) \
			--out $(SIGNOFF_DIR)/modes_$$0_$$2 > $(SIGNOFF_DIR)/modes_$$0_$$2.log 2>&1; \
		tail -1 $(SIGNOFF_DIR)/modes_$$0_$$2.log'
	$(PYTHON) scripts/power_modes.py --runs $(SIGNOFF_DIR) --modes $(POWER_MODES) --json $(SIGNOFF_DIR)/modes_table.json \
		$(foreach release,$(POWER_MODE_RELEASES),--release $(firstword $(subst :, ,$(release)))$(if \
		$(wildcard $(SIGNOFF_DIR)/$(DESIGN)_$(lastword $(subst :, ,$(release)))/report.json),=$(SIGNOFF_DIR)/$(DESIGN)_$(lastword $(subst :, ,$(release)))/report.json))
