# Power breakdown of a signed-off release

# Release 1.3 by default, release 1.4 with BREAKDOWN_PNR=build/power/pnr
# BREAKDOWN_SIGNOFF=build/signoff/doppler_tracker_power
BREAKDOWN_PNR ?= build/metal/pnr
BREAKDOWN_SIGNOFF ?= build/signoff/doppler_tracker_metal
BREAKDOWN_DIR ?= build/breakdown/$(notdir $(BREAKDOWN_SIGNOFF))
BREAKDOWN_LIMITS ?= signoff/doppler_tracker.limits.toml

# The timing tool reads the DEF, because the router's database schema is newer
BREAKDOWN_LAYOUT ?= $(BREAKDOWN_PNR)/7_final.def
BREAKDOWN_LIB_FILES := $(CELLS_DIR)/sky130_fd_sc_hd__tt_025C_1v80.approved.lib $(CELLS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
BREAKDOWN_LEF_FILES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(CELLS_DIR)/sky130_fd_sc_hd.lef $(CELLS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.PHONY: power-breakdown power-breakdown-fault

# Roles from the clock network of the routed layout
$(BREAKDOWN_DIR)/roles.tsv: $(BREAKDOWN_LAYOUT) $(FUNC_SDC) scripts/power_breakdown.tcl
	@mkdir -p $(@D)
	LIB_FILES="$(BREAKDOWN_LIB_FILES)" LEF_FILES="$(BREAKDOWN_LEF_FILES)" BREAKDOWN_LAYOUT=$(BREAKDOWN_LAYOUT) \
		FUNC_SDC=$(FUNC_SDC) BREAKDOWN_ROLES=$@.new \
		openroad -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/roles.log 2>&1 \
		|| { tail -5 $(BREAKDOWN_DIR)/roles.log; exit 1; }
	@grep "^power_breakdown:" $(BREAKDOWN_DIR)/roles.log
	mv $@.new $@

# Tables against sign-off's instance powers
power-breakdown: $(BREAKDOWN_DIR)/roles.tsv
	$(PYTHON) scripts/power_breakdown.py --roles $< --instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
		--report $(BREAKDOWN_SIGNOFF)/report.json --limits $(BREAKDOWN_LIMITS) --activity $(BREAKDOWN_SIGNOFF)/activity/activity.tcl \
		> $(BREAKDOWN_DIR)/breakdown.txt; status=$$?; cat $(BREAKDOWN_DIR)/breakdown.txt; exit $$status

# Show that the tables fail on an instance list cut short
power-breakdown-fault: $(BREAKDOWN_DIR)/roles.tsv
	head -n 440000 $(BREAKDOWN_SIGNOFF)/power/instances.tsv > $(BREAKDOWN_DIR)/instances_cut.tsv
	@if $(PYTHON) scripts/power_breakdown.py --roles $< --instances $(BREAKDOWN_DIR)/instances_cut.tsv \
			--report $(BREAKDOWN_SIGNOFF)/report.json --limits $(BREAKDOWN_LIMITS) --activity $(BREAKDOWN_SIGNOFF)/activity/activity.tcl \
			> $(BREAKDOWN_DIR)/fault.log 2>&1; then \
		echo "power-breakdown-fault: the cut list passed, but it must fail"; exit 1; fi
	grep 'POWER BREAKDOWN FAIL' $(BREAKDOWN_DIR)/fault.log
	@echo "power-breakdown-fault: the cut list failed as it must"
