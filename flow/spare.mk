# Release 1.2: spare cells on the routed layout of release 1.1

SPARE_DIR ?= build/spare
SPARE_PNR_DIR := $(SPARE_DIR)/pnr
SPARE_PLAN ?= flow/spares.toml
SPARE_LEFS := --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)
SPARE_MAP := $(SPARE_PNR_DIR)/views/$(DESIGN).spares.csv

.PHONY: spare-cells spare-add spare-route spare-finish spare-views spare-map spare-picture spare-checks \
	spare-check-floorplan spare-check-floorplan-fault spare-lef-check spare-lef-check-fault spare-spef-check spare-verify spare-summary spare-readme-picture spare-drives spare-clock-fault

# Spare cells of each group, planned on release 1.1's layout
spare-cells: $(SPARE_PNR_DIR)/spares.tcl
$(SPARE_PNR_DIR)/spares.tcl: $(ECO_PNR_DIR)/7_final.odb $(SPARE_PLAN) flow/spare_plan.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_plan.py place --def $(ECO_PNR_DIR)/7_final.def --plan $(SPARE_PLAN) $(SPARE_LEFS) --out $@

# Spares placed in free sites, tied and routed
spare-add: $(SPARE_PNR_DIR)/6_spare.odb
$(SPARE_PNR_DIR)/6_spare.stamp: $(ECO_PNR_DIR)/7_final.odb $(SPARE_PNR_DIR)/spares.tcl flow/spare_eco.tcl flow/incremental_eco.tcl flow/spare_cells.tcl \
		$(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(SPARE_PNR_DIR)/6_spare.odb: $(SPARE_PNR_DIR)/6_spare.stamp
	SPARE_CELLS=$(SPARE_PNR_DIR)/spares.tcl STAGE_IN=$(ECO_PNR_DIR)/7_final.odb STAGE_OUT=$(SPARE_PNR_DIR)/6_spare \
		$(PNR) flow/spare_eco.tcl 2>&1 | tee $(SPARE_PNR_DIR)/6_spare.log
	@grep -E '^spare_eco: |^reroute: |^figure' $(SPARE_PNR_DIR)/6_spare.log

# Timing ECO stage of the release flow, on the layout with spares
spare-route: $(SPARE_PNR_DIR)/6_eco.odb
$(SPARE_PNR_DIR)/6_eco.stamp: $(SPARE_PNR_DIR)/6_spare.odb flow/eco.tcl flow/cut_resistances.tcl flow/repair_design.tcl \
		$(SHIFT_SDC) $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(SPARE_PNR_DIR)/6_eco.odb: $(SPARE_PNR_DIR)/6_eco.stamp
	STAGE_IN=$(SPARE_PNR_DIR)/6_spare.odb STAGE_OUT=$(SPARE_PNR_DIR)/6_eco $(PNR) flow/eco.tcl 2>&1 | tee $(SPARE_PNR_DIR)/6_eco.log
	@grep -E '^eco: (before|after|repairing|no change|[0-9]+ )' $(SPARE_PNR_DIR)/6_eco.log

# Fill, netlists, GDS and picture of release 1.2
spare-finish: $(SPARE_PNR_DIR)/7_final.odb
$(SPARE_PNR_DIR)/7_final.stamp: $(SPARE_PNR_DIR)/6_eco.odb flow/finish.tcl flow/gds_merge.py flow/picture.tcl $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(SPARE_PNR_DIR)/7_final.odb: $(SPARE_PNR_DIR)/7_final.stamp
	STAGE_IN=$(SPARE_PNR_DIR)/6_eco.odb STAGE_OUT=$(SPARE_PNR_DIR)/7_final $(PNR) flow/finish.tcl 2>&1 | tee $(SPARE_PNR_DIR)/7_final.log
	$(PYTHON_EXE) flow/gds_merge.py --def $(SPARE_PNR_DIR)/7_final.def --tech $(KLAYOUT_TECH) \
		--lef $(abspath $(TECH_LEF)) --lef $(abspath $(CELL_LEF)) --lef $(abspath $(SRAM_LEF)) \
		--gds $(CELL_GDS) --gds $(SRAM_GDS) --out $(SPARE_PNR_DIR)/7_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_PNR_DIR)/7_final.def PICTURE=$(SPARE_PNR_DIR)/7_final.png \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(SPARE_PNR_DIR)/7_final.v

# Views of release 1.2 and the spare map beside them
spare-views: $(SPARE_PNR_DIR)/7_final.odb
	$(MAKE) --no-print-directory views VIEWS_LAYOUT=$(SPARE_PNR_DIR)
	$(MAKE) --no-print-directory spare-map

spare-map: $(SPARE_MAP)
$(SPARE_MAP): $(SPARE_PNR_DIR)/7_final.odb $(SPARE_PLAN) flow/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_plan.py map --def $(SPARE_PNR_DIR)/7_final.def --plan $(SPARE_PLAN) $(SPARE_LEFS) --out $@

# Placement picture with the spares marked (committed, made by this rule)
spare-picture: $(SPARE_MAP)
	$(PYTHON_EXE) flow/spare_picture.py --def $(SPARE_PNR_DIR)/7_final.def $(SPARE_LEFS) --map $(SPARE_MAP) \
		--plan $(SPARE_PLAN) --out doc/images/spares.png

# README picture of release 1.2's routed layout (committed, made by this rule)
spare-readme-picture: $(SPARE_PNR_DIR)/7_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_PNR_DIR)/7_final.def PICTURE=doc/images/layout.png PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3

# Floorplan, outline, scan and spare targets of release 1.2, before its fill
spare-check-floorplan: $(SPARE_MAP)
	$(PYTHON) scripts/check_floorplan.py --def $(SPARE_PNR_DIR)/6_eco.def --plan $(PNR_DIR)/floorplan.json \
		$(SPARE_LEFS) --spare-plan $(SPARE_PLAN) --spare-map $(SPARE_MAP)

# Show that the floorplan check fails on a spare map with a group missing
spare-check-floorplan-fault: $(SPARE_MAP)
	grep -v ',lane1_lock,' $(SPARE_MAP) > $(SPARE_DIR)/map_without_group.csv
	@if $(PYTHON) scripts/check_floorplan.py --def $(SPARE_PNR_DIR)/6_eco.def --plan $(PNR_DIR)/floorplan.json \
			$(SPARE_LEFS) --spare-plan $(SPARE_PLAN) --spare-map $(SPARE_DIR)/map_without_group.csv \
			> $(SPARE_DIR)/check_floorplan_fault.log; then \
		echo "spare-check-floorplan-fault: the map without group lane1_lock passed, but it must fail"; exit 1; fi
	grep 'spare counts: FAIL' $(SPARE_DIR)/check_floorplan_fault.log
	@echo "spare-check-floorplan-fault: the missing group was found"

# Abstract of release 1.2 against release 1.0's
spare-lef-check: $(SPARE_PNR_DIR)/7_final.odb
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory spare-views
	$(PYTHON) scripts/compare_lef.py $(PNR_DIR)/views/$(DESIGN).lef $(SPARE_PNR_DIR)/views/$(DESIGN).lef

# Show that the comparison fails on an abstract with one pin moved
spare-lef-check-fault: spare-lef-check
	awk '/^  PIN / && !moved { pin = 1 } pin && /RECT/ && !moved { $$2 = $$2 + 1; moved = 1 } { print }' \
		$(SPARE_PNR_DIR)/views/$(DESIGN).lef > $(SPARE_DIR)/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef.py $(PNR_DIR)/views/$(DESIGN).lef $(SPARE_DIR)/moved_pin.lef; then \
		echo "spare-lef-check-fault: the moved pin passed, but it must fail"; exit 1; fi
	@echo "spare-lef-check-fault: the moved pin was found"

# Views' parasitics of release 1.2 against the sign-off command's, per corner
SPARE_SIGNOFF_DIR ?= $(SIGNOFF_DIR)/$(DESIGN)_spare
spare-spef-check:
	@status=0; \
	for pvt in $(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT); do \
		$(PYTHON) scripts/compare_spef.py $(SPARE_SIGNOFF_DIR)/parasitics/$$pvt.spef \
			$(SPARE_PNR_DIR)/views/$(DESIGN).$$pvt.spef | tail -2 || status=1; \
	done; \
	exit $$status

# Own checks on the layout of release 1.2
SPARE_CHECKS_DIR := $(SPARE_DIR)/checks
SPARE_CHECK_ARGS := SCAN_NETLIST=$(SPARE_PNR_DIR)/7_final.v SCAN_DIR=$(SPARE_CHECKS_DIR)/scan SCAN_SPARES=--leave-out-tied \
	RESET_RTL="$(ECO_RTL_FILES)" RESET_NETLIST=$(SPARE_PNR_DIR)/7_final.v RESET_DIR=$(SPARE_CHECKS_DIR)/reset \
	CLOCK_DB=$(SPARE_PNR_DIR)/7_final.odb CLOCK_DIR=$(SPARE_CHECKS_DIR)/clock \
	HOLD_DB=$(SPARE_PNR_DIR)/7_final.odb HOLD_DIR=$(SPARE_CHECKS_DIR)/hold VIEWS_LAYOUT=$(SPARE_PNR_DIR)
SPARE_OWN_CHECKS := spare-check-floorplan spare-check-floorplan-fault check-scan check-reset check-reset-netlist \
	check-clock spare-clock-fault check-hold views-check views-check-fault
spare-checks: $(SPARE_PNR_DIR)/7_final.odb spare-views
	@status=0; \
	for check in $(SPARE_OWN_CHECKS); do \
		echo "spare-checks: $$check"; \
		$(MAKE) --no-print-directory $$check $(SPARE_CHECK_ARGS) || { echo "spare-checks: $$check FAILED"; status=1; }; \
	done; \
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(SPARE_PNR_DIR)/7_final.v || status=1; \
	$(MAKE) --no-print-directory spare-lef-check-fault || { echo "spare-checks: spare-lef-check FAILED"; status=1; }; \
	$(MAKE) --no-print-directory spare-spef-check || { echo "spare-checks: spare-spef-check FAILED"; status=1; }; \
	exit $$status

# Sign-off configuration's own checks, for continuous integration
spare-verify: $(ECO_DIR)/source.stamp
	signoff run signoff/$(DESIGN)_spare.toml --only lock,design --out $(SIGNOFF_DIR)/spare_verify

# Size, area and leakage of the spare set on release 1.1's layout
spare-summary: $(ECO_PNR_DIR)/7_final.odb
	@for corner in $(SLOW_PVT) $(TYPICAL_PVT); do \
		$(PYTHON) flow/spare_plan.py summary --def $(ECO_PNR_DIR)/7_final.def --plan $(SPARE_PLAN) $(SPARE_LEFS) \
			--liberty $(CELLS_DIR)/sky130_fd_sc_hd__$$corner.approved.lib || exit 1; \
	done

# Drive of each spare type at ss, and the wire that reaches the transition limit
spare-drives: $(ECO_PNR_DIR)/7_final.odb
	$(PYTHON) flow/spare_plan.py drives --def $(ECO_PNR_DIR)/7_final.def --plan $(SPARE_PLAN) $(SPARE_LEFS) \
		--liberty $(CELLS_DIR)/sky130_fd_sc_hd__$(SLOW_PVT).approved.lib

# Show that the clock report fails on a spare flop whose clock pin floats
# Only a tie cell's output excuses a register that is on no clock.
spare-clock-fault: $(SPARE_PNR_DIR)/7_final.odb
	@mkdir -p $(SPARE_CHECKS_DIR)/clock_fault
	$(MAKE) --no-print-directory $(SPARE_CHECKS_DIR)/clock_fault/load.tcl CLOCK_DB=$(SPARE_PNR_DIR)/7_final.odb \
		CLOCK_DIR=$(SPARE_CHECKS_DIR)/clock_fault
	{ cat $(SPARE_CHECKS_DIR)/clock_fault/load.tcl; echo "source tests/cases/clock_spare_floating.tcl"; \
		echo "source scripts/clock_report.tcl"; } > $(SPARE_CHECKS_DIR)/clock_fault/fault.tcl
	@if $(PNR) $(SPARE_CHECKS_DIR)/clock_fault/fault.tcl \
		> $(SPARE_CHECKS_DIR)/clock_fault/fault.log 2>&1; then \
		echo "spare-clock-fault: the floating clock pin passed, but it must fail"; exit 1; fi
	grep -e 'clock_spare_floating' -e 'on a tie cell' -e 'is on no clock' -e 'CLOCK REPORT' $(SPARE_CHECKS_DIR)/clock_fault/fault.log
	@grep -q 'spare_lane0_lock_sdfxtp_4_0/CLK is on no clock' $(SPARE_CHECKS_DIR)/clock_fault/fault.log
	@echo "spare-clock-fault: the floating clock pin was found"
