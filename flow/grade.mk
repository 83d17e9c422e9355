# Release 1.5: release 1.4's function as a 100 MHz grade

GRADE_DIR ?= build/grade
GRADE_PERIOD := 10.0
GRADE_SOURCE := $(GRADE_DIR)/src
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_PNR_DIR := $(GRADE_DIR)/pnr
GRADE_RTL_PATCH ?= eco/grade_rtl.patch
GRADE_RTL_FILES = $(addprefix $(GRADE_SOURCE)/,$(RTL_FILES))

.PHONY: grade-source grade-synth grade-verify grade-place grade-spares grade-cts grade-route grade-finish grade-views

# Patched sources
# Release 1.5's RTL is release 1.4's, so release 1.4's patches make it, and an
# RTL patch of the grade's own would come last. The grade's own cases
# (tests/grade_cases.py) and release 1.4's lane 0 bypass case are copied
# beside the model's on every run.
grade-source: $(GRADE_DIR)/source.stamp
$(GRADE_DIR)/source.stamp: $(ECO_SOURCES) $(wildcard $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(METAL_RTL_PATCH) $(METAL_TESTS_PATCH) \
		$(POWER_RTL_PATCH) $(GRADE_RTL_PATCH)) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "GRADE_RTL_PATCH=$(GRADE_RTL_PATCH)"; } > $@.new
	@if cmp -s $@.new $@ && test -d $(GRADE_SOURCE)/tests/cases; then rm $@.new; else \
		rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)/tests/cases && cp -r rtl tb model $(GRADE_SOURCE)/ && \
		for patch in $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(METAL_RTL_PATCH) $(METAL_TESTS_PATCH) $(POWER_RTL_PATCH) \
				$(wildcard $(GRADE_RTL_PATCH)); do \
			echo "grade-source: applying $$patch"; patch -p1 -s -d $(GRADE_SOURCE) < $$patch || exit 1; done && \
		$(PYTHON) $(GRADE_SOURCE)/model/make_cases.py --out $(GRADE_SOURCE)/tests/cases > $(GRADE_DIR)/make_cases.log && \
		mv $@.new $@ && echo "grade-source: $(GRADE_SOURCE) made"; fi
	@cp tests/cases/collide_idle.*.hex tests/cases/monitor_select.*.hex tests/cases/reset_ring_edges.*.hex \
		tests/cases/bypass_lane0.*.hex $(GRADE_SOURCE)/tests/cases/

# Synthesis of the patched RTL at the grade's period
grade-synth: $(GRADE_SYNTH_DIR)/$(DESIGN).v
ifneq ($(SYNTH_DIR),$(GRADE_SYNTH_DIR))
$(GRADE_SYNTH_DIR)/$(DESIGN).v: $(GRADE_DIR)/source.stamp $(CELL_VIEWS)
	$(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_FILES="$(GRADE_RTL_FILES)" CORE_PERIOD=$(GRADE_PERIOD) \
		$(GRADE_SYNTH_DIR)/$(DESIGN).v
endif

# Sign-off configuration's own checks, for continuous integration
grade-verify: $(GRADE_DIR)/source.stamp
	signoff run signoff/$(DESIGN)_grade.toml --only lock,design,bench --out $(SIGNOFF_DIR)/grade_verify

# Layout stages
# The main rules run in a make of their own on release 1.5's netlist, folders
# and period, with release 1.4's clock tree settings.
GRADE_SPARE_STAGE := $(GRADE_PNR_DIR)/3_spares
GRADE_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(GRADE_PNR_DIR) SYNTH_DIR=$(GRADE_SYNTH_DIR) \
	NETLIST=$(GRADE_SYNTH_DIR)/$(DESIGN).v AREA_JSON=$(GRADE_SYNTH_DIR)/area.json RTL_FILES="$(GRADE_RTL_FILES)" \
	CORE_PERIOD=$(GRADE_PERIOD) CTS_START=$(GRADE_SPARE_STAGE).odb CLOCK_LANE_GATES="$(POWER_LANE_GATES)" \
	CLOCK_PAD_TARGET=$(POWER_PAD_TARGET)
grade-place: $(GRADE_SYNTH_DIR)/$(DESIGN).v
	$(GRADE_MAKE) place
grade-spares: $(GRADE_SYNTH_DIR)/$(DESIGN).v
	$(GRADE_MAKE) $(GRADE_SPARE_STAGE).odb
grade-cts: $(GRADE_SYNTH_DIR)/$(DESIGN).v
	$(GRADE_MAKE) cts
grade-route: $(GRADE_SYNTH_DIR)/$(DESIGN).v
	$(GRADE_MAKE) route
grade-finish: $(GRADE_SYNTH_DIR)/$(DESIGN).v
	$(GRADE_MAKE) finish
grade-views: grade-finish
	$(GRADE_MAKE) views
	$(MAKE) --no-print-directory grade-map

# Spare cells of release 1.2's plan, planned on the placed logic
$(GRADE_PNR_DIR)/spares.tcl: $(GRADE_PNR_DIR)/3_detail_place.odb $(SPARE_PLAN) flow/spare_plan.py scripts/check_floorplan.py
	$(PYTHON) flow/spare_plan.py place --def $(GRADE_PNR_DIR)/3_detail_place.def --plan $(SPARE_PLAN) $(SPARE_LEFS) --out $@

# Spares placed, tied and kept from repair, ahead of the clock tree
$(GRADE_SPARE_STAGE).stamp: $(GRADE_PNR_DIR)/3_detail_place.odb $(GRADE_PNR_DIR)/spares.tcl flow/power_spares.tcl flow/spare_cells.tcl \
		flow/incremental_eco.tcl flow/load.tcl flow/timing.tcl flow/report.tcl tools/pnr.mk FORCE
	$(content_stamp)
$(GRADE_SPARE_STAGE).odb: $(GRADE_SPARE_STAGE).stamp
	SPARE_CELLS=$(GRADE_PNR_DIR)/spares.tcl STAGE_IN=$(GRADE_PNR_DIR)/3_detail_place.odb STAGE_OUT=$(GRADE_SPARE_STAGE) \
		$(PNR) flow/power_spares.tcl 2>&1 | tee $(GRADE_SPARE_STAGE).log
	@grep -E '^power_spares: |^figure' $(GRADE_SPARE_STAGE).log

# Spare map of the finished layout
GRADE_MAP := $(GRADE_PNR_DIR)/views/$(DESIGN).spares.csv
.PHONY: grade-map grade-check-floorplan grade-check-floorplan-fault grade-lef-check grade-lef-check-fault grade-spef-check \
	grade-port-arrival grade-port-arrival-fault grade-sram-budget grade-checks grade-readme-picture
grade-map: $(GRADE_MAP)
$(GRADE_MAP): $(GRADE_PNR_DIR)/7_final.odb $(SPARE_PLAN) flow/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_plan.py map --def $(GRADE_PNR_DIR)/7_final.def --plan $(SPARE_PLAN) $(SPARE_LEFS) --out $@

# Floorplan, outline, scan and spare targets of release 1.5
grade-check-floorplan: $(GRADE_MAP)
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_PNR_DIR)/7_final.def --plan $(PNR_DIR)/floorplan.json \
		$(SPARE_LEFS) --spare-plan $(SPARE_PLAN) --spare-map $(GRADE_MAP)

# Show that the floorplan check fails on a spare map with a group missing
grade-check-floorplan-fault: $(GRADE_MAP)
	grep -v ',lane1_lock,' $(GRADE_MAP) > $(GRADE_DIR)/map_without_group.csv
	@if $(PYTHON) scripts/check_floorplan.py --def $(GRADE_PNR_DIR)/7_final.def --plan $(PNR_DIR)/floorplan.json \
			$(SPARE_LEFS) --spare-plan $(SPARE_PLAN) --spare-map $(GRADE_DIR)/map_without_group.csv \
			> $(GRADE_DIR)/check_floorplan_fault.log; then \
		echo "grade-check-floorplan-fault: the map without group lane1_lock passed, but it must fail"; exit 1; fi
	grep 'spare counts: FAIL' $(GRADE_DIR)/check_floorplan_fault.log
	@echo "grade-check-floorplan-fault: the missing group was found"

# Abstract of release 1.5 against release 1.0's
grade-lef-check: grade-views
	@test -f $(PNR_DIR)/views/$(DESIGN).lef || { echo "grade-lef-check: no abstract of release 1.0 in $(PNR_DIR)/views"; exit 1; }
	$(PYTHON) scripts/compare_lef.py $(PNR_DIR)/views/$(DESIGN).lef $(GRADE_PNR_DIR)/views/$(DESIGN).lef

# Show that the comparison fails on an abstract with one pin moved
grade-lef-check-fault: grade-lef-check
	awk '/^  PIN / && !moved { pin = 1 } pin && /RECT/ && !moved { $$2 = $$2 + 1; moved = 1 } { print }' \
		$(GRADE_PNR_DIR)/views/$(DESIGN).lef > $(GRADE_DIR)/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef.py $(PNR_DIR)/views/$(DESIGN).lef $(GRADE_DIR)/moved_pin.lef; then \
		echo "grade-lef-check-fault: the moved pin passed, but it must fail"; exit 1; fi
	@echo "grade-lef-check-fault: the moved pin was found"

# Views' parasitics of release 1.5 against the sign-off command's, per corner
GRADE_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/$(DESIGN)_grade
grade-spef-check:
	@status=0; \
	for pvt in $(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT); do \
		$(PYTHON) scripts/compare_spef.py $(GRADE_SIGNOFF_DIR)/parasitics/$$pvt.spef \
			$(GRADE_PNR_DIR)/views/$(DESIGN).$$pvt.spef | tail -2 || status=1; \
	done; \
	exit $$status

# Mean clock arrival at the port registers, release 1.5 against release 1.4
GRADE_PORT_ARRIVAL = PORT_ARRIVAL_DIR=$(GRADE_DIR)/port_arrival PORT_ARRIVAL_LAYOUTS="power:$(POWER_PNR_DIR) grade:$(GRADE_PNR_DIR)" \
	PORT_ARRIVAL_RELEASES="1.4 1.5" PORT_ARRIVAL_VIEWS=grade-views
grade-port-arrival: grade-views power-views
	$(MAKE) --no-print-directory power-port-arrival $(GRADE_PORT_ARRIVAL)
grade-port-arrival-fault:
	$(MAKE) --no-print-directory power-port-arrival-fault $(GRADE_PORT_ARRIVAL)

# SRAM timing budget at the grade's period
grade-sram-budget: grade-finish
	$(MAKE) --no-print-directory sram-budget ANALYSIS_DB=$(GRADE_PNR_DIR)/7_final.odb ANALYSIS_DIR=$(GRADE_DIR)/analysis \
		CORE_PERIOD=$(GRADE_PERIOD)

# Own checks on the layout of release 1.5
GRADE_CHECKS_DIR := $(GRADE_DIR)/checks
GRADE_CHECK_ARGS := SCAN_NETLIST=$(GRADE_PNR_DIR)/7_final.v SCAN_DIR=$(GRADE_CHECKS_DIR)/scan SCAN_SPARES=--leave-out-tied \
	RESET_RTL="$(GRADE_RTL_FILES)" RESET_NETLIST=$(GRADE_PNR_DIR)/7_final.v RESET_DIR=$(GRADE_CHECKS_DIR)/reset \
	CLOCK_DB=$(GRADE_PNR_DIR)/7_final.odb CLOCK_DIR=$(GRADE_CHECKS_DIR)/clock \
	HOLD_DB=$(GRADE_PNR_DIR)/7_final.odb HOLD_DIR=$(GRADE_CHECKS_DIR)/hold VIEWS_LAYOUT=$(GRADE_PNR_DIR) \
	CORE_PERIOD=$(GRADE_PERIOD)
GRADE_OWN_CHECKS := grade-check-floorplan grade-check-floorplan-fault check-scan check-reset check-reset-netlist \
	check-clock check-hold views-check views-check-fault
grade-checks: grade-views
	@status=0; \
	for check in $(GRADE_OWN_CHECKS); do \
		echo "grade-checks: $$check"; \
		$(MAKE) --no-print-directory $$check $(GRADE_CHECK_ARGS) || { echo "grade-checks: $$check FAILED"; status=1; }; \
	done; \
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(GRADE_PNR_DIR)/7_final.v || status=1; \
	$(MAKE) --no-print-directory grade-lef-check-fault || { echo "grade-checks: grade-lef-check FAILED"; status=1; }; \
	$(MAKE) --no-print-directory grade-port-arrival || { echo "grade-checks: grade-port-arrival FAILED"; status=1; }; \
	$(MAKE) --no-print-directory grade-port-arrival-fault || { echo "grade-checks: grade-port-arrival-fault FAILED"; status=1; }; \
	$(MAKE) --no-print-directory grade-sram-budget || { echo "grade-checks: grade-sram-budget FAILED"; status=1; }; \
	exit $$status

# README picture of release 1.5's routed layout (committed, made by this rule)
grade-readme-picture: $(GRADE_PNR_DIR)/7_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_PNR_DIR)/7_final.def PICTURE=doc/images/layout.png PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
