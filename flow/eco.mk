# Release 1.1: functional ECO on the routed layout of release 1.0

# Patched sources
# Release 1.0's sources stay as they are. A copy takes the patches of eco/,
# and its cases are generated again by the patched model.
ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TESTS_PATCH ?= eco/tests.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v model/*.py)

.PHONY: eco-source eco-synth eco-patch eco-route eco-finish eco-views

eco-source: $(ECO_DIR)/source.stamp
$(ECO_DIR)/source.stamp: $(ECO_SOURCES) $(wildcard $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH)) flow/eco.mk FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "ECO_RTL_PATCH=$(ECO_RTL_PATCH)"; } > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO_SOURCE)/tests/cases; then rm $@.new; else \
		rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests/cases && cp -r rtl tb model $(ECO_SOURCE)/ && \
		for patch in $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH); do \
			echo "eco-source: applying $$patch"; patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done && \
		$(PYTHON) $(ECO_SOURCE)/model/make_cases.py --out $(ECO_SOURCE)/tests/cases > $(ECO_DIR)/make_cases.log && \
		mv $@.new $@ && echo "eco-source: $(ECO_SOURCE) made"; fi

# Synthesis of the patched RTL, with the release's settings
# The inner make has the release's synthesis rule for this folder.
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_DIR)/source.stamp $(CELL_VIEWS)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_SYNTH_DIR)/$(DESIGN).v
endif

# Patch of the changed registers' cones
$(ECO_PNR_DIR)/patch.tcl: $(ECO_SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v flow/eco_patch.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_patch.py --old $(SYNTH_DIR)/$(DESIGN).v --new $(ECO_SYNTH_DIR)/$(DESIGN).v \
		--liberty $(SLOW_CELLS_LIB) --liberty $(SRAM_FLOW_LIB) --tcl $@ --summary $(ECO_PNR_DIR)/patch.txt

# Patched layout, placed and routed incrementally
eco-patch: $(ECO_PNR_DIR)/6_patch.odb
$(ECO_PNR_DIR)/6_patch.stamp: $(PNR_DIR)/7_final.odb $(ECO_PNR_DIR)/patch.tcl flow/functional_eco.tcl $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(ECO_PNR_DIR)/6_patch.odb: $(ECO_PNR_DIR)/6_patch.stamp
	ECO_PATCH=$(ECO_PNR_DIR)/patch.tcl STAGE_IN=$(PNR_DIR)/7_final.odb STAGE_OUT=$(ECO_PNR_DIR)/6_patch \
		$(PNR) flow/functional_eco.tcl 2>&1 | tee $(ECO_PNR_DIR)/6_patch.log
	@grep -E '^functional_eco: [0-9]|^figure' $(ECO_PNR_DIR)/6_patch.log

# Timing ECO stage of the release flow, on the patched layout
eco-route: $(ECO_PNR_DIR)/6_eco.odb
$(ECO_PNR_DIR)/6_eco.stamp: $(ECO_PNR_DIR)/6_patch.odb flow/eco.tcl flow/cut_resistances.tcl flow/repair_design.tcl \
		$(SHIFT_SDC) $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(ECO_PNR_DIR)/6_eco.odb: $(ECO_PNR_DIR)/6_eco.stamp
	STAGE_IN=$(ECO_PNR_DIR)/6_patch.odb STAGE_OUT=$(ECO_PNR_DIR)/6_eco $(PNR) flow/eco.tcl 2>&1 | tee $(ECO_PNR_DIR)/6_eco.log
	@grep -E '^eco: (before|after|repairing|no change|[0-9]+ )' $(ECO_PNR_DIR)/6_eco.log

# Fill, netlists, GDS and picture of release 1.1
eco-finish: $(ECO_PNR_DIR)/7_final.odb
$(ECO_PNR_DIR)/7_final.stamp: $(ECO_PNR_DIR)/6_eco.odb flow/finish.tcl flow/gds_merge.py flow/picture.tcl $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(ECO_PNR_DIR)/7_final.odb: $(ECO_PNR_DIR)/7_final.stamp
	STAGE_IN=$(ECO_PNR_DIR)/6_eco.odb STAGE_OUT=$(ECO_PNR_DIR)/7_final $(PNR) flow/finish.tcl 2>&1 | tee $(ECO_PNR_DIR)/7_final.log
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_PNR_DIR)/7_final.def --tech $(KLAYOUT_TECH) \
		--lef $(abspath $(TECH_LEF)) --lef $(abspath $(CELL_LEF)) --lef $(abspath $(SRAM_LEF)) \
		--gds $(CELL_GDS) --gds $(SRAM_GDS) --out $(ECO_PNR_DIR)/7_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_PNR_DIR)/7_final.def PICTURE=$(ECO_PNR_DIR)/7_final.png \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(ECO_PNR_DIR)/7_final.v

# Views of release 1.1, and the timing models against its layout
eco-views: $(ECO_PNR_DIR)/7_final.odb
	$(MAKE) --no-print-directory views VIEWS_LAYOUT=$(ECO_PNR_DIR)

ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECK_ARGS := SCAN_NETLIST=$(ECO_PNR_DIR)/7_final.v SCAN_DIR=$(ECO_CHECKS_DIR)/scan \
	RESET_RTL="$(ECO_RTL_FILES)" RESET_NETLIST=$(ECO_PNR_DIR)/7_final.v RESET_DIR=$(ECO_CHECKS_DIR)/reset \
	CLOCK_DB=$(ECO_PNR_DIR)/7_final.odb CLOCK_DIR=$(ECO_CHECKS_DIR)/clock \
	HOLD_DB=$(ECO_PNR_DIR)/7_final.odb HOLD_DIR=$(ECO_CHECKS_DIR)/hold VIEWS_LAYOUT=$(ECO_PNR_DIR)

# Floorplan, outline and scan targets of the ECO layout, before its fill
eco-check-floorplan: $(ECO_PNR_DIR)/7_final.odb
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_PNR_DIR)/6_eco.def --plan $(PNR_DIR)/floorplan.json \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)

# Own checks on the ECO layout, as on release 1.0's
ECO_OWN_CHECKS := eco-check-floorplan check-scan check-reset check-reset-netlist check-clock check-hold \
	views-check views-check-fault
.PHONY: eco-checks eco-check-floorplan eco-lef-check eco-lef-check-fault eco-spef-check eco-verify
eco-checks: $(ECO_PNR_DIR)/7_final.odb eco-views
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "eco-checks: $$check"; \
		$(MAKE) --no-print-directory $$check $(ECO_CHECK_ARGS) || { echo "eco-checks: $$check FAILED"; status=1; }; \
	done; \
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(ECO_PNR_DIR)/7_final.v || status=1; \
	$(MAKE) --no-print-directory eco-lef-check-fault || { echo "eco-checks: eco-lef-check FAILED"; status=1; }; \
	$(MAKE) --no-print-directory eco-spef-check || { echo "eco-checks: eco-spef-check FAILED"; status=1; }; \
	exit $$status

# Sign-off configuration's own checks, for continuous integration
eco-verify: $(ECO_DIR)/source.stamp
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out $(SIGNOFF_DIR)/eco_verify

# Abstract of release 1.1 against release 1.0's
# The chip top keeps its floorplan only if pins and obstructions are equal.
eco-lef-check: $(ECO_PNR_DIR)/7_final.odb
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco-views
	$(PYTHON) scripts/compare_lef.py $(PNR_DIR)/views/$(DESIGN).lef $(ECO_PNR_DIR)/views/$(DESIGN).lef

# Show that the comparison fails on an abstract with one pin moved
eco-lef-check-fault: eco-lef-check
	awk '/^  PIN / && !moved { pin = 1 } pin && /RECT/ && !moved { $$2 = $$2 + 1; moved = 1 } { print }' \
		$(ECO_PNR_DIR)/views/$(DESIGN).lef > $(ECO_DIR)/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef.py $(PNR_DIR)/views/$(DESIGN).lef $(ECO_DIR)/moved_pin.lef; then \
		echo "eco-lef-check-fault: the moved pin passed, but it must fail"; exit 1; fi
	@echo "eco-lef-check-fault: the moved pin was found"

# Views' parasitics of release 1.1 against the sign-off command's, per corner
ECO_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/$(DESIGN)_eco
eco-spef-check:
	@status=0; \
	for pvt in $(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT); do \
		$(PYTHON) scripts/compare_spef.py $(ECO_SIGNOFF_DIR)/parasitics/$$pvt.spef \
			$(ECO_PNR_DIR)/views/$(DESIGN).$$pvt.spef | tail -2 || status=1; \
	done; \
	exit $$status

# README picture of release 1.1's routed layout (committed, made by this rule)
eco-readme-picture: $(ECO_PNR_DIR)/7_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_PNR_DIR)/7_final.def PICTURE=doc/images/layout.png PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
