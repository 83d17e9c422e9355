# Release 1.3: metal-only fix of the FLL hand-over on release 1.2's layout

METAL_DIR ?= build/metal
METAL_SOURCE := $(METAL_DIR)/src
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_PNR_DIR := $(METAL_DIR)/pnr
METAL_RTL_PATCH ?= eco/metal_rtl.patch
METAL_TESTS_PATCH ?= eco/metal_tests.patch
METAL_FIX ?= flow/metal_fix.toml
METAL_RTL_FILES = $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))
METAL_MAP := $(METAL_PNR_DIR)/views/$(DESIGN).spares.csv
METAL_FIX_ARGS = --fix $(METAL_FIX) --map $(SPARE_MAP) $(SPARE_LEFS)

.PHONY: metal-source metal-synth metal-cells metal-route metal-finish metal-views metal-map metal-picture \
	metal-summary metal-frozen metal-report metal-masks metal-check-floorplan metal-check-floorplan-fault metal-lef-check \
	metal-lef-check-fault metal-spef-check metal-checks metal-verify metal-readme-picture

# Patched sources
# Release 1.1's patches come first, then release 1.3's, on a copy of release
# 1.0's sources. The cases are generated again by the patched model.
metal-source: $(METAL_DIR)/source.stamp
$(METAL_DIR)/source.stamp: $(ECO_SOURCES) $(wildcard $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(METAL_RTL_PATCH) $(METAL_TESTS_PATCH)) \
		flow/metal.mk FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "ECO_RTL_PATCH=$(ECO_RTL_PATCH) METAL_RTL_PATCH=$(METAL_RTL_PATCH)"; } > $@.new
	@if cmp -s $@.new $@ && test -d $(METAL_SOURCE)/tests/cases; then rm $@.new; else \
		rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)/tests/cases && cp -r rtl tb model $(METAL_SOURCE)/ && \
		for patch in $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(METAL_RTL_PATCH) $(METAL_TESTS_PATCH); do \
			echo "metal-source: applying $$patch"; patch -p1 -s -d $(METAL_SOURCE) < $$patch || exit 1; done && \
		$(PYTHON) $(METAL_SOURCE)/model/make_cases.py --out $(METAL_SOURCE)/tests/cases > $(METAL_DIR)/make_cases.log && \
		mv $@.new $@ && echo "metal-source: $(METAL_SOURCE) made"; fi

# Synthesis of the patched RTL, with the release's settings
# It is the reference of the equivalence check; the layout takes no cell of it.
metal-synth: $(METAL_SYNTH_DIR)/$(DESIGN).v
ifneq ($(SYNTH_DIR),$(METAL_SYNTH_DIR))
$(METAL_SYNTH_DIR)/$(DESIGN).v: $(METAL_DIR)/source.stamp $(CELL_VIEWS)
	$(MAKE) --no-print-directory SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)" $(METAL_SYNTH_DIR)/$(DESIGN).v
endif

# Connections of the fix, checked against release 1.2's spare map
metal-cells: $(METAL_PNR_DIR)/fix.tcl
$(METAL_PNR_DIR)/fix.tcl: $(METAL_FIX) $(SPARE_MAP) flow/metal_fix.py flow/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/metal_fix.py tcl $(METAL_FIX_ARGS) --out $@

# Spares connected and the changed nets routed, on release 1.2's final layout
metal-route: $(METAL_PNR_DIR)/6_metal.odb
$(METAL_PNR_DIR)/6_metal.stamp: $(SPARE_PNR_DIR)/7_final.odb $(METAL_PNR_DIR)/fix.tcl flow/metal_eco.tcl \
		flow/incremental_eco.tcl $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(METAL_PNR_DIR)/6_metal.odb: $(METAL_PNR_DIR)/6_metal.stamp
	METAL_FIX=$(METAL_PNR_DIR)/fix.tcl STAGE_IN=$(SPARE_PNR_DIR)/7_final.odb STAGE_OUT=$(METAL_PNR_DIR)/6_metal \
		$(PNR) flow/metal_eco.tcl 2>&1 | tee $(METAL_PNR_DIR)/6_metal.log
	@grep -E '^metal_eco: |^reroute: |^figure' $(METAL_PNR_DIR)/6_metal.log

# Netlists, GDS and picture of release 1.3
# The rows are full since release 1.2, so the fill step of the finish stage
# places nothing.
metal-finish: $(METAL_PNR_DIR)/7_final.odb
$(METAL_PNR_DIR)/7_final.stamp: $(METAL_PNR_DIR)/6_metal.odb flow/finish.tcl flow/gds_merge.py flow/picture.tcl $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(METAL_PNR_DIR)/7_final.odb: $(METAL_PNR_DIR)/7_final.stamp
	STAGE_IN=$(METAL_PNR_DIR)/6_metal.odb STAGE_OUT=$(METAL_PNR_DIR)/7_final $(PNR) flow/finish.tcl 2>&1 | tee $(METAL_PNR_DIR)/7_final.log
	$(PYTHON_EXE) flow/gds_merge.py --def $(METAL_PNR_DIR)/7_final.def --tech $(KLAYOUT_TECH) \
		--lef $(abspath $(TECH_LEF)) --lef $(abspath $(CELL_LEF)) --lef $(abspath $(SRAM_LEF)) \
		--gds $(CELL_GDS) --gds $(SRAM_GDS) --out $(METAL_PNR_DIR)/7_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_PNR_DIR)/7_final.def PICTURE=$(METAL_PNR_DIR)/7_final.png \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(METAL_PNR_DIR)/7_final.v

# Views of release 1.3 and the spare map with the used spares beside them
metal-views: $(METAL_PNR_DIR)/7_final.odb
	$(MAKE) --no-print-directory views VIEWS_LAYOUT=$(METAL_PNR_DIR)
	$(MAKE) --no-print-directory metal-map

metal-map: $(METAL_MAP)
$(METAL_MAP): $(METAL_PNR_DIR)/7_final.odb $(METAL_FIX) $(SPARE_MAP) flow/metal_fix.py
	@mkdir -p $(@D)
	$(PYTHON) flow/metal_fix.py map $(METAL_FIX_ARGS) --out $@

# Spares used and left in each group
metal-summary: $(SPARE_MAP)
	$(PYTHON) flow/metal_fix.py summary $(METAL_FIX_ARGS)

# Placement picture with the spares and the used ones marked (committed, made by this rule)
metal-picture: $(METAL_MAP)
	$(PYTHON_EXE) flow/spare_picture.py --def $(METAL_PNR_DIR)/7_final.def $(SPARE_LEFS) --map $(METAL_MAP) \
		--plan $(SPARE_PLAN) --out doc/images/spares_used.png

# README picture of release 1.3's routed layout (committed, made by this rule)
metal-readme-picture: $(METAL_PNR_DIR)/7_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_PNR_DIR)/7_final.def PICTURE=doc/images/layout.png PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3

# Masks that the fix changes, from the two GDS files layer by layer
metal-masks: $(METAL_PNR_DIR)/7_final.odb
	$(PYTHON_EXE) scripts/compare_masks.py $(SPARE_PNR_DIR)/7_final.gds $(METAL_PNR_DIR)/7_final.gds \
		--tech $(KLAYOUT_TECH) --out $(METAL_PNR_DIR)/masks.txt

# Floorplan, outline, scan and spare targets of release 1.3
metal-check-floorplan: $(METAL_MAP)
	$(PYTHON) scripts/check_floorplan.py --def $(METAL_PNR_DIR)/7_final.def --plan $(PNR_DIR)/floorplan.json \
		$(SPARE_LEFS) --spare-plan $(SPARE_PLAN) --spare-map $(METAL_MAP)

# Show that the floorplan check fails on release 1.2's layout, where the used spares are still tied
metal-check-floorplan-fault: $(METAL_MAP)
	@if $(PYTHON) scripts/check_floorplan.py --def $(SPARE_PNR_DIR)/7_final.def --plan $(PNR_DIR)/floorplan.json \
			$(SPARE_LEFS) --spare-plan $(SPARE_PLAN) --spare-map $(METAL_MAP) \
			> $(METAL_DIR)/check_floorplan_fault.log; then \
		echo "metal-check-floorplan-fault: the used spares left tied passed, but they must fail"; exit 1; fi
	grep 'spare use: FAIL' $(METAL_DIR)/check_floorplan_fault.log
	@echo "metal-check-floorplan-fault: the used spares left tied were found"

# Abstract of release 1.3 against release 1.0's
metal-lef-check: $(METAL_PNR_DIR)/7_final.odb
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory metal-views
	$(PYTHON) scripts/compare_lef.py $(PNR_DIR)/views/$(DESIGN).lef $(METAL_PNR_DIR)/views/$(DESIGN).lef

# Show that the comparison fails on an abstract with one pin moved
metal-lef-check-fault: metal-lef-check
	awk '/^  PIN / && !moved { pin = 1 } pin && /RECT/ && !moved { $$2 = $$2 + 1; moved = 1 } { print }' \
		$(METAL_PNR_DIR)/views/$(DESIGN).lef > $(METAL_DIR)/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef.py $(PNR_DIR)/views/$(DESIGN).lef $(METAL_DIR)/moved_pin.lef; then \
		echo "metal-lef-check-fault: the moved pin passed, but it must fail"; exit 1; fi
	@echo "metal-lef-check-fault: the moved pin was found"

# Views' parasitics of release 1.3 against the sign-off command's, per corner
METAL_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/$(DESIGN)_metal
metal-spef-check:
	@status=0; \
	for pvt in $(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT); do \
		$(PYTHON) scripts/compare_spef.py $(METAL_SIGNOFF_DIR)/parasitics/$$pvt.spef \
			$(METAL_PNR_DIR)/views/$(DESIGN).$$pvt.spef | tail -2 || status=1; \
	done; \
	exit $$status

# Own checks on the layout of release 1.3
METAL_CHECKS_DIR := $(METAL_DIR)/checks
METAL_CHECK_ARGS := SCAN_NETLIST=$(METAL_PNR_DIR)/7_final.v SCAN_DIR=$(METAL_CHECKS_DIR)/scan SCAN_SPARES=--leave-out-tied \
	RESET_RTL="$(METAL_RTL_FILES)" RESET_NETLIST=$(METAL_PNR_DIR)/7_final.v RESET_DIR=$(METAL_CHECKS_DIR)/reset \
	CLOCK_DB=$(METAL_PNR_DIR)/7_final.odb CLOCK_DIR=$(METAL_CHECKS_DIR)/clock \
	HOLD_DB=$(METAL_PNR_DIR)/7_final.odb HOLD_DIR=$(METAL_CHECKS_DIR)/hold VIEWS_LAYOUT=$(METAL_PNR_DIR)
METAL_OWN_CHECKS := metal-check-floorplan metal-check-floorplan-fault check-scan check-reset check-reset-netlist \
	check-clock check-hold views-check views-check-fault
metal-checks: $(METAL_PNR_DIR)/7_final.odb metal-views
	@status=0; \
	for check in $(METAL_OWN_CHECKS); do \
		echo "metal-checks: $$check"; \
		$(MAKE) --no-print-directory $$check $(METAL_CHECK_ARGS) || { echo "metal-checks: $$check FAILED"; status=1; }; \
	done; \
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(METAL_PNR_DIR)/7_final.v || status=1; \
	$(MAKE) --no-print-directory metal-masks || { echo "metal-checks: metal-masks FAILED"; status=1; }; \
	$(MAKE) --no-print-directory metal-lef-check-fault || { echo "metal-checks: metal-lef-check FAILED"; status=1; }; \
	$(MAKE) --no-print-directory metal-spef-check || { echo "metal-checks: metal-spef-check FAILED"; status=1; }; \
	exit $$status

# Sign-off configuration's own checks, for continuous integration
metal-verify: $(METAL_DIR)/source.stamp
	signoff run signoff/$(DESIGN)_metal.toml --only lock,design --out $(SIGNOFF_DIR)/metal_verify

# Frozen table of the sign-off configuration (committed, made by this rule)
metal-frozen: $(METAL_PNR_DIR)/6_metal.odb
	$(PYTHON) flow/metal_fix.py frozen $(METAL_FIX_ARGS) --changes $(METAL_PNR_DIR)/6_metal.changes \
		--out signoff/$(DESIGN)_metal.frozen.toml

# Wire, driver and slew of each changed net, the spare flops' leaves and slack, at each corner
metal-report: $(METAL_PNR_DIR)/7_final.odb
	@for corner in typical slow fast; do \
		CORNERS=$$corner METAL_CHANGES=$(METAL_PNR_DIR)/6_metal.changes REPORT_OUT=$(METAL_PNR_DIR)/report \
		STAGE_IN=$(METAL_PNR_DIR)/7_final.odb $(PNR) flow/metal_report.tcl > $(METAL_PNR_DIR)/report.$$corner.log 2>&1 \
			|| { tail -5 $(METAL_PNR_DIR)/report.$$corner.log; exit 1; }; \
		echo "metal-report: $$corner"; grep '^metal_report: ' $(METAL_PNR_DIR)/report.$$corner.log; \
	done
