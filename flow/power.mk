# Release 1.4: release 1.3's function on a new layout with lower power

POWER_DIR ?= build/power
POWER_SOURCE := $(POWER_DIR)/src
POWER_SYNTH_DIR := $(POWER_DIR)/synth
POWER_PNR_DIR := $(POWER_DIR)/pnr
POWER_RTL_PATCH ?= eco/power_rtl.patch
POWER_RTL_FILES = $(addprefix $(POWER_SOURCE)/,$(RTL_FILES))

.PHONY: power-source power-synth power-verify power-place power-spares power-cts power-route power-finish power-views

# Patched sources
# The patches of releases 1.1 and 1.3 come first, then release 1.4's RTL
# patch. Release 1.4 has no test patch, so its cases are release 1.3's.
power-source: $(POWER_DIR)/source.stamp
$(POWER_DIR)/source.stamp: $(ECO_SOURCES) $(wildcard $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(METAL_RTL_PATCH) $(METAL_TESTS_PATCH) \
		$(POWER_RTL_PATCH)) flow/power.mk FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "ECO_RTL_PATCH=$(ECO_RTL_PATCH) METAL_RTL_PATCH=$(METAL_RTL_PATCH) POWER_RTL_PATCH=$(POWER_RTL_PATCH)"; } > $@.new
	@if cmp -s $@.new $@ && test -d $(POWER_SOURCE)/tests/cases; then rm $@.new; else \
		rm -rf $(POWER_SOURCE) && mkdir -p $(POWER_SOURCE)/tests/cases && cp -r rtl tb model $(POWER_SOURCE)/ && \
		for patch in $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(METAL_RTL_PATCH) $(METAL_TESTS_PATCH) $(POWER_RTL_PATCH); do \
			echo "power-source: applying $$patch"; patch -p1 -s -d $(POWER_SOURCE) < $$patch || exit 1; done && \
		$(PYTHON) $(POWER_SOURCE)/model/make_cases.py --out $(POWER_SOURCE)/tests/cases > $(POWER_DIR)/make_cases.log && \
		mv $@.new $@ && echo "power-source: $(POWER_SOURCE) made"; fi

# Synthesis of the patched RTL
power-synth: $(POWER_SYNTH_DIR)/$(DESIGN).v
ifneq ($(SYNTH_DIR),$(POWER_SYNTH_DIR))
$(POWER_SYNTH_DIR)/$(DESIGN).v: $(POWER_DIR)/source.stamp $(CELL_VIEWS)
	$(MAKE) --no-print-directory SYNTH_DIR=$(POWER_SYNTH_DIR) RTL_FILES="$(POWER_RTL_FILES)" $(POWER_SYNTH_DIR)/$(DESIGN).v
endif

# Sign-off configuration's own checks, for continuous integration
power-verify: $(POWER_DIR)/source.stamp
	signoff run signoff/$(DESIGN)_power.toml --only lock,design,bench --out $(SIGNOFF_DIR)/power_verify

# Layout stages
# The main rules run in a make of their own on release 1.4's netlist and
# folders. NETLIST is exported by this make, so the inner one is given it
# again, or it would place release 1.0's netlist.
POWER_SPARE_STAGE := $(POWER_PNR_DIR)/3_spares
# The register groups' gates stand at the leaves of the ungated branch
POWER_LANE_GATES := u_lane*.lane_gate.gate_cell

# Pad the tree towards the arrival of the layout without the group gates
# Their clones are the latest sinks, 67 ps after the rest, and padding towards
# them put the port registers 129 ps after release 1.3's at ss. Padding towards
# 2.791 ns, the latest sink of the tree without them, puts them 36 ps after
# release 1.3's at ss and 19 ps at ff.
POWER_PAD_TARGET := 2.791
POWER_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(POWER_PNR_DIR) SYNTH_DIR=$(POWER_SYNTH_DIR) \
	NETLIST=$(POWER_SYNTH_DIR)/$(DESIGN).v AREA_JSON=$(POWER_SYNTH_DIR)/area.json RTL_FILES="$(POWER_RTL_FILES)" \
	CTS_START=$(POWER_SPARE_STAGE).odb CLOCK_LANE_GATES="$(POWER_LANE_GATES)" \
	CLOCK_PAD_TARGET=$(POWER_PAD_TARGET)
power-place: $(POWER_SYNTH_DIR)/$(DESIGN).v
	$(POWER_MAKE) place
power-spares: $(POWER_SYNTH_DIR)/$(DESIGN).v
	$(POWER_MAKE) $(POWER_SPARE_STAGE).odb
power-cts: $(POWER_SYNTH_DIR)/$(DESIGN).v
	$(POWER_MAKE) cts
power-route: $(POWER_SYNTH_DIR)/$(DESIGN).v
	$(POWER_MAKE) route
power-finish: $(POWER_SYNTH_DIR)/$(DESIGN).v
	$(POWER_MAKE) finish
power-views: power-finish
	$(POWER_MAKE) views
	$(MAKE) --no-print-directory power-map

# Spare cells of release 1.2's plan, planned on the placed logic
$(POWER_PNR_DIR)/spares.tcl: $(POWER_PNR_DIR)/3_detail_place.odb $(SPARE_PLAN) flow/spare_plan.py scripts/check_floorplan.py
	$(PYTHON) flow/spare_plan.py place --def $(POWER_PNR_DIR)/3_detail_place.def --plan $(SPARE_PLAN) $(SPARE_LEFS) --out $@

# Spares placed, tied and kept from repair, ahead of the clock tree
$(POWER_SPARE_STAGE).stamp: $(POWER_PNR_DIR)/3_detail_place.odb $(POWER_PNR_DIR)/spares.tcl flow/power_spares.tcl flow/spare_cells.tcl \
		flow/incremental_eco.tcl flow/load.tcl flow/timing.tcl flow/report.tcl tools/pnr.mk FORCE
	$(content_stamp)
$(POWER_SPARE_STAGE).odb: $(POWER_SPARE_STAGE).stamp
	SPARE_CELLS=$(POWER_PNR_DIR)/spares.tcl STAGE_IN=$(POWER_PNR_DIR)/3_detail_place.odb STAGE_OUT=$(POWER_SPARE_STAGE) \
		$(PNR) flow/power_spares.tcl 2>&1 | tee $(POWER_SPARE_STAGE).log
	@grep -E '^power_spares: |^figure' $(POWER_SPARE_STAGE).log

# Spare map of the finished layout
POWER_MAP := $(POWER_PNR_DIR)/views/$(DESIGN).spares.csv
.PHONY: power-map power-check-floorplan power-check-floorplan-fault power-lef-check power-lef-check-fault power-spef-check \
	power-port-arrival power-port-arrival-fault power-checks
power-map: $(POWER_MAP)
$(POWER_MAP): $(POWER_PNR_DIR)/7_final.odb $(SPARE_PLAN) flow/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_plan.py map --def $(POWER_PNR_DIR)/7_final.def --plan $(SPARE_PLAN) $(SPARE_LEFS) --out $@

# Floorplan, outline, scan and spare targets of release 1.4
power-check-floorplan: $(POWER_MAP)
	$(PYTHON) scripts/check_floorplan.py --def $(POWER_PNR_DIR)/7_final.def --plan $(PNR_DIR)/floorplan.json \
		$(SPARE_LEFS) --spare-plan $(SPARE_PLAN) --spare-map $(POWER_MAP)

# Show that the floorplan check fails on a spare map with a group missing
power-check-floorplan-fault: $(POWER_MAP)
	grep -v ',lane1_lock,' $(POWER_MAP) > $(POWER_DIR)/map_without_group.csv
	@if $(PYTHON) scripts/check_floorplan.py --def $(POWER_PNR_DIR)/7_final.def --plan $(PNR_DIR)/floorplan.json \
			$(SPARE_LEFS) --spare-plan $(SPARE_PLAN) --spare-map $(POWER_DIR)/map_without_group.csv \
			> $(POWER_DIR)/check_floorplan_fault.log; then \
		echo "power-check-floorplan-fault: the map without group lane1_lock passed, but it must fail"; exit 1; fi
	grep 'spare counts: FAIL' $(POWER_DIR)/check_floorplan_fault.log
	@echo "power-check-floorplan-fault: the missing group was found"

# Abstract of release 1.4 against release 1.0's
# Release 1.0's views are taken as they stand, so that this check never
# writes into release 1.0's folder.
power-lef-check: power-views
	@test -f $(PNR_DIR)/views/$(DESIGN).lef || { echo "power-lef-check: no abstract of release 1.0 in $(PNR_DIR)/views"; exit 1; }
	$(PYTHON) scripts/compare_lef.py $(PNR_DIR)/views/$(DESIGN).lef $(POWER_PNR_DIR)/views/$(DESIGN).lef

# Show that the comparison fails on an abstract with one pin moved
power-lef-check-fault: power-lef-check
	awk '/^  PIN / && !moved { pin = 1 } pin && /RECT/ && !moved { $$2 = $$2 + 1; moved = 1 } { print }' \
		$(POWER_PNR_DIR)/views/$(DESIGN).lef > $(POWER_DIR)/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef.py $(PNR_DIR)/views/$(DESIGN).lef $(POWER_DIR)/moved_pin.lef; then \
		echo "power-lef-check-fault: the moved pin passed, but it must fail"; exit 1; fi
	@echo "power-lef-check-fault: the moved pin was found"

# Views' parasitics of release 1.4 against the sign-off command's, per corner
POWER_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/$(DESIGN)_power
power-spef-check:
	@status=0; \
	for pvt in $(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT); do \
		$(PYTHON) scripts/compare_spef.py $(POWER_SIGNOFF_DIR)/parasitics/$$pvt.spef \
			$(POWER_PNR_DIR)/views/$(DESIGN).$$pvt.spef | tail -2 || status=1; \
	done; \
	exit $$status

# Mean clock arrival at the port registers, release 1.4 against release 1.3
# The chip top times the channelizer and demodulator ports against release
# 1.3's tree, so a drop-in layout keeps their registers' mean arrival within
# the limit at ss and at ff. The offset is added to release 1.4's mean, to
# show that the comparison fails. With an empty limit the difference is only
# measured, for a layout that the chip times anew.
PORT_ARRIVAL_DIR := $(POWER_DIR)/port_arrival
PORT_ARRIVAL_LIMIT ?= 0.050
PORT_ARRIVAL_OFFSET ?= 0
PORT_ARRIVAL_LAYOUTS := metal:$(METAL_PNR_DIR) power:$(POWER_PNR_DIR)
PORT_ARRIVAL_RELEASES := 1.3 1.4
PORT_ARRIVAL_VIEWS := power-views
power-port-arrival: $(PORT_ARRIVAL_VIEWS)
	@mkdir -p $(PORT_ARRIVAL_DIR)
	@for layout in $(PORT_ARRIVAL_LAYOUTS); do \
		release=$${layout%%:*}; folder=$${layout#*:}; \
		for corner in slow fast; do \
			pvt=$$(test $$corner = slow && echo $(SLOW_PVT) || echo $(FAST_PVT)); \
			test -f $$folder/views/$(DESIGN).$$pvt.spef || { echo "power-port-arrival: no $$folder/views/$(DESIGN).$$pvt.spef"; exit 1; }; \
			echo "power-port-arrival: $$release at $$pvt"; \
			CORNERS=$$corner PORT_ARRIVAL_DB=$$folder/7_final.odb PORT_ARRIVAL_SPEF=$$folder/views/$(DESIGN).$$pvt.spef \
				$(PNR) scripts/port_arrival.tcl > $(PORT_ARRIVAL_DIR)/$${release}_$$corner.log 2>&1 \
				|| { tail -5 $(PORT_ARRIVAL_DIR)/$${release}_$$corner.log; exit 1; }; \
			grep -E '^port_arrival: ([0-9]|earliest|latest|mean)' $(PORT_ARRIVAL_DIR)/$${release}_$$corner.log; \
		done; \
	done
	@$(MAKE) --no-print-directory power-port-compare

.PHONY: power-port-compare
power-port-compare:
	@status=0; \
	for corner in slow fast; do \
		old=$$(sed -n 's/^port_arrival: mean \([-0-9.]*\) ns.*/\1/p' $(PORT_ARRIVAL_DIR)/$(firstword $(subst :, ,$(firstword $(PORT_ARRIVAL_LAYOUTS))))_$$corner.log); \
		new=$$(sed -n 's/^port_arrival: mean \([-0-9.]*\) ns.*/\1/p' $(PORT_ARRIVAL_DIR)/$(firstword $(subst :, ,$(lastword $(PORT_ARRIVAL_LAYOUTS))))_$$corner.log); \
		if [ -z "$$old" ] || [ -z "$$new" ]; then echo "power-port-arrival: no mean at $$corner"; status=1; continue; fi; \
		awk -v corner=$$corner -v old=$$old -v new=$$new -v offset=$(PORT_ARRIVAL_OFFSET) -v limit="$(PORT_ARRIVAL_LIMIT)" \
			-v old_name=$(firstword $(PORT_ARRIVAL_RELEASES)) -v new_name=$(lastword $(PORT_ARRIVAL_RELEASES)) 'BEGIN { \
			new += offset; difference = new - old; \
			if (limit == "") { \
				printf "power-port-arrival: %s: release %s %.4f ns, release %s %.4f ns, difference %+.4f ns, measured only\n", \
					corner, old_name, old, new_name, new, difference; exit 0 } \
			passed = difference <= limit && difference >= -limit; \
			printf "power-port-arrival: %s: release %s %.4f ns, release %s %.4f ns, difference %+.4f ns, limit %.3f ns: %s\n", \
				corner, old_name, old, new_name, new, difference, limit, passed ? "pass" : "FAIL"; \
			exit !passed }' || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PORT ARRIVAL PASS"; else echo "PORT ARRIVAL FAIL"; fi; \
	exit $$status

# Show that the comparison fails on an arrival 110 ps later
# The offset is wider than the whole window of twice the limit, so every
# layout that passes fails with it.
power-port-arrival-fault:
	@if $(MAKE) --no-print-directory power-port-compare PORT_ARRIVAL_OFFSET=0.110 > $(PORT_ARRIVAL_DIR)/fault.log 2>&1; then \
		cat $(PORT_ARRIVAL_DIR)/fault.log; echo "power-port-arrival-fault: the later arrival passed, but it must fail"; exit 1; fi
	@grep -e 'power-port-arrival:' -e 'PORT ARRIVAL' $(PORT_ARRIVAL_DIR)/fault.log
	@grep -q 'difference .*: FAIL' $(PORT_ARRIVAL_DIR)/fault.log
	@echo "power-port-arrival-fault: the later arrival failed as it must"

# Own checks on the layout of release 1.4
POWER_CHECKS_DIR := $(POWER_DIR)/checks
POWER_CHECK_ARGS := SCAN_NETLIST=$(POWER_PNR_DIR)/7_final.v SCAN_DIR=$(POWER_CHECKS_DIR)/scan SCAN_SPARES=--leave-out-tied \
	RESET_RTL="$(POWER_RTL_FILES)" RESET_NETLIST=$(POWER_PNR_DIR)/7_final.v RESET_DIR=$(POWER_CHECKS_DIR)/reset \
	CLOCK_DB=$(POWER_PNR_DIR)/7_final.odb CLOCK_DIR=$(POWER_CHECKS_DIR)/clock \
	HOLD_DB=$(POWER_PNR_DIR)/7_final.odb HOLD_DIR=$(POWER_CHECKS_DIR)/hold VIEWS_LAYOUT=$(POWER_PNR_DIR)
POWER_OWN_CHECKS := power-check-floorplan power-check-floorplan-fault check-scan check-reset check-reset-netlist \
	check-clock check-hold views-check views-check-fault
power-checks: power-views
	@status=0; \
	for check in $(POWER_OWN_CHECKS); do \
		echo "power-checks: $$check"; \
		$(MAKE) --no-print-directory $$check $(POWER_CHECK_ARGS) || { echo "power-checks: $$check FAILED"; status=1; }; \
	done; \
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(POWER_PNR_DIR)/7_final.v || status=1; \
	$(MAKE) --no-print-directory power-lef-check-fault || { echo "power-checks: power-lef-check FAILED"; status=1; }; \
	$(MAKE) --no-print-directory power-port-arrival || { echo "power-checks: power-port-arrival FAILED"; status=1; }; \
	$(MAKE) --no-print-directory power-port-arrival-fault || { echo "power-checks: power-port-arrival-fault FAILED"; status=1; }; \
	exit $$status

# README picture of release 1.4's routed layout (committed, made by this rule)
.PHONY: power-readme-picture
power-readme-picture: $(POWER_PNR_DIR)/7_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(POWER_PNR_DIR)/7_final.def PICTURE=doc/images/layout.png PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
