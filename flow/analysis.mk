# Analysis of the routed layout

ANALYSIS_DB ?= $(PNR_DIR)/7_final.odb
ANALYSIS_DIR ?= $(PNR_DIR)/analysis
HOLD_CLASS_MODES ?= func shift
# SPEF files to time instead of the router's own extraction, one per corner
SLOW_SPEF ?=
FAST_SPEF ?=
export SLOW_SPEF FAST_SPEF

# Run one analysis session per corner and mode
# $(1): script, $(2): corner, $(3): mode, $(4): log name, $(5): extra settings
define analysis_session
	ANALYSIS_DB=$(ANALYSIS_DB) ANALYSIS_DIR=$(ANALYSIS_DIR) ANALYSIS_CORNER=$(2) MODE_SDC=constraints/$(3).sdc $(5) \
		$(PNR) flow/$(1).tcl 2>&1 | tee $(ANALYSIS_DIR)/$(4).log

endef

.PHONY: sram-budget corner-ratios hold-classes analysis analysis-database
analysis: sram-budget corner-ratios hold-classes

analysis-database:
	@test -f $(ANALYSIS_DB) || { echo "analysis: no database $(ANALYSIS_DB)"; exit 1; }
	@mkdir -p $(ANALYSIS_DIR)

# SRAM budget in the functional mode, slow corner first
sram-budget: analysis-database
	rm -f $(ANALYSIS_DIR)/sram_budget_func_*.tsv $(ANALYSIS_DIR)/sram_budget_func.rpt
	$(call analysis_session,sram_budget,slow,func,sram_budget_func_slow)
	$(call analysis_session,sram_budget,fast,func,sram_budget_func_fast)
	@test -f $(ANALYSIS_DIR)/sram_budget_func.rpt || { echo "sram-budget: no budget report"; exit 1; }

# Kit ratios, then the SRAM paths again with the SRAM scaled by them
corner-ratios: analysis-database
	$(PYTHON) flow/corner_ratios.py --lib-dir $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
		--table $(ANALYSIS_DIR)/corner_ratios.rpt --ratios $(ANALYSIS_DIR)/corner_ratios.txt
	rm -f $(ANALYSIS_DIR)/sram_scaled_func_*.tsv $(ANALYSIS_DIR)/sram_scaled_func.rpt
	$(call analysis_session,sram_budget,slow,func,sram_scaled_func_slow,SRAM_RATIOS=$(ANALYSIS_DIR)/corner_ratios.txt)
	$(call analysis_session,sram_budget,fast,func,sram_scaled_func_fast,SRAM_RATIOS=$(ANALYSIS_DIR)/corner_ratios.txt)
	@test -f $(ANALYSIS_DIR)/sram_scaled_func.rpt || { echo "corner-ratios: no scaled report"; exit 1; }

# Worst hold paths at the fast corner by class, one session per mode
hold-classes: analysis-database
	$(foreach mode,$(HOLD_CLASS_MODES),$(call analysis_session,hold_classes,fast,$(mode),hold_classes_$(mode)))
