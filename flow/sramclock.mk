# Release 1.7: own clock drivers for the SRAM clock pins of release 1.6

SRAMCLOCK_DIR ?= build/sramclock
SRAMCLOCK_PNR_DIR := $(SRAMCLOCK_DIR)/pnr

# SRAM clock pins above 150 ps of slew at tt in release 1.6
# The plan lists each pin with its driver and figures (Release 1.7).
SRAM_CLOCK_PINS := u_lane0.cfg_ram.memory/clk1 u_lane0.integ_ram.memory/clk0 u_lane0.prev_ram.memory/clk0 \
	u_lane1.freq_ram.memory/clk0 u_lane1.freq_ram.memory/clk1 u_lane1.integ_ram.memory/clk0 \
	u_lane1.integ_ram.memory/clk1 u_lane1.phase_ram.memory/clk0 u_lane1.prev_ram.memory/clk0 \
	u_lane1.prev_ram.memory/clk1

# Pins whose driver is offloaded instead
# Lane 1's freq_ram clk0 hangs on the tree's earliest leaf. A copy of its own
# would clock it about 110 ps earlier at ss, before every other sink, and move
# the timing model's shortest clock tree path by more than 50 ps. That pin
# stays on its driver, whose farthest registers move to a copy fed from a
# later tree net, until the pin's slew at ss is within the bound; the moved
# registers must keep their edges within the tolerance. Both figures are read
# on the router's extraction. The slew bound keeps the pin near 135 ps at tt,
# and the moved registers, within 30 ps there, come 40 and 42 ps later on
# sign-off's parasitics.
export SRAM_CLOCK_OFFLOAD_PINS := u_lane1.freq_ram.memory/clk0
export SRAM_CLOCK_SLOW_SLEW := 0.24
export SRAM_CLOCK_OFFLOAD_TOLERANCE := 0.030
export SRAM_CLOCK_FEED_REACH := 100
export SRAM_CLOCK_ROUNDS := 6

# Every target in the release's folder is made at release 1.6's period
# The stages' stamps record the period, so that a stage called by its file
# name is not run again at another.
$(SRAMCLOCK_DIR)/%: CORE_PERIOD := $(COMPACT_PERIOD)
SRAMCLOCK_MAKE = $(MAKE) --no-print-directory CORE_PERIOD=$(COMPACT_PERIOD)

.PHONY: sramclock-route sramclock-eco sramclock-finish sramclock-views
sramclock-route: compact-finish
	$(SRAMCLOCK_MAKE) $(SRAMCLOCK_PNR_DIR)/6_clock.odb
sramclock-eco: sramclock-route
	$(SRAMCLOCK_MAKE) $(SRAMCLOCK_PNR_DIR)/6_eco.odb
sramclock-finish: sramclock-eco
	$(SRAMCLOCK_MAKE) $(SRAMCLOCK_PNR_DIR)/7_final.odb
sramclock-views: sramclock-finish
	$(SRAMCLOCK_MAKE) views VIEWS_LAYOUT=$(SRAMCLOCK_PNR_DIR)
	$(MAKE) --no-print-directory sramclock-map

# New drivers placed and their nets routed, on release 1.6's final layout
$(SRAMCLOCK_PNR_DIR)/6_clock.stamp: $(COMPACT_PNR_DIR)/7_final.odb flow/sram_clock_eco.tcl flow/incremental_eco.tcl \
		flow/sramclock.mk $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(SRAMCLOCK_PNR_DIR)/6_clock.odb: $(SRAMCLOCK_PNR_DIR)/6_clock.stamp
	SRAM_CLOCK_PINS="$(SRAM_CLOCK_PINS)" STAGE_IN=$(COMPACT_PNR_DIR)/7_final.odb STAGE_OUT=$(SRAMCLOCK_PNR_DIR)/6_clock \
		$(PNR) flow/sram_clock_eco.tcl 2>&1 | tee $(SRAMCLOCK_PNR_DIR)/6_clock.log
	@grep -E '^sram_clock_eco: |^reroute: |^figure' $(SRAMCLOCK_PNR_DIR)/6_clock.log

# Timing ECO on extracted parasitics, as in the release flow
# It passes the database through unchanged when every slack meets its margin.
$(SRAMCLOCK_PNR_DIR)/6_eco.stamp: $(SRAMCLOCK_PNR_DIR)/6_clock.odb flow/eco.tcl flow/cut_resistances.tcl flow/repair_design.tcl \
		$(SHIFT_SDC) $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(SRAMCLOCK_PNR_DIR)/6_eco.odb: $(SRAMCLOCK_PNR_DIR)/6_eco.stamp
	STAGE_IN=$(SRAMCLOCK_PNR_DIR)/6_clock.odb STAGE_OUT=$(SRAMCLOCK_PNR_DIR)/6_eco $(PNR) flow/eco.tcl 2>&1 \
		| tee $(SRAMCLOCK_PNR_DIR)/6_eco.log
	@grep -E '^eco: (before|after|repairing|no change|[0-9]+ )' $(SRAMCLOCK_PNR_DIR)/6_eco.log

# Fill, netlists, GDS and picture of release 1.7
$(SRAMCLOCK_PNR_DIR)/7_final.stamp: $(SRAMCLOCK_PNR_DIR)/6_eco.odb flow/finish.tcl flow/gds_merge.py flow/picture.tcl \
		$(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(SRAMCLOCK_PNR_DIR)/7_final.odb: $(SRAMCLOCK_PNR_DIR)/7_final.stamp
	STAGE_IN=$(SRAMCLOCK_PNR_DIR)/6_eco.odb STAGE_OUT=$(SRAMCLOCK_PNR_DIR)/7_final $(PNR) flow/finish.tcl 2>&1 \
		| tee $(SRAMCLOCK_PNR_DIR)/7_final.log
	$(PYTHON_EXE) flow/gds_merge.py --def $(SRAMCLOCK_PNR_DIR)/7_final.def --tech $(KLAYOUT_TECH) \
		--lef $(abspath $(TECH_LEF)) --lef $(abspath $(CELL_LEF)) --lef $(abspath $(SRAM_LEF)) \
		--gds $(CELL_GDS) --gds $(SRAM_GDS) --out $(SRAMCLOCK_PNR_DIR)/7_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SRAMCLOCK_PNR_DIR)/7_final.def PICTURE=$(SRAMCLOCK_PNR_DIR)/7_final.png \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(SRAMCLOCK_PNR_DIR)/7_final.v

# Spare map of the finished layout
SRAMCLOCK_MAP := $(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).spares.csv
.PHONY: sramclock-map
sramclock-map: $(SRAMCLOCK_MAP)
$(SRAMCLOCK_MAP): $(SRAMCLOCK_PNR_DIR)/7_final.odb $(SPARE_PLAN) flow/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_plan.py map --def $(SRAMCLOCK_PNR_DIR)/7_final.def --plan $(SPARE_PLAN) $(SPARE_LEFS) --out $@

# SRAM clock pin slew, at most 150 ps at tt with sign-off's parasitics
# Sign-off's clock slew figure counts register clock pins only. The pins are
# also measured at ss, without a limit.
SRAMCLOCK_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/$(DESIGN)_sramclock
SRAMCLOCK_CHECKS_DIR := $(SRAMCLOCK_DIR)/checks
SRAM_CLOCK_LIMIT_PS := 150

# Measure the SRAM clock pins of database $(1) with parasitics $(2)PVT.spef
# at corner $(3), held to limit $(4), into $(5)_$(3), against the arrivals
# of $(6)_$(3).csv when given, with pins $(7) no later than there
sram_clock_slew = CORE_PERIOD=$(COMPACT_PERIOD) SRAM_CLOCK_DB=$(1) SRAM_CLOCK_SPEF=$(2)$($(shell echo $(3) | tr a-z A-Z)_PVT).spef \
	SRAM_CLOCK_CORNER=$(3) SRAM_CLOCK_LIMIT_PS=$(4) SRAM_CLOCK_REPORT=$(5)_$(3).csv \
	SRAM_CLOCK_REFERENCE=$(if $(6),$(6)_$(3).csv) SRAM_CLOCK_HELD_PINS="$(7)" $(PNR) scripts/sram_clock_slew.tcl 2>&1 \
	| tee $(5)_$(3).log | grep -e '^sram_clock_slew' -e '^SRAM CLOCK'

# Release 1.6's pins are measured first, with its views' parasitics, for the
# change of each pin's arrival. At ss no listed pin may come later than in
# release 1.6.
.PHONY: sramclock-slew sramclock-slew-fault
sramclock-slew:
	@mkdir -p $(SRAMCLOCK_CHECKS_DIR)
	$(call sram_clock_slew,$(COMPACT_PNR_DIR)/7_final.odb,$(COMPACT_PNR_DIR)/views/$(DESIGN).,typical,,$(SRAMCLOCK_CHECKS_DIR)/release_1v6)
	$(call sram_clock_slew,$(COMPACT_PNR_DIR)/7_final.odb,$(COMPACT_PNR_DIR)/views/$(DESIGN).,slow,,$(SRAMCLOCK_CHECKS_DIR)/release_1v6)
	$(call sram_clock_slew,$(SRAMCLOCK_PNR_DIR)/7_final.odb,$(SRAMCLOCK_SIGNOFF_DIR)/parasitics/,typical,$(SRAM_CLOCK_LIMIT_PS),$(SRAMCLOCK_CHECKS_DIR)/release_1v7,$(SRAMCLOCK_CHECKS_DIR)/release_1v6)
	$(call sram_clock_slew,$(SRAMCLOCK_PNR_DIR)/7_final.odb,$(SRAMCLOCK_SIGNOFF_DIR)/parasitics/,slow,,$(SRAMCLOCK_CHECKS_DIR)/release_1v7,$(SRAMCLOCK_CHECKS_DIR)/release_1v6,$(SRAM_CLOCK_PINS))

# Show that the check fails on a held pin that comes later
# The copied reference has every arrival 200 ps earlier than release 1.6's.
.PHONY: sramclock-slew-late-fault
sramclock-slew-late-fault:
	@test -f $(SRAMCLOCK_CHECKS_DIR)/release_1v6_slow.csv || { echo "sramclock-slew-late-fault: run sramclock-slew first"; exit 1; }
	awk -F, -v OFS=, 'NR > 1 { $$10 = sprintf("%.4f", $$10 - 0.2) } { print }' $(SRAMCLOCK_CHECKS_DIR)/release_1v6_slow.csv \
		> $(SRAMCLOCK_CHECKS_DIR)/early_reference_slow.csv
	@if $(call sram_clock_slew,$(SRAMCLOCK_PNR_DIR)/7_final.odb,$(SRAMCLOCK_SIGNOFF_DIR)/parasitics/,slow,,$(SRAMCLOCK_CHECKS_DIR)/late_fault,$(SRAMCLOCK_CHECKS_DIR)/early_reference,$(SRAM_CLOCK_PINS)) \
			> /dev/null; then echo "sramclock-slew-late-fault: the later pins passed, but they must fail"; exit 1; fi
	grep -m 3 'later than in the reference' $(SRAMCLOCK_CHECKS_DIR)/late_fault_slow.log
	@echo "sramclock-slew-late-fault: the later pins were found"

# Show that the check fails on release 1.6's layout
# make signoff does not sign off release 1.6, so its views' parasitics stand
# in for sign-off's. They are extracted the same way, and equalled sign-off's
# at each corner in release 1.6's parasitics check.
sramclock-slew-fault:
	@mkdir -p $(SRAMCLOCK_CHECKS_DIR)
	@if $(call sram_clock_slew,$(COMPACT_PNR_DIR)/7_final.odb,$(COMPACT_PNR_DIR)/views/$(DESIGN).,typical,$(SRAM_CLOCK_LIMIT_PS),$(SRAMCLOCK_CHECKS_DIR)/release_1v6_judged); then \
		echo "sramclock-slew-fault: release 1.6 passed, but it must fail"; exit 1; fi
	@grep -q '^SRAM CLOCK SLEW FAIL' $(SRAMCLOCK_CHECKS_DIR)/release_1v6_judged_typical.log
	@echo "sramclock-slew-fault: the pins over $(SRAM_CLOCK_LIMIT_PS) ps were found"

# Sign-off configuration's own checks, for continuous integration
.PHONY: sramclock-verify
sramclock-verify: $(GRADE_DIR)/source.stamp
	signoff run signoff/$(DESIGN)_sramclock.toml --only lock,design,bench --out $(SIGNOFF_DIR)/sramclock_verify

# Floorplan, outline, scan and spare targets of release 1.7
# The spare groups' centres come from release 1.6's placed logic, where they
# were planned.
SRAMCLOCK_FLOORPLAN_CHECK = $(COMPACT_OUTLINE_CHECK) --def $(SRAMCLOCK_PNR_DIR)/7_final.def --spare-plan $(SPARE_PLAN) \
	--spare-anchors $(COMPACT_PNR_DIR)/3_detail_place.def
.PHONY: sramclock-check-floorplan sramclock-check-floorplan-fault
sramclock-check-floorplan: $(SRAMCLOCK_MAP)
	$(SRAMCLOCK_FLOORPLAN_CHECK) --spare-map $(SRAMCLOCK_MAP)

# Show that the floorplan check fails on a spare map with a group missing
sramclock-check-floorplan-fault: $(SRAMCLOCK_MAP)
	grep -v ',lane1_lock,' $(SRAMCLOCK_MAP) > $(SRAMCLOCK_DIR)/map_without_group.csv
	@if $(SRAMCLOCK_FLOORPLAN_CHECK) --spare-map $(SRAMCLOCK_DIR)/map_without_group.csv > $(SRAMCLOCK_DIR)/check_floorplan_fault.log; then \
		echo "sramclock-check-floorplan-fault: the map without group lane1_lock passed, but it must fail"; exit 1; fi
	grep 'spare counts: FAIL' $(SRAMCLOCK_DIR)/check_floorplan_fault.log
	@echo "sramclock-check-floorplan-fault: the missing group was found"

# Abstract of release 1.7 against release 1.6's, shape for shape
.PHONY: sramclock-lef-check sramclock-lef-check-fault sramclock-pin-check
sramclock-lef-check: sramclock-views compact-views
	$(PYTHON) scripts/compare_lef.py $(COMPACT_PNR_DIR)/views/$(DESIGN).lef $(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).lef

# Show that the comparison fails on an abstract with one pin moved
sramclock-lef-check-fault: sramclock-lef-check
	awk '/^  PIN / && !moved { pin = 1 } pin && /RECT/ && !moved { $$2 = $$2 + 1; moved = 1 } { print }' \
		$(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).lef > $(SRAMCLOCK_DIR)/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef.py $(COMPACT_PNR_DIR)/views/$(DESIGN).lef $(SRAMCLOCK_DIR)/moved_pin.lef \
			> $(SRAMCLOCK_DIR)/lef_check_fault.log; then \
		cat $(SRAMCLOCK_DIR)/lef_check_fault.log; echo "sramclock-lef-check-fault: the moved pin passed, but it must fail"; exit 1; fi
	grep 'compare_lef: fault:' $(SRAMCLOCK_DIR)/lef_check_fault.log
	@echo "sramclock-lef-check-fault: the moved pin was found"

# Abstract of release 1.7 against release 1.5's ports, edges and pin order
sramclock-pin-check: sramclock-views grade-views
	$(PYTHON) scripts/compare_pin_sides.py $(GRADE_PNR_DIR)/views/$(DESIGN).lef $(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).lef

# Views' parasitics of release 1.7 against the sign-off command's, per corner
.PHONY: sramclock-spef-check
sramclock-spef-check:
	@status=0; \
	for pvt in $(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT); do \
		$(PYTHON) scripts/compare_spef.py $(SRAMCLOCK_SIGNOFF_DIR)/parasitics/$$pvt.spef \
			$(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).$$pvt.spef | tail -2 || status=1; \
	done; \
	exit $$status

# Mean clock arrival at the port registers, release 1.7 against release 1.6
SRAMCLOCK_PORT_ARRIVAL = PORT_ARRIVAL_DIR=$(SRAMCLOCK_DIR)/port_arrival \
	PORT_ARRIVAL_LAYOUTS="compact:$(COMPACT_PNR_DIR) sramclock:$(SRAMCLOCK_PNR_DIR)" PORT_ARRIVAL_RELEASES="1.6 1.7" \
	PORT_ARRIVAL_VIEWS=sramclock-views
.PHONY: sramclock-port-arrival sramclock-port-arrival-fault
sramclock-port-arrival: sramclock-views compact-views
	$(MAKE) --no-print-directory power-port-arrival $(SRAMCLOCK_PORT_ARRIVAL)
sramclock-port-arrival-fault:
	$(MAKE) --no-print-directory power-port-arrival-fault $(SRAMCLOCK_PORT_ARRIVAL)

# Timing models of release 1.7 against release 1.6's, arc by arc
# Each delay and constraint may move by 50 ps at most at every corner.
MODEL_ARC_LIMIT := 0.050
.PHONY: sramclock-model-arcs sramclock-model-arcs-fault
sramclock-model-arcs: sramclock-views compact-views
	@status=0; \
	for pvt in $(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT); do \
		echo "sramclock-model-arcs: $$pvt"; \
		$(PYTHON) scripts/compare_model_arcs.py $(COMPACT_PNR_DIR)/views/$(DESIGN).$$pvt.lib \
			$(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).$$pvt.lib --limit $(MODEL_ARC_LIMIT) || status=1; \
	done; \
	exit $$status

# Show that the comparison fails on a model with one port arc 60 ps later
sramclock-model-arcs-fault: sramclock-views compact-views
	$(PYTHON) tests/cases/shift_model_arc.py --pin ch1_valid --type setup_rising --shift 0.06 \
		$(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).$(FAST_PVT).lib $(SRAMCLOCK_DIR)/shifted_arc.lib
	@if $(PYTHON) scripts/compare_model_arcs.py $(COMPACT_PNR_DIR)/views/$(DESIGN).$(FAST_PVT).lib $(SRAMCLOCK_DIR)/shifted_arc.lib \
			--limit $(MODEL_ARC_LIMIT) > $(SRAMCLOCK_DIR)/model_arcs_fault.log; then \
		cat $(SRAMCLOCK_DIR)/model_arcs_fault.log; echo "sramclock-model-arcs-fault: the shifted arc passed, but it must fail"; exit 1; fi
	grep -e 'fail: ch1_valid' -e 'MODEL ARCS' $(SRAMCLOCK_DIR)/model_arcs_fault.log
	@echo "sramclock-model-arcs-fault: the shifted arc was found"

# SRAM timing budget of release 1.7 against release 1.6's
# The chip keeps the high phase of clk between 18% and 72% of the period at
# every corner, so the read paths and the models' pulse widths must leave it.
SRAM_WINDOW := --low 18 --high 72
SRAMCLOCK_BUDGET_VIEWS = $(foreach corner,$(VIEW_CORNERS),--views-log $(SRAMCLOCK_PNR_DIR)/8_views_$(corner).log)
.PHONY: sramclock-sram-budget sramclock-sram-budget-fault
# Both layouts are timed with their views' parasitics, which are extracted as
# sign-off extracts, because the router's extraction leaves the read paths
# about 12 ps more room.
sram_budget_of = $(MAKE) --no-print-directory sram-budget ANALYSIS_DB=$(1)/7_final.odb ANALYSIS_DIR=$(2) \
	SLOW_SPEF=$(1)/views/$(DESIGN).$(SLOW_PVT).spef FAST_SPEF=$(1)/views/$(DESIGN).$(FAST_PVT).spef CORE_PERIOD=$(COMPACT_PERIOD)
sramclock-sram-budget: sramclock-finish sramclock-views compact-views
	$(call sram_budget_of,$(COMPACT_PNR_DIR),$(SRAMCLOCK_DIR)/analysis_1v6)
	$(call sram_budget_of,$(SRAMCLOCK_PNR_DIR),$(SRAMCLOCK_DIR)/analysis)
	$(PYTHON) scripts/compare_sram_budget.py $(SRAMCLOCK_DIR)/analysis_1v6/sram_budget_func.rpt \
		$(SRAMCLOCK_DIR)/analysis/sram_budget_func.rpt $(SRAM_WINDOW) $(SRAMCLOCK_BUDGET_VIEWS)

# Show that the comparison fails on a budget whose read paths allow 71.5% only
sramclock-sram-budget-fault:
	sed 's/can come [0-9.]* ns late/can come 2.150 ns late/' $(SRAMCLOCK_DIR)/analysis/sram_budget_func.rpt \
		> $(SRAMCLOCK_DIR)/narrow_budget.rpt
	@if $(PYTHON) scripts/compare_sram_budget.py $(SRAMCLOCK_DIR)/analysis_1v6/sram_budget_func.rpt $(SRAMCLOCK_DIR)/narrow_budget.rpt \
			$(SRAM_WINDOW) $(SRAMCLOCK_BUDGET_VIEWS) > $(SRAMCLOCK_DIR)/sram_budget_fault.log; then \
		echo "sramclock-sram-budget-fault: the narrow budget passed, but it must fail"; exit 1; fi
	grep -e 'fail:' -e 'SRAM BUDGET' $(SRAMCLOCK_DIR)/sram_budget_fault.log
	@echo "sramclock-sram-budget-fault: the narrow budget was found"

# Masks changed between release 1.6's GDS and release 1.7's
.PHONY: sramclock-masks
sramclock-masks: sramclock-finish
	$(PYTHON_EXE) scripts/compare_masks.py $(COMPACT_PNR_DIR)/7_final.gds $(SRAMCLOCK_PNR_DIR)/7_final.gds \
		--tech $(KLAYOUT_TECH) --out $(SRAMCLOCK_DIR)/masks.txt

# Own checks on the layout of release 1.7
SRAMCLOCK_CHECKS_ARGS := SCAN_NETLIST=$(SRAMCLOCK_PNR_DIR)/7_final.v SCAN_DIR=$(SRAMCLOCK_CHECKS_DIR)/scan \
	SCAN_SPARES=--leave-out-tied RESET_RTL="$(GRADE_RTL_FILES)" RESET_NETLIST=$(SRAMCLOCK_PNR_DIR)/7_final.v \
	RESET_DIR=$(SRAMCLOCK_CHECKS_DIR)/reset CLOCK_DB=$(SRAMCLOCK_PNR_DIR)/7_final.odb CLOCK_DIR=$(SRAMCLOCK_CHECKS_DIR)/clock \
	HOLD_DB=$(SRAMCLOCK_PNR_DIR)/7_final.odb HOLD_DIR=$(SRAMCLOCK_CHECKS_DIR)/hold VIEWS_LAYOUT=$(SRAMCLOCK_PNR_DIR) \
	CORE_PERIOD=$(COMPACT_PERIOD)
SRAMCLOCK_OWN_CHECKS := sramclock-check-floorplan sramclock-check-floorplan-fault check-scan check-reset check-reset-netlist \
	check-clock check-hold views-check views-check-fault
SRAMCLOCK_RELEASE_CHECKS := sramclock-lef-check-fault sramclock-pin-check sramclock-port-arrival sramclock-port-arrival-fault \
	sramclock-model-arcs sramclock-model-arcs-fault sramclock-sram-budget sramclock-sram-budget-fault sramclock-slew \
	sramclock-slew-late-fault sramclock-slew-fault sramclock-masks
.PHONY: sramclock-checks
sramclock-checks: sramclock-views
	@status=0; \
	for check in $(SRAMCLOCK_OWN_CHECKS); do \
		echo "sramclock-checks: $$check"; \
		$(MAKE) --no-print-directory $$check $(SRAMCLOCK_CHECKS_ARGS) || { echo "sramclock-checks: $$check FAILED"; status=1; }; \
	done; \
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(SRAMCLOCK_PNR_DIR)/7_final.v || status=1; \
	for check in $(SRAMCLOCK_RELEASE_CHECKS); do \
		echo "sramclock-checks: $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "sramclock-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# README picture of release 1.7's routed layout (committed, made by this rule)
.PHONY: sramclock-readme-picture
sramclock-readme-picture: $(SRAMCLOCK_PNR_DIR)/7_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SRAMCLOCK_PNR_DIR)/7_final.def PICTURE=doc/images/layout.png PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
