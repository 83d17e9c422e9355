# Releases 1.8 to 1.10: core reset at the ring stations, metal-only on each grade

# Shared by the three releases
# Each patches release 1.5's sources, whose RTL is release 1.4's too, and
# carries the cases of the reset at the stations.
STATIONRESET_RTL_PATCH ?= eco/stationreset_rtl.patch
STATION_RESET_CASES := $(wildcard tests/cases/reset_station*.hex)
STATION_RESET_SDC := constraints/station_reset.sdc
STATION_RESET_GATES := flow/station_reset_gates.toml

# Core reset window at the stations, at most 15 ns at ss on sign-off's parasitics
# A station answers ERROR at every ring_clk edge that comes at least the
# window after rst_n falls. The window is also measured at tt and ff, within
# the ring period.
STATION_RESET_LIMIT_NS := 15
station_reset_inputs = STATION_RESET_CORNER=$(2) STATION_RESET_DB=$($(1)_PNR_DIR)/7_final.odb \
	STATION_RESET_SPEF=$($(1)_SIGNOFF_DIR)/parasitics/$($(shell echo $(2) | tr a-z A-Z)_PVT).spef
station_reset_window = $(call station_reset_inputs,$(1),$(2)) STATION_RESET_LIMIT_NS=$(3) STATION_RESET_REPORT=$(4)_$(2).csv \
	$(PNR) scripts/station_reset_window.tcl 2>&1 | tee $(4)_$(2).log | grep -e '^station_reset_window' -e '^STATION RESET'

# Order of the clear at each station's answer and word registers, at ss and ff
# An OK answer must never leave without its word when the clear meets the
# byte-3 edge, so the clear must reach the answer first by a margin that
# covers a 5% derate on both paths after the synchronizer.
STATION_RESET_DERATE := 0.05
station_reset_order = $(call station_reset_inputs,$(1),$(2)) STATION_RESET_DERATE=$(3) STATION_RESET_DIR=$($(1)_CHECKS_DIR) \
	$(PNR) scripts/station_reset_order.tcl 2>&1 | tee $(4)_$(2).log | grep -e '^station_reset_order' -e '^STATION RESET'

# Rules of one release
# Arguments: the release's variable prefix and target name, the prefix and
# target name of the release whose routed database it changes, and the
# numbers of both releases. The release's folder, period, fix, floorplan
# check and further checks are set ahead of the call.
define station_reset_release
$(1)_SOURCE := $$($(1)_DIR)/src
$(1)_SYNTH_DIR := $$($(1)_DIR)/synth
$(1)_PNR_DIR := $$($(1)_DIR)/pnr
$(1)_CHECKS_DIR := $$($(1)_DIR)/checks
$(1)_SIGNOFF_DIR ?= $$(SIGNOFF_DIR)/$$(DESIGN)_$(2)
$(1)_RTL_PATCH ?= $$(STATIONRESET_RTL_PATCH)
$(1)_RTL_FILES = $$(addprefix $$($(1)_SOURCE)/,$$(RTL_FILES))
$(1)_MAP := $$($(1)_PNR_DIR)/views/$$(DESIGN).spares.csv
$(1)_MAKE = $$(MAKE) --no-print-directory CORE_PERIOD=$$($(1)_PERIOD)

.PHONY: $(2)-source $(2)-synth $(2)-cells $(2)-route $(2)-finish $(2)-views $(2)-map $(2)-verify

# Patched sources with the cases of the reset at the stations
$(2)-source: $$($(1)_DIR)/source.stamp
$$($(1)_DIR)/source.stamp: $$(GRADE_DIR)/source.stamp $$(wildcard $$($(1)_RTL_PATCH)) $$(STATION_RESET_CASES) \
		flow/stationreset.mk FORCE
	@mkdir -p $$(@D)
	@{ md5sum $$(filter-out FORCE,$$^); echo "$(1)_RTL_PATCH=$$($(1)_RTL_PATCH)"; } > $$@.new
	@if cmp -s $$@.new $$@ && test -d $$($(1)_SOURCE)/tests/cases; then rm $$@.new; else \
		rm -rf $$($(1)_SOURCE) && cp -r $$(GRADE_SOURCE) $$($(1)_SOURCE) && \
		for patch in $$($(1)_RTL_PATCH); do \
			echo "$(2)-source: applying $$$$patch"; patch -p1 -s -d $$($(1)_SOURCE) < $$$$patch || exit 1; done && \
		cp $$(STATION_RESET_CASES) $$($(1)_SOURCE)/tests/cases/ && \
		mv $$@.new $$@ && echo "$(2)-source: $$($(1)_SOURCE) made"; fi

# Every target in the release's folder is made at the grade's period
# The stages time with the functional SDC, whose bound between the clocks
# already holds the core reset's path into the stations. The views add the
# release's own constraint on that path, so that the hand-off SDC carries it
# with its reason.
$$($(1)_DIR)/%: CORE_PERIOD := $$($(1)_PERIOD)
$$($(1)_DIR)/%: export RELEASE_SDC := $$(STATION_RESET_SDC)
$$($(1)_PNR_DIR)/8_views.stamp: $$(STATION_RESET_SDC)

# Synthesis of the patched RTL at the grade's period
# It is the reference of the equivalence check; the layout takes no cell of it.
$(2)-synth: $$($(1)_SYNTH_DIR)/$$(DESIGN).v
ifneq ($$(SYNTH_DIR),$$($(1)_SYNTH_DIR))
$$($(1)_SYNTH_DIR)/$$(DESIGN).v: $$($(1)_DIR)/source.stamp $$(CELL_VIEWS)
	$$($(1)_MAKE) SYNTH_DIR=$$($(1)_SYNTH_DIR) RTL_FILES="$$($(1)_RTL_FILES)" $$($(1)_SYNTH_DIR)/$$(DESIGN).v
endif

# Connections of the fix, checked against the spare map of release $(5)
$(1)_FIX_ARGS = --fix $$($(1)_FIX) --map $$($(3)_MAP) $$(SPARE_LEFS)
$(2)-cells: $$($(1)_PNR_DIR)/fix.tcl
$$($(1)_PNR_DIR)/fix.tcl: $$($(1)_FIX) $$(STATION_RESET_GATES) $$($(3)_MAP) flow/metal_fix.py flow/spare_plan.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/metal_fix.py tcl $$($(1)_FIX_ARGS) --out $$@

# Spares connected and the changed nets routed, on release $(5)'s final layout
$(2)-route: $(4)-finish
	$$($(1)_MAKE) $$($(1)_PNR_DIR)/6_metal.odb
$$($(1)_PNR_DIR)/6_metal.stamp: $$($(3)_PNR_DIR)/7_final.odb $$($(1)_PNR_DIR)/fix.tcl flow/metal_eco.tcl \
		flow/incremental_eco.tcl $$(LATE_SCRIPTS) FORCE
	$$(late_stamp)
$$($(1)_PNR_DIR)/6_metal.odb: $$($(1)_PNR_DIR)/6_metal.stamp
	METAL_FIX=$$($(1)_PNR_DIR)/fix.tcl STAGE_IN=$$($(3)_PNR_DIR)/7_final.odb STAGE_OUT=$$($(1)_PNR_DIR)/6_metal \
		$$(PNR) flow/metal_eco.tcl 2>&1 | tee $$($(1)_PNR_DIR)/6_metal.log
	@grep -E '^metal_eco: |^reroute: |^figure' $$($(1)_PNR_DIR)/6_metal.log

# Netlists, GDS and picture
# Release $(5)'s rows are filled already, so the fill step of the finish stage
# places nothing.
$(2)-finish: $(2)-route
	$$($(1)_MAKE) $$($(1)_PNR_DIR)/7_final.odb
$$($(1)_PNR_DIR)/7_final.stamp: $$($(1)_PNR_DIR)/6_metal.odb flow/finish.tcl flow/gds_merge.py flow/picture.tcl \
		$$(LATE_SCRIPTS) FORCE
	$$(late_stamp)
$$($(1)_PNR_DIR)/7_final.odb: $$($(1)_PNR_DIR)/7_final.stamp
	STAGE_IN=$$($(1)_PNR_DIR)/6_metal.odb STAGE_OUT=$$($(1)_PNR_DIR)/7_final $$(PNR) flow/finish.tcl 2>&1 \
		| tee $$($(1)_PNR_DIR)/7_final.log
	$$(PYTHON_EXE) flow/gds_merge.py --def $$($(1)_PNR_DIR)/7_final.def --tech $$(KLAYOUT_TECH) \
		--lef $$(abspath $$(TECH_LEF)) --lef $$(abspath $$(CELL_LEF)) --lef $$(abspath $$(SRAM_LEF)) \
		--gds $$(CELL_GDS) --gds $$(SRAM_GDS) --out $$($(1)_PNR_DIR)/7_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_PNR_DIR)/7_final.def PICTURE=$$($(1)_PNR_DIR)/7_final.png \
		openroad -no_init -no_splash -threads $$(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
	$$(PYTHON) scripts/check_cells.py --macro $$(SRAM_NAME) $$($(1)_PNR_DIR)/7_final.v

# Views and the spare map with the used spares beside them
$(2)-views: $(2)-finish
	$$($(1)_MAKE) views VIEWS_LAYOUT=$$($(1)_PNR_DIR)
	$$(MAKE) --no-print-directory $(2)-map

$(2)-map: $$($(1)_MAP)
$$($(1)_MAP): $$($(1)_PNR_DIR)/7_final.odb $$($(1)_FIX) $$(STATION_RESET_GATES) $$($(3)_MAP) flow/metal_fix.py
	@mkdir -p $$(@D)
	$$(PYTHON) flow/metal_fix.py map $$($(1)_FIX_ARGS) --out $$@

# Sign-off configuration's own checks, for continuous integration
$(2)-verify: $$($(1)_DIR)/source.stamp
	signoff run signoff/$$(DESIGN)_$(2).toml --only lock,design,bench --out $$(SIGNOFF_DIR)/$(2)_verify

# Floorplan, outline, scan and spare targets
.PHONY: $(2)-check-floorplan $(2)-check-floorplan-fault
$(2)-check-floorplan: $$($(1)_MAP)
	$$($(1)_FLOORPLAN_CHECK) --spare-map $$($(1)_MAP)

# Show that the floorplan check fails on a spare map with a group missing
$(2)-check-floorplan-fault: $$($(1)_MAP)
	grep -v ',ring_lane0,' $$($(1)_MAP) > $$($(1)_DIR)/map_without_group.csv
	@if $$($(1)_FLOORPLAN_CHECK) --spare-map $$($(1)_DIR)/map_without_group.csv \
			> $$($(1)_DIR)/check_floorplan_fault.log; then \
		echo "$(2)-check-floorplan-fault: the map without group ring_lane0 passed, but it must fail"; exit 1; fi
	grep 'spare counts: FAIL' $$($(1)_DIR)/check_floorplan_fault.log
	@echo "$(2)-check-floorplan-fault: the missing group was found"

# Abstract against release $(5)'s, shape for shape
.PHONY: $(2)-lef-check $(2)-lef-check-fault
$(2)-lef-check: $(2)-views $(4)-views
	$$(PYTHON) scripts/compare_lef.py $$($(3)_PNR_DIR)/views/$$(DESIGN).lef $$($(1)_PNR_DIR)/views/$$(DESIGN).lef

# Show that the comparison fails on an abstract with one pin moved
$(2)-lef-check-fault: $(2)-lef-check
	awk '/^  PIN / && !moved { pin = 1 } pin && /RECT/ && !moved { $$$$2 = $$$$2 + 1; moved = 1 } { print }' \
		$$($(1)_PNR_DIR)/views/$$(DESIGN).lef > $$($(1)_DIR)/moved_pin.lef
	@if $$(PYTHON) scripts/compare_lef.py $$($(3)_PNR_DIR)/views/$$(DESIGN).lef $$($(1)_DIR)/moved_pin.lef \
			> $$($(1)_DIR)/lef_check_fault.log; then \
		cat $$($(1)_DIR)/lef_check_fault.log; echo "$(2)-lef-check-fault: the moved pin passed, but it must fail"; exit 1; fi
	grep 'compare_lef: fault:' $$($(1)_DIR)/lef_check_fault.log
	@echo "$(2)-lef-check-fault: the moved pin was found"

# Views' parasitics against the sign-off command's, per corner
.PHONY: $(2)-spef-check
$(2)-spef-check:
	@status=0; \
	for pvt in $$(SLOW_PVT) $$(TYPICAL_PVT) $$(FAST_PVT); do \
		$$(PYTHON) scripts/compare_spef.py $$($(1)_SIGNOFF_DIR)/parasitics/$$$$pvt.spef \
			$$($(1)_PNR_DIR)/views/$$(DESIGN).$$$$pvt.spef | tail -2 || status=1; \
	done; \
	exit $$$$status

# Mean clock arrival at the port registers against release $(5)
$(1)_PORT_ARRIVAL = PORT_ARRIVAL_DIR=$$($(1)_DIR)/port_arrival \
	PORT_ARRIVAL_LAYOUTS="$(4):$$($(3)_PNR_DIR) $(2):$$($(1)_PNR_DIR)" PORT_ARRIVAL_RELEASES="$(5) $(6)" \
	PORT_ARRIVAL_VIEWS=$(2)-views
.PHONY: $(2)-port-arrival $(2)-port-arrival-fault
$(2)-port-arrival: $(2)-views $(4)-views
	$$(MAKE) --no-print-directory power-port-arrival $$($(1)_PORT_ARRIVAL)
$(2)-port-arrival-fault:
	$$(MAKE) --no-print-directory power-port-arrival-fault $$($(1)_PORT_ARRIVAL)

# Timing models against release $(5)'s, arc by arc
# Each delay and constraint may move by 50 ps at most at every corner.
.PHONY: $(2)-model-arcs $(2)-model-arcs-fault
$(2)-model-arcs: $(2)-views $(4)-views
	@status=0; \
	for pvt in $$(SLOW_PVT) $$(TYPICAL_PVT) $$(FAST_PVT); do \
		echo "$(2)-model-arcs: $$$$pvt"; \
		$$(PYTHON) scripts/compare_model_arcs.py $$($(3)_PNR_DIR)/views/$$(DESIGN).$$$$pvt.lib \
			$$($(1)_PNR_DIR)/views/$$(DESIGN).$$$$pvt.lib --limit $$(MODEL_ARC_LIMIT) || status=1; \
	done; \
	exit $$$$status

# Show that the comparison fails on a model with one port arc 60 ps later
$(2)-model-arcs-fault: $(2)-views $(4)-views
	$$(PYTHON) tests/cases/shift_model_arc.py --pin ch1_valid --type setup_rising --shift 0.06 \
		$$($(1)_PNR_DIR)/views/$$(DESIGN).$$(FAST_PVT).lib $$($(1)_DIR)/shifted_arc.lib
	@if $$(PYTHON) scripts/compare_model_arcs.py $$($(3)_PNR_DIR)/views/$$(DESIGN).$$(FAST_PVT).lib \
			$$($(1)_DIR)/shifted_arc.lib --limit $$(MODEL_ARC_LIMIT) > $$($(1)_DIR)/model_arcs_fault.log; then \
		cat $$($(1)_DIR)/model_arcs_fault.log; echo "$(2)-model-arcs-fault: the shifted arc passed, but it must fail"; exit 1; fi
	grep -e 'fail: ch1_valid' -e 'MODEL ARCS' $$($(1)_DIR)/model_arcs_fault.log
	@echo "$(2)-model-arcs-fault: the shifted arc was found"

# Core reset window at the stations
.PHONY: $(2)-window $(2)-window-fault
$(2)-window:
	@mkdir -p $$($(1)_CHECKS_DIR)
	$$(call station_reset_window,$(1),slow,$$(STATION_RESET_LIMIT_NS),$$($(1)_CHECKS_DIR)/window)
	$$(call station_reset_window,$(1),typical,50,$$($(1)_CHECKS_DIR)/window)
	$$(call station_reset_window,$(1),fast,50,$$($(1)_CHECKS_DIR)/window)

# Show that the check fails on a window over its limit
# The limit is cut to 5 ns, below every station's window at ss.
$(2)-window-fault:
	@mkdir -p $$($(1)_CHECKS_DIR)
	@if $$(call station_reset_window,$(1),slow,5,$$($(1)_CHECKS_DIR)/window_fault); then \
		echo "$(2)-window-fault: the 5 ns limit passed, but it must fail"; exit 1; fi
	@grep -q '^STATION RESET WINDOW FAIL' $$($(1)_CHECKS_DIR)/window_fault_slow.log
	@echo "$(2)-window-fault: the windows over 5 ns were found"

# Order of the clear at the answer and word registers
.PHONY: $(2)-order $(2)-order-fault
$(2)-order:
	@mkdir -p $$($(1)_CHECKS_DIR)
	$$(call station_reset_order,$(1),slow,$$(STATION_RESET_DERATE),$$($(1)_CHECKS_DIR)/order)
	$$(call station_reset_order,$(1),fast,$$(STATION_RESET_DERATE),$$($(1)_CHECKS_DIR)/order)

# Show that the check fails when the margin must cover a 50% derate
$(2)-order-fault:
	@mkdir -p $$($(1)_CHECKS_DIR)
	@if $$(call station_reset_order,$(1),slow,0.5,$$($(1)_CHECKS_DIR)/order_fault); then \
		echo "$(2)-order-fault: the 50% derate passed, but it must fail"; exit 1; fi
	@grep -q '^STATION RESET ORDER FAIL' $$($(1)_CHECKS_DIR)/order_fault_slow.log
	@echo "$(2)-order-fault: the margins under a 50% derate were found"

# Masks changed between release $(5)'s GDS and this release's
.PHONY: $(2)-masks
$(2)-masks: $(2)-finish
	$$(PYTHON_EXE) scripts/compare_masks.py $$($(3)_PNR_DIR)/7_final.gds $$($(1)_PNR_DIR)/7_final.gds \
		--tech $$(KLAYOUT_TECH) --out $$($(1)_DIR)/masks.txt

# Own checks on the layout
$(1)_CHECKS_ARGS := SCAN_NETLIST=$$($(1)_PNR_DIR)/7_final.v SCAN_DIR=$$($(1)_CHECKS_DIR)/scan \
	SCAN_SPARES=--leave-out-tied RESET_RTL="$$($(1)_RTL_FILES)" RESET_NETLIST=$$($(1)_PNR_DIR)/7_final.v \
	RESET_DIR=$$($(1)_CHECKS_DIR)/reset CLOCK_DB=$$($(1)_PNR_DIR)/7_final.odb \
	CLOCK_DIR=$$($(1)_CHECKS_DIR)/clock HOLD_DB=$$($(1)_PNR_DIR)/7_final.odb \
	HOLD_DIR=$$($(1)_CHECKS_DIR)/hold VIEWS_LAYOUT=$$($(1)_PNR_DIR) CORE_PERIOD=$$($(1)_PERIOD)
$(1)_OWN_CHECKS := $(2)-check-floorplan $(2)-check-floorplan-fault check-scan check-reset \
	check-reset-netlist check-clock check-hold views-check views-check-fault
$(1)_RELEASE_CHECKS := $(2)-lef-check-fault $(2)-port-arrival $(2)-port-arrival-fault $(2)-model-arcs \
	$(2)-model-arcs-fault $$($(1)_MORE_CHECKS) $(2)-window $(2)-window-fault $(2)-order $(2)-order-fault $(2)-masks
.PHONY: $(2)-checks
$(2)-checks: $(2)-views
	@status=0; \
	for check in $$($(1)_OWN_CHECKS); do \
		echo "$(2)-checks: $$$$check"; \
		$$(MAKE) --no-print-directory $$$$check $$($(1)_CHECKS_ARGS) || { echo "$(2)-checks: $$$$check FAILED"; status=1; }; \
	done; \
	$$(PYTHON) scripts/check_cells.py --macro $$(SRAM_NAME) $$($(1)_PNR_DIR)/7_final.v || status=1; \
	for check in $$($(1)_RELEASE_CHECKS); do \
		echo "$(2)-checks: $$$$check"; \
		$$(MAKE) --no-print-directory $$$$check || { echo "$(2)-checks: $$$$check FAILED"; status=1; }; \
	done; \
	exit $$$$status

# README picture of the routed layout (committed, made by this rule)
.PHONY: $(2)-readme-picture
$(2)-readme-picture: $$($(1)_PNR_DIR)/7_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_PNR_DIR)/7_final.def PICTURE=doc/images/layout.png PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -threads $$(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
endef

# Release 1.8, the compact 100 MHz grade, on release 1.7
STATIONRESET_DIR ?= build/stationreset
STATIONRESET_PERIOD := $(COMPACT_PERIOD)
STATIONRESET_FIX ?= flow/station_reset_fix.toml
STATIONRESET_FLOORPLAN_CHECK = $(COMPACT_OUTLINE_CHECK) --def $(STATIONRESET_PNR_DIR)/7_final.def --spare-plan $(SPARE_PLAN) \
	--spare-anchors $(COMPACT_PNR_DIR)/3_detail_place.def
STATIONRESET_MORE_CHECKS := stationreset-pin-check stationreset-sram-budget stationreset-slew
$(eval $(call station_reset_release,STATIONRESET,stationreset,SRAMCLOCK,sramclock,1.7,1.8))

# Release 1.9, the 80 MHz grade, on release 1.4
POWERRESET_DIR ?= build/powerreset
POWERRESET_PERIOD :=
POWERRESET_FIX ?= flow/station_reset_fix_1v9.toml
POWERRESET_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --def $(POWERRESET_PNR_DIR)/7_final.def \
	--plan $(PNR_DIR)/floorplan.json $(SPARE_LEFS) --spare-plan $(SPARE_PLAN)
POWERRESET_MORE_CHECKS := powerreset-sram-budget
$(eval $(call station_reset_release,POWERRESET,powerreset,POWER,power,1.4,1.9))

# Release 1.10, the 100 MHz grade, on release 1.5
GRADERESET_DIR ?= build/gradereset
GRADERESET_PERIOD := $(GRADE_PERIOD)
GRADERESET_FIX ?= flow/station_reset_fix_1v10.toml
GRADERESET_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --def $(GRADERESET_PNR_DIR)/7_final.def \
	--plan $(PNR_DIR)/floorplan.json $(SPARE_LEFS) --spare-plan $(SPARE_PLAN)
GRADERESET_MORE_CHECKS := gradereset-sram-budget
$(eval $(call station_reset_release,GRADERESET,gradereset,GRADE,grade,1.5,1.10))

# Abstract of release 1.8 against release 1.5's ports, edges and pin order
.PHONY: stationreset-pin-check
stationreset-pin-check: stationreset-views grade-views
	$(PYTHON) scripts/compare_pin_sides.py $(GRADE_PNR_DIR)/views/$(DESIGN).lef $(STATIONRESET_PNR_DIR)/views/$(DESIGN).lef

# SRAM timing budget of release 1.8 against release 1.7's, in the same window
STATIONRESET_BUDGET_VIEWS = $(foreach corner,$(VIEW_CORNERS),--views-log $(STATIONRESET_PNR_DIR)/8_views_$(corner).log)
.PHONY: stationreset-sram-budget
stationreset-sram-budget: stationreset-views sramclock-views
	$(call sram_budget_of,$(SRAMCLOCK_PNR_DIR),$(STATIONRESET_DIR)/analysis_1v7)
	$(call sram_budget_of,$(STATIONRESET_PNR_DIR),$(STATIONRESET_DIR)/analysis)
	$(PYTHON) scripts/compare_sram_budget.py $(STATIONRESET_DIR)/analysis_1v7/sram_budget_func.rpt \
		$(STATIONRESET_DIR)/analysis/sram_budget_func.rpt $(SRAM_WINDOW) $(STATIONRESET_BUDGET_VIEWS)

# SRAM clock pins of release 1.8, held to release 1.7's limit
.PHONY: stationreset-slew
stationreset-slew:
	@mkdir -p $(STATIONRESET_CHECKS_DIR)
	$(call sram_clock_slew,$(STATIONRESET_PNR_DIR)/7_final.odb,$(STATIONRESET_SIGNOFF_DIR)/parasitics/,typical,$(SRAM_CLOCK_LIMIT_PS),$(STATIONRESET_CHECKS_DIR)/release_1v8)

# SRAM timing budgets of releases 1.9 and 1.10 at their grades' periods
.PHONY: powerreset-sram-budget gradereset-sram-budget
powerreset-sram-budget: powerreset-finish
	$(MAKE) --no-print-directory sram-budget ANALYSIS_DB=$(POWERRESET_PNR_DIR)/7_final.odb ANALYSIS_DIR=$(POWERRESET_DIR)/analysis \
		CORE_PERIOD=$(POWERRESET_PERIOD)
gradereset-sram-budget: gradereset-finish
	$(MAKE) --no-print-directory sram-budget ANALYSIS_DB=$(GRADERESET_PNR_DIR)/7_final.odb ANALYSIS_DIR=$(GRADERESET_DIR)/analysis \
		CORE_PERIOD=$(GRADERESET_PERIOD)
