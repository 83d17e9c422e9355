# Release 1.8: core reset at the ring stations, metal-only on release 1.7

STATIONRESET_DIR ?= build/stationreset
STATIONRESET_SOURCE := $(STATIONRESET_DIR)/src
STATIONRESET_SYNTH_DIR := $(STATIONRESET_DIR)/synth
STATIONRESET_PNR_DIR := $(STATIONRESET_DIR)/pnr
STATIONRESET_RTL_PATCH ?= eco/stationreset_rtl.patch
STATIONRESET_FIX ?= flow/station_reset_fix.toml
STATIONRESET_RTL_FILES = $(addprefix $(STATIONRESET_SOURCE)/,$(RTL_FILES))
STATIONRESET_CASES := $(wildcard tests/cases/reset_station.*.hex)

.PHONY: stationreset-source stationreset-synth stationreset-cells stationreset-route stationreset-finish stationreset-views \
	stationreset-map stationreset-verify

# Patched sources
# Release 1.7's sources are release 1.5's, and release 1.8's patch comes on a
# copy of them with its own case.
stationreset-source: $(STATIONRESET_DIR)/source.stamp
$(STATIONRESET_DIR)/source.stamp: $(GRADE_DIR)/source.stamp $(wildcard $(STATIONRESET_RTL_PATCH)) $(STATIONRESET_CASES) \
		flow/stationreset.mk FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "STATIONRESET_RTL_PATCH=$(STATIONRESET_RTL_PATCH)"; } > $@.new
	@if cmp -s $@.new $@ && test -d $(STATIONRESET_SOURCE)/tests/cases; then rm $@.new; else \
		rm -rf $(STATIONRESET_SOURCE) && cp -r $(GRADE_SOURCE) $(STATIONRESET_SOURCE) && \
		for patch in $(STATIONRESET_RTL_PATCH); do \
			echo "stationreset-source: applying $$patch"; patch -p1 -s -d $(STATIONRESET_SOURCE) < $$patch || exit 1; done && \
		cp $(STATIONRESET_CASES) $(STATIONRESET_SOURCE)/tests/cases/ && \
		mv $@.new $@ && echo "stationreset-source: $(STATIONRESET_SOURCE) made"; fi

# Every target in the release's folder is made at release 1.6's period
# The stages time with the functional SDC, whose bound between the clocks
# already holds the core reset's path into the stations. The views add the
# release's own constraint on that path, so that the hand-off SDC carries it
# with its reason.
$(STATIONRESET_DIR)/%: CORE_PERIOD := $(COMPACT_PERIOD)
$(STATIONRESET_DIR)/%: export RELEASE_SDC := constraints/station_reset.sdc
$(STATIONRESET_PNR_DIR)/8_views.stamp: constraints/station_reset.sdc
STATIONRESET_MAKE = $(MAKE) --no-print-directory CORE_PERIOD=$(COMPACT_PERIOD)

# Synthesis of the patched RTL, with release 1.6's settings
# It is the reference of the equivalence check; the layout takes no cell of it.
stationreset-synth: $(STATIONRESET_SYNTH_DIR)/$(DESIGN).v
ifneq ($(SYNTH_DIR),$(STATIONRESET_SYNTH_DIR))
$(STATIONRESET_SYNTH_DIR)/$(DESIGN).v: $(STATIONRESET_DIR)/source.stamp $(CELL_VIEWS)
	$(STATIONRESET_MAKE) SYNTH_DIR=$(STATIONRESET_SYNTH_DIR) RTL_FILES="$(STATIONRESET_RTL_FILES)" $(STATIONRESET_SYNTH_DIR)/$(DESIGN).v
endif

# Connections of the fix, checked against release 1.7's spare map
STATIONRESET_FIX_ARGS = --fix $(STATIONRESET_FIX) --map $(SRAMCLOCK_MAP) $(SPARE_LEFS)
stationreset-cells: $(STATIONRESET_PNR_DIR)/fix.tcl
$(STATIONRESET_PNR_DIR)/fix.tcl: $(STATIONRESET_FIX) $(SRAMCLOCK_MAP) flow/metal_fix.py flow/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/metal_fix.py tcl $(STATIONRESET_FIX_ARGS) --out $@

# Spares connected and the changed nets routed, on release 1.7's final layout
stationreset-route: sramclock-finish
	$(STATIONRESET_MAKE) $(STATIONRESET_PNR_DIR)/6_metal.odb
$(STATIONRESET_PNR_DIR)/6_metal.stamp: $(SRAMCLOCK_PNR_DIR)/7_final.odb $(STATIONRESET_PNR_DIR)/fix.tcl flow/metal_eco.tcl \
		flow/incremental_eco.tcl $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(STATIONRESET_PNR_DIR)/6_metal.odb: $(STATIONRESET_PNR_DIR)/6_metal.stamp
	METAL_FIX=$(STATIONRESET_PNR_DIR)/fix.tcl STAGE_IN=$(SRAMCLOCK_PNR_DIR)/7_final.odb STAGE_OUT=$(STATIONRESET_PNR_DIR)/6_metal \
		$(PNR) flow/metal_eco.tcl 2>&1 | tee $(STATIONRESET_PNR_DIR)/6_metal.log
	@grep -E '^metal_eco: |^reroute: |^figure' $(STATIONRESET_PNR_DIR)/6_metal.log

# Netlists, GDS and picture of release 1.8
# The rows are full since release 1.7, so the fill step of the finish stage
# places nothing.
stationreset-finish: stationreset-route
	$(STATIONRESET_MAKE) $(STATIONRESET_PNR_DIR)/7_final.odb
$(STATIONRESET_PNR_DIR)/7_final.stamp: $(STATIONRESET_PNR_DIR)/6_metal.odb flow/finish.tcl flow/gds_merge.py flow/picture.tcl \
		$(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(STATIONRESET_PNR_DIR)/7_final.odb: $(STATIONRESET_PNR_DIR)/7_final.stamp
	STAGE_IN=$(STATIONRESET_PNR_DIR)/6_metal.odb STAGE_OUT=$(STATIONRESET_PNR_DIR)/7_final $(PNR) flow/finish.tcl 2>&1 \
		| tee $(STATIONRESET_PNR_DIR)/7_final.log
	$(PYTHON_EXE) flow/gds_merge.py --def $(STATIONRESET_PNR_DIR)/7_final.def --tech $(KLAYOUT_TECH) \
		--lef $(abspath $(TECH_LEF)) --lef $(abspath $(CELL_LEF)) --lef $(abspath $(SRAM_LEF)) \
		--gds $(CELL_GDS) --gds $(SRAM_GDS) --out $(STATIONRESET_PNR_DIR)/7_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(STATIONRESET_PNR_DIR)/7_final.def PICTURE=$(STATIONRESET_PNR_DIR)/7_final.png \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(STATIONRESET_PNR_DIR)/7_final.v

# Views of release 1.8 and the spare map with the used spares beside them
stationreset-views: stationreset-finish
	$(STATIONRESET_MAKE) views VIEWS_LAYOUT=$(STATIONRESET_PNR_DIR)
	$(MAKE) --no-print-directory stationreset-map

STATIONRESET_MAP := $(STATIONRESET_PNR_DIR)/views/$(DESIGN).spares.csv
stationreset-map: $(STATIONRESET_MAP)
$(STATIONRESET_MAP): $(STATIONRESET_PNR_DIR)/7_final.odb $(STATIONRESET_FIX) $(SRAMCLOCK_MAP) flow/metal_fix.py
	@mkdir -p $(@D)
	$(PYTHON) flow/metal_fix.py map $(STATIONRESET_FIX_ARGS) --out $@

# Sign-off configuration's own checks, for continuous integration
stationreset-verify: $(STATIONRESET_DIR)/source.stamp
	signoff run signoff/$(DESIGN)_stationreset.toml --only lock,design,bench --out $(SIGNOFF_DIR)/stationreset_verify

# Floorplan, outline, scan and spare targets of release 1.8
STATIONRESET_FLOORPLAN_CHECK = $(COMPACT_OUTLINE_CHECK) --def $(STATIONRESET_PNR_DIR)/7_final.def --spare-plan $(SPARE_PLAN) \
	--spare-anchors $(COMPACT_PNR_DIR)/3_detail_place.def
.PHONY: stationreset-check-floorplan stationreset-check-floorplan-fault
stationreset-check-floorplan: $(STATIONRESET_MAP)
	$(STATIONRESET_FLOORPLAN_CHECK) --spare-map $(STATIONRESET_MAP)

# Show that the floorplan check fails on a spare map with a group missing
stationreset-check-floorplan-fault: $(STATIONRESET_MAP)
	grep -v ',ring_lane0,' $(STATIONRESET_MAP) > $(STATIONRESET_DIR)/map_without_group.csv
	@if $(STATIONRESET_FLOORPLAN_CHECK) --spare-map $(STATIONRESET_DIR)/map_without_group.csv \
			> $(STATIONRESET_DIR)/check_floorplan_fault.log; then \
		echo "stationreset-check-floorplan-fault: the map without group ring_lane0 passed, but it must fail"; exit 1; fi
	grep 'spare counts: FAIL' $(STATIONRESET_DIR)/check_floorplan_fault.log
	@echo "stationreset-check-floorplan-fault: the missing group was found"

# Abstract of release 1.8 against release 1.7's, shape for shape
.PHONY: stationreset-lef-check stationreset-lef-check-fault
stationreset-lef-check: stationreset-views sramclock-views
	$(PYTHON) scripts/compare_lef.py $(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).lef $(STATIONRESET_PNR_DIR)/views/$(DESIGN).lef

# Show that the comparison fails on an abstract with one pin moved
stationreset-lef-check-fault: stationreset-lef-check
	awk '/^  PIN / && !moved { pin = 1 } pin && /RECT/ && !moved { $$2 = $$2 + 1; moved = 1 } { print }' \
		$(STATIONRESET_PNR_DIR)/views/$(DESIGN).lef > $(STATIONRESET_DIR)/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef.py $(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).lef $(STATIONRESET_DIR)/moved_pin.lef \
			> $(STATIONRESET_DIR)/lef_check_fault.log; then \
		cat $(STATIONRESET_DIR)/lef_check_fault.log; echo "stationreset-lef-check-fault: the moved pin passed, but it must fail"; exit 1; fi
	grep 'compare_lef: fault:' $(STATIONRESET_DIR)/lef_check_fault.log
	@echo "stationreset-lef-check-fault: the moved pin was found"

# Abstract of release 1.8 against release 1.5's ports, edges and pin order
.PHONY: stationreset-pin-check
stationreset-pin-check: stationreset-views grade-views
	$(PYTHON) scripts/compare_pin_sides.py $(GRADE_PNR_DIR)/views/$(DESIGN).lef $(STATIONRESET_PNR_DIR)/views/$(DESIGN).lef

# Views' parasitics of release 1.8 against the sign-off command's, per corner
STATIONRESET_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/$(DESIGN)_stationreset
.PHONY: stationreset-spef-check
stationreset-spef-check:
	@status=0; \
	for pvt in $(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT); do \
		$(PYTHON) scripts/compare_spef.py $(STATIONRESET_SIGNOFF_DIR)/parasitics/$$pvt.spef \
			$(STATIONRESET_PNR_DIR)/views/$(DESIGN).$$pvt.spef | tail -2 || status=1; \
	done; \
	exit $$status

# Mean clock arrival at the port registers, release 1.8 against release 1.7
STATIONRESET_PORT_ARRIVAL = PORT_ARRIVAL_DIR=$(STATIONRESET_DIR)/port_arrival \
	PORT_ARRIVAL_LAYOUTS="sramclock:$(SRAMCLOCK_PNR_DIR) stationreset:$(STATIONRESET_PNR_DIR)" PORT_ARRIVAL_RELEASES="1.7 1.8" \
	PORT_ARRIVAL_VIEWS=stationreset-views
.PHONY: stationreset-port-arrival stationreset-port-arrival-fault
stationreset-port-arrival: stationreset-views sramclock-views
	$(MAKE) --no-print-directory power-port-arrival $(STATIONRESET_PORT_ARRIVAL)
stationreset-port-arrival-fault:
	$(MAKE) --no-print-directory power-port-arrival-fault $(STATIONRESET_PORT_ARRIVAL)

# Timing models of release 1.8 against release 1.7's, arc by arc
# Each delay and constraint may move by 50 ps at most at every corner.
.PHONY: stationreset-model-arcs stationreset-model-arcs-fault
stationreset-model-arcs: stationreset-views sramclock-views
	@status=0; \
	for pvt in $(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT); do \
		echo "stationreset-model-arcs: $$pvt"; \
		$(PYTHON) scripts/compare_model_arcs.py $(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).$$pvt.lib \
			$(STATIONRESET_PNR_DIR)/views/$(DESIGN).$$pvt.lib --limit $(MODEL_ARC_LIMIT) || status=1; \
	done; \
	exit $$status

# Show that the comparison fails on a model with one port arc 60 ps later
stationreset-model-arcs-fault: stationreset-views sramclock-views
	$(PYTHON) tests/cases/shift_model_arc.py --pin ch1_valid --type setup_rising --shift 0.06 \
		$(STATIONRESET_PNR_DIR)/views/$(DESIGN).$(FAST_PVT).lib $(STATIONRESET_DIR)/shifted_arc.lib
	@if $(PYTHON) scripts/compare_model_arcs.py $(SRAMCLOCK_PNR_DIR)/views/$(DESIGN).$(FAST_PVT).lib \
			$(STATIONRESET_DIR)/shifted_arc.lib --limit $(MODEL_ARC_LIMIT) > $(STATIONRESET_DIR)/model_arcs_fault.log; then \
		cat $(STATIONRESET_DIR)/model_arcs_fault.log; echo "stationreset-model-arcs-fault: the shifted arc passed, but it must fail"; exit 1; fi
	grep -e 'fail: ch1_valid' -e 'MODEL ARCS' $(STATIONRESET_DIR)/model_arcs_fault.log
	@echo "stationreset-model-arcs-fault: the shifted arc was found"

# SRAM timing budget of release 1.8 against release 1.7's, in the same window
STATIONRESET_BUDGET_VIEWS = $(foreach corner,$(VIEW_CORNERS),--views-log $(STATIONRESET_PNR_DIR)/8_views_$(corner).log)
.PHONY: stationreset-sram-budget
stationreset-sram-budget: stationreset-views sramclock-views
	$(call sram_budget_of,$(SRAMCLOCK_PNR_DIR),$(STATIONRESET_DIR)/analysis_1v7)
	$(call sram_budget_of,$(STATIONRESET_PNR_DIR),$(STATIONRESET_DIR)/analysis)
	$(PYTHON) scripts/compare_sram_budget.py $(STATIONRESET_DIR)/analysis_1v7/sram_budget_func.rpt \
		$(STATIONRESET_DIR)/analysis/sram_budget_func.rpt $(SRAM_WINDOW) $(STATIONRESET_BUDGET_VIEWS)

# SRAM clock pins of release 1.8, held to release 1.7's limit
STATIONRESET_CHECKS_DIR := $(STATIONRESET_DIR)/checks
.PHONY: stationreset-slew
stationreset-slew:
	@mkdir -p $(STATIONRESET_CHECKS_DIR)
	$(call sram_clock_slew,$(STATIONRESET_PNR_DIR)/7_final.odb,$(STATIONRESET_SIGNOFF_DIR)/parasitics/,typical,$(SRAM_CLOCK_LIMIT_PS),$(STATIONRESET_CHECKS_DIR)/release_1v8)

# Core reset window at the stations, at most 15 ns at ss on sign-off's parasitics
# A station answers ERROR at every ring_clk edge that comes at least the
# window after rst_n falls. The window is also measured at tt and ff, within
# the ring period.
STATION_RESET_LIMIT_NS := 15
station_reset_inputs = STATION_RESET_CORNER=$(1) STATION_RESET_DB=$(STATIONRESET_PNR_DIR)/7_final.odb \
	STATION_RESET_SPEF=$(STATIONRESET_SIGNOFF_DIR)/parasitics/$($(shell echo $(1) | tr a-z A-Z)_PVT).spef
station_reset_window = $(call station_reset_inputs,$(1)) STATION_RESET_LIMIT_NS=$(2) STATION_RESET_REPORT=$(3)_$(1).csv \
	$(PNR) scripts/station_reset_window.tcl 2>&1 | tee $(3)_$(1).log | grep -e '^station_reset_window' -e '^STATION RESET'
.PHONY: stationreset-window stationreset-window-fault
stationreset-window:
	@mkdir -p $(STATIONRESET_CHECKS_DIR)
	$(call station_reset_window,slow,$(STATION_RESET_LIMIT_NS),$(STATIONRESET_CHECKS_DIR)/window)
	$(call station_reset_window,typical,50,$(STATIONRESET_CHECKS_DIR)/window)
	$(call station_reset_window,fast,50,$(STATIONRESET_CHECKS_DIR)/window)

# Show that the check fails on a window over its limit
# The limit is cut to 5 ns, below every station's window at ss.
stationreset-window-fault:
	@mkdir -p $(STATIONRESET_CHECKS_DIR)
	@if $(call station_reset_window,slow,5,$(STATIONRESET_CHECKS_DIR)/window_fault); then \
		echo "stationreset-window-fault: the 5 ns limit passed, but it must fail"; exit 1; fi
	@grep -q '^STATION RESET WINDOW FAIL' $(STATIONRESET_CHECKS_DIR)/window_fault_slow.log
	@echo "stationreset-window-fault: the windows over 5 ns were found"

# Order of the clear at each station's answer and word registers, at ss and ff
# An OK answer must never leave without its word when the clear meets the
# byte-3 edge, so the clear must reach the answer first by a margin that
# covers a 5% derate on both paths after the synchronizer.
STATION_RESET_DERATE := 0.05
station_reset_order = $(call station_reset_inputs,$(1)) STATION_RESET_DERATE=$(2) STATION_RESET_DIR=$(STATIONRESET_CHECKS_DIR) \
	$(PNR) scripts/station_reset_order.tcl 2>&1 | tee $(3)_$(1).log | grep -e '^station_reset_order' -e '^STATION RESET'
.PHONY: stationreset-order stationreset-order-fault
stationreset-order:
	@mkdir -p $(STATIONRESET_CHECKS_DIR)
	$(call station_reset_order,slow,$(STATION_RESET_DERATE),$(STATIONRESET_CHECKS_DIR)/order)
	$(call station_reset_order,fast,$(STATION_RESET_DERATE),$(STATIONRESET_CHECKS_DIR)/order)

# Show that the check fails when the margin must cover a 50% derate
stationreset-order-fault:
	@mkdir -p $(STATIONRESET_CHECKS_DIR)
	@if $(call station_reset_order,slow,0.5,$(STATIONRESET_CHECKS_DIR)/order_fault); then \
		echo "stationreset-order-fault: the 50% derate passed, but it must fail"; exit 1; fi
	@grep -q '^STATION RESET ORDER FAIL' $(STATIONRESET_CHECKS_DIR)/order_fault_slow.log
	@echo "stationreset-order-fault: the margins under a 50% derate were found"

# Masks changed between release 1.7's GDS and release 1.8's
.PHONY: stationreset-masks
stationreset-masks: stationreset-finish
	$(PYTHON_EXE) scripts/compare_masks.py $(SRAMCLOCK_PNR_DIR)/7_final.gds $(STATIONRESET_PNR_DIR)/7_final.gds \
		--tech $(KLAYOUT_TECH) --out $(STATIONRESET_DIR)/masks.txt

# Own checks on the layout of release 1.8
STATIONRESET_CHECKS_ARGS := SCAN_NETLIST=$(STATIONRESET_PNR_DIR)/7_final.v SCAN_DIR=$(STATIONRESET_CHECKS_DIR)/scan \
	SCAN_SPARES=--leave-out-tied RESET_RTL="$(STATIONRESET_RTL_FILES)" RESET_NETLIST=$(STATIONRESET_PNR_DIR)/7_final.v \
	RESET_DIR=$(STATIONRESET_CHECKS_DIR)/reset CLOCK_DB=$(STATIONRESET_PNR_DIR)/7_final.odb \
	CLOCK_DIR=$(STATIONRESET_CHECKS_DIR)/clock HOLD_DB=$(STATIONRESET_PNR_DIR)/7_final.odb \
	HOLD_DIR=$(STATIONRESET_CHECKS_DIR)/hold VIEWS_LAYOUT=$(STATIONRESET_PNR_DIR) CORE_PERIOD=$(COMPACT_PERIOD)
STATIONRESET_OWN_CHECKS := stationreset-check-floorplan stationreset-check-floorplan-fault check-scan check-reset \
	check-reset-netlist check-clock check-hold views-check views-check-fault
STATIONRESET_RELEASE_CHECKS := stationreset-lef-check-fault stationreset-pin-check stationreset-port-arrival \
	stationreset-port-arrival-fault stationreset-model-arcs stationreset-model-arcs-fault stationreset-sram-budget \
	stationreset-slew stationreset-window stationreset-window-fault stationreset-order stationreset-order-fault \
	stationreset-masks
.PHONY: stationreset-checks
stationreset-checks: stationreset-views
	@status=0; \
	for check in $(STATIONRESET_OWN_CHECKS); do \
		echo "stationreset-checks: $$check"; \
		$(MAKE) --no-print-directory $$check $(STATIONRESET_CHECKS_ARGS) || { echo "stationreset-checks: $$check FAILED"; status=1; }; \
	done; \
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(STATIONRESET_PNR_DIR)/7_final.v || status=1; \
	for check in $(STATIONRESET_RELEASE_CHECKS); do \
		echo "stationreset-checks: $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "stationreset-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# README picture of release 1.8's routed layout (committed, made by this rule)
.PHONY: stationreset-readme-picture
stationreset-readme-picture: $(STATIONRESET_PNR_DIR)/7_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(STATIONRESET_PNR_DIR)/7_final.def PICTURE=doc/images/layout.png PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
