# Release 1.6: release 1.5's function in a compact outline

COMPACT_DIR ?= build/compact
COMPACT_PERIOD := 10.0
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_PNR_DIR ?= $(COMPACT_DIR)/pnr

.PHONY: compact-synth compact-verify compact-place compact-spares compact-cts compact-route compact-finish compact-views

# Synthesis of release 1.5's RTL at the grade's period
compact-synth: $(COMPACT_SYNTH_DIR)/$(DESIGN).v
ifneq ($(SYNTH_DIR),$(COMPACT_SYNTH_DIR))
$(COMPACT_SYNTH_DIR)/$(DESIGN).v: $(GRADE_DIR)/source.stamp $(CELL_VIEWS)
	$(MAKE) --no-print-directory SYNTH_DIR=$(COMPACT_SYNTH_DIR) RTL_FILES="$(GRADE_RTL_FILES)" CORE_PERIOD=$(COMPACT_PERIOD) \
		$(COMPACT_SYNTH_DIR)/$(DESIGN).v
endif

# Sign-off configuration's own checks, for continuous integration
compact-verify: $(GRADE_DIR)/source.stamp
	signoff run signoff/$(DESIGN)_compact.toml --only lock,design,bench --out $(SIGNOFF_DIR)/compact_verify

# Floorplan and clock tree of the chip's slot
# The plan derives each figure (Release 1.6, Floorplan). The core is the
# largest on the site and row grid whose die, 7 um larger on each side, is
# 2,828 um x 1,414 um. The channels beyond the SRAM rows take their read
# registers and drivers only, and the strips beside the rows are clocked
# from the band's tree.
COMPACT_SETTINGS ?= FROZEN_CORE="2813.82 1398.08" MACRO_ROW_START=195 MACRO_GAP=50 MACRO_CHANNEL=50 MACRO_ORIENT="R0 MX" \
	CHANNEL_DENSITY=20 CLOCK_STRIP_IN_BAND=1

# Layout stages
# The main rules run in a make of their own on the compact netlist, folders
# and floorplan, with release 1.5's period and clock tree settings.
COMPACT_SPARE_STAGE := $(COMPACT_PNR_DIR)/3_spares
COMPACT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(COMPACT_PNR_DIR) SYNTH_DIR=$(COMPACT_SYNTH_DIR) \
	NETLIST=$(COMPACT_SYNTH_DIR)/$(DESIGN).v AREA_JSON=$(COMPACT_SYNTH_DIR)/area.json RTL_FILES="$(GRADE_RTL_FILES)" \
	CORE_PERIOD=$(COMPACT_PERIOD) CTS_START=$(COMPACT_SPARE_STAGE).odb CLOCK_LANE_GATES="$(POWER_LANE_GATES)" \
	CLOCK_PAD_TARGET=$(POWER_PAD_TARGET) $(COMPACT_SETTINGS)
compact-place: $(COMPACT_SYNTH_DIR)/$(DESIGN).v
	$(COMPACT_MAKE) place
compact-spares: $(COMPACT_SYNTH_DIR)/$(DESIGN).v
	$(COMPACT_MAKE) $(COMPACT_SPARE_STAGE).odb
compact-cts: $(COMPACT_SYNTH_DIR)/$(DESIGN).v
	$(COMPACT_MAKE) cts
compact-route: $(COMPACT_SYNTH_DIR)/$(DESIGN).v
	$(COMPACT_MAKE) route
compact-finish: $(COMPACT_SYNTH_DIR)/$(DESIGN).v
	$(COMPACT_MAKE) finish
compact-views: compact-finish
	$(COMPACT_MAKE) views
	$(MAKE) --no-print-directory compact-map

# Spare cells of release 1.2's plan, planned on the placed logic
$(COMPACT_PNR_DIR)/spares.tcl: $(COMPACT_PNR_DIR)/3_detail_place.odb $(SPARE_PLAN) flow/spare_plan.py scripts/check_floorplan.py
	$(PYTHON) flow/spare_plan.py place --def $(COMPACT_PNR_DIR)/3_detail_place.def --plan $(SPARE_PLAN) $(SPARE_LEFS) --out $@

# Spares placed, tied and kept from repair, ahead of the clock tree
$(COMPACT_SPARE_STAGE).stamp: $(COMPACT_PNR_DIR)/3_detail_place.odb $(COMPACT_PNR_DIR)/spares.tcl flow/power_spares.tcl \
		flow/spare_cells.tcl flow/incremental_eco.tcl flow/load.tcl flow/timing.tcl flow/report.tcl tools/pnr.mk FORCE
	$(content_stamp)
$(COMPACT_SPARE_STAGE).odb: $(COMPACT_SPARE_STAGE).stamp
	SPARE_CELLS=$(COMPACT_PNR_DIR)/spares.tcl STAGE_IN=$(COMPACT_PNR_DIR)/3_detail_place.odb STAGE_OUT=$(COMPACT_SPARE_STAGE) \
		$(PNR) flow/power_spares.tcl 2>&1 | tee $(COMPACT_SPARE_STAGE).log
	@grep -E '^power_spares: |^figure' $(COMPACT_SPARE_STAGE).log

# Supply feed points of release 1.6's own straps
# Release 1.0's feed points lie off this die, so release 1.6 has its own file,
# made from its routed layout (committed, made by this rule).
COMPACT_SOURCES := signoff/$(DESIGN)_compact.sources.toml
.PHONY: compact-power-sources
compact-power-sources: $(COMPACT_PNR_DIR)/7_final.odb
	$(PYTHON) flow/power_sources.py $(COMPACT_PNR_DIR)/7_final.def --out $(COMPACT_SOURCES)

# Spare map of the finished layout
COMPACT_MAP := $(COMPACT_PNR_DIR)/views/$(DESIGN).spares.csv
.PHONY: compact-map compact-check-floorplan compact-check-floorplan-fault compact-pin-check compact-pin-check-fault \
	compact-spef-check compact-port-arrival compact-sram-budget compact-checks compact-readme-picture
compact-map: $(COMPACT_MAP)
$(COMPACT_MAP): $(COMPACT_PNR_DIR)/7_final.odb $(SPARE_PLAN) flow/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_plan.py map --def $(COMPACT_PNR_DIR)/7_final.def --plan $(SPARE_PLAN) $(SPARE_LEFS) --out $@

# Floorplan, outline, scan and spare targets of release 1.6
# The spare groups' centres are found on the placed logic, as when they were
# planned, because repair and the tree move the register nearest to a
# group's centre.
COMPACT_OUTLINE_CHECK = env $(COMPACT_SETTINGS) $(PYTHON) scripts/check_floorplan.py --outline compact \
	--plan $(COMPACT_PNR_DIR)/floorplan.json $(SPARE_LEFS)
COMPACT_FLOORPLAN_CHECK = $(COMPACT_OUTLINE_CHECK) --def $(COMPACT_PNR_DIR)/7_final.def --spare-plan $(SPARE_PLAN) \
	--spare-anchors $(COMPACT_PNR_DIR)/3_detail_place.def
compact-check-floorplan: $(COMPACT_MAP)
	$(COMPACT_FLOORPLAN_CHECK) --spare-map $(COMPACT_MAP)

# Show that the floorplan check fails on a spare map with a group missing
compact-check-floorplan-fault: $(COMPACT_MAP)
	grep -v ',lane1_lock,' $(COMPACT_MAP) > $(COMPACT_DIR)/map_without_group.csv
	@if $(COMPACT_FLOORPLAN_CHECK) --spare-map $(COMPACT_DIR)/map_without_group.csv > $(COMPACT_DIR)/check_floorplan_fault.log; then \
		echo "compact-check-floorplan-fault: the map without group lane1_lock passed, but it must fail"; exit 1; fi
	grep 'spare counts: FAIL' $(COMPACT_DIR)/check_floorplan_fault.log
	@echo "compact-check-floorplan-fault: the missing group was found"

# Abstract of release 1.6 against release 1.5's ports, edges and pin order
# The outline and pin positions are new, so the abstracts are not compared
# shape for shape.
compact-pin-check: compact-views
	@test -f $(GRADE_PNR_DIR)/views/$(DESIGN).lef || { echo "compact-pin-check: no abstract of release 1.5 in $(GRADE_PNR_DIR)/views"; exit 1; }
	$(PYTHON) scripts/compare_pin_sides.py $(GRADE_PNR_DIR)/views/$(DESIGN).lef $(COMPACT_PNR_DIR)/views/$(DESIGN).lef

# Show that the comparison fails on an abstract with two pins swapped
# The copy gives ch0_i[0] the shapes of ch0_i[1] and the reverse.
compact-pin-check-fault: compact-pin-check
	$(PYTHON) -c 'import re, sys; source, target, *names = sys.argv[1:]; text = open(source).read(); \
		first, second = (re.search(r"  PIN " + re.escape(name) + r"\n(.*?)\n  END ", text, re.S).group(1) for name in names); \
		open(target, "w").write(text.replace(first, "@FIRST@").replace(second, first).replace("@FIRST@", second))' \
		$(COMPACT_PNR_DIR)/views/$(DESIGN).lef $(COMPACT_DIR)/swapped_pins.lef 'ch0_i[0]' 'ch0_i[1]'
	@if $(PYTHON) scripts/compare_pin_sides.py $(GRADE_PNR_DIR)/views/$(DESIGN).lef $(COMPACT_DIR)/swapped_pins.lef \
			> $(COMPACT_DIR)/pin_check_fault.log; then \
		cat $(COMPACT_DIR)/pin_check_fault.log; echo "compact-pin-check-fault: the swapped pins passed, but they must fail"; exit 1; fi
	grep -e 'fault:' -e 'FAIL' $(COMPACT_DIR)/pin_check_fault.log
	@echo "compact-pin-check-fault: the swapped pins were found"

# Views' parasitics of release 1.6 against the sign-off command's, per corner
COMPACT_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/$(DESIGN)_compact
compact-spef-check:
	@status=0; \
	for pvt in $(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT); do \
		$(PYTHON) scripts/compare_spef.py $(COMPACT_SIGNOFF_DIR)/parasitics/$$pvt.spef \
			$(COMPACT_PNR_DIR)/views/$(DESIGN).$$pvt.spef | tail -2 || status=1; \
	done; \
	exit $$status

# Mean clock arrival at the port registers, release 1.6 against release 1.5
# Release 1.6 is a new macro with views of its own, and its port budgets count
# from its own mean arrival, so the difference is measured and reported, not
# held to a limit.
COMPACT_PORT_ARRIVAL = PORT_ARRIVAL_DIR=$(COMPACT_DIR)/port_arrival PORT_ARRIVAL_LAYOUTS="grade:$(GRADE_PNR_DIR) compact:$(COMPACT_PNR_DIR)" \
	PORT_ARRIVAL_RELEASES="1.5 1.6" PORT_ARRIVAL_VIEWS=compact-views PORT_ARRIVAL_LIMIT=
compact-port-arrival: compact-views grade-views
	$(MAKE) --no-print-directory power-port-arrival $(COMPACT_PORT_ARRIVAL)

# SRAM timing budget of release 1.6
compact-sram-budget: compact-finish
	$(MAKE) --no-print-directory sram-budget ANALYSIS_DB=$(COMPACT_PNR_DIR)/7_final.odb ANALYSIS_DIR=$(COMPACT_DIR)/analysis \
		CORE_PERIOD=$(COMPACT_PERIOD)

# Own checks on the layout of release 1.6
COMPACT_CHECKS_DIR := $(COMPACT_DIR)/checks
COMPACT_CHECK_ARGS := SCAN_NETLIST=$(COMPACT_PNR_DIR)/7_final.v SCAN_DIR=$(COMPACT_CHECKS_DIR)/scan SCAN_SPARES=--leave-out-tied \
	RESET_RTL="$(GRADE_RTL_FILES)" RESET_NETLIST=$(COMPACT_PNR_DIR)/7_final.v RESET_DIR=$(COMPACT_CHECKS_DIR)/reset \
	CLOCK_DB=$(COMPACT_PNR_DIR)/7_final.odb CLOCK_DIR=$(COMPACT_CHECKS_DIR)/clock \
	HOLD_DB=$(COMPACT_PNR_DIR)/7_final.odb HOLD_DIR=$(COMPACT_CHECKS_DIR)/hold VIEWS_LAYOUT=$(COMPACT_PNR_DIR) \
	CORE_PERIOD=$(COMPACT_PERIOD)
COMPACT_OWN_CHECKS := compact-check-floorplan compact-check-floorplan-fault check-scan check-reset check-reset-netlist \
	check-clock check-hold views-check views-check-fault
compact-checks: compact-views
	@status=0; \
	for check in $(COMPACT_OWN_CHECKS); do \
		echo "compact-checks: $$check"; \
		$(MAKE) --no-print-directory $$check $(COMPACT_CHECK_ARGS) || { echo "compact-checks: $$check FAILED"; status=1; }; \
	done; \
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(COMPACT_PNR_DIR)/7_final.v || status=1; \
	$(MAKE) --no-print-directory compact-pin-check-fault || { echo "compact-checks: compact-pin-check FAILED"; status=1; }; \
	$(MAKE) --no-print-directory compact-port-arrival || { echo "compact-checks: compact-port-arrival FAILED"; status=1; }; \
	$(MAKE) --no-print-directory compact-sram-budget || { echo "compact-checks: compact-sram-budget FAILED"; status=1; }; \
	exit $$status

# README picture of release 1.6's routed layout (committed, made by this rule)
compact-readme-picture: $(COMPACT_PNR_DIR)/7_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_PNR_DIR)/7_final.def PICTURE=doc/images/layout.png PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3

# Placed design of release 1.6, for continuous integration
.PHONY: compact-check-placed compact-check-placed-fault compact-place-checks compact-early
compact-check-placed: compact-place
	$(COMPACT_OUTLINE_CHECK) --def $(COMPACT_PNR_DIR)/3_detail_place.def

# Show that the check fails on a 2:1 die 2 um wider than the slot allows
compact-check-placed-fault: compact-place
	awk '/^DIEAREA/ && !done { $$7 = $$7 + 2000; $$8 = $$8 + 1000; done = 1 } { print }' \
		$(COMPACT_PNR_DIR)/3_detail_place.def > $(COMPACT_DIR)/large_die.def
	@if $(COMPACT_OUTLINE_CHECK) --def $(COMPACT_DIR)/large_die.def > $(COMPACT_DIR)/check_placed_fault.log; then \
		echo "compact-check-placed-fault: the larger die passed, but it must fail"; exit 1; fi
	grep 'die area: FAIL' $(COMPACT_DIR)/check_placed_fault.log
	@echo "compact-check-placed-fault: the die larger than the slot was found"

# Constraints on the placed design, one session per mode
compact-place-checks: compact-place
	$(COMPACT_MAKE) place-checks

# Early sign-off on the placed layout
compact-early: compact-place
	signoff run signoff/$(DESIGN)_compact.toml --early $(COMPACT_PNR_DIR)/3_detail_place.def --out $(SIGNOFF_DIR)/compact_early
