# Doppler tracker build

DESIGN := doppler_tracker
PYTHON ?= python3
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

CELLS_DIR ?= build/cells
SYNTH_DIR ?= build/synth
PNR_DIR ?= build/pnr
SIGNOFF_DIR ?= build/signoff
NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
AREA_JSON ?= $(SYNTH_DIR)/area.json
FUNC_SDC ?= constraints/func.sdc
PLACED_NETLIST ?= $(PNR_DIR)/3_detail_place.v

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

# Views for the layout scripts
# These come ahead of the includes, because the stage rules there expand them
# as prerequisites when they are read.
SRAM_LEF := $(CELLS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
LIB_FILES := $(CELLS_DIR)/sky130_fd_sc_hd__ss_100C_1v60.approved.lib $(CELLS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
export DESIGN THREADS NETLIST FUNC_SDC PDK_ROOT FLOW_HOME SRAM_LEF LIB_FILES
export TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF := $(CELLS_DIR)/sky130_fd_sc_hd.lef
export DONT_USE_FILE := $(CELLS_DIR)/dont_use.txt
export PLAN_TCL := $(PNR_DIR)/floorplan_plan.tcl

include flow/config.mk
include tools/tools.mk
include tools/pnr.mk
include tools/checks.mk
include tools/bench.mk
include flow/late.mk
include tools/pnr_late.mk
include flow/analysis.mk
include flow/eco.mk
include flow/spare.mk
include flow/metal.mk
include flow/power.mk
include flow/power_modes.mk
include flow/power_breakdown.mk
include flow/grade.mk
include flow/compact.mk
include flow/sramclock.mk
include flow/stationreset.mk
include flow/signoff.mk


# Content stamps
# A stage runs again when the content of its inputs or a setting changes,
# never because a file was only touched or rewritten unchanged.
SETTINGS := $(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/config.mk)
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); printf '%s\n' $(foreach name,$(SETTINGS),$(name)=$($(name))); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Run a stage script, keeping its log
define run_stage
	@mkdir -p $(PNR_DIR)
	STAGE_IN=$(2) STAGE_OUT=$(PNR_DIR)/$(1) $(PNR) flow/$(3) 2>&1 | tee $(PNR_DIR)/$(1).log
	@grep -E $(PNR_EXCERPT) $(PNR_DIR)/$(1).log > $(PNR_DIR)/$(1).excerpt || true
endef

FLOW_SCRIPTS := flow/load.tcl flow/timing.tcl flow/report.tcl tools/pnr.mk

.PHONY: all cells floorplan place picture readme-picture check-floorplan power-sources place-checks place-checks-fault check-cells-fault check-floorplan-fault bench verify early ci clean-pnr FORCE
all: place picture

# Approved cell views
cells: $(CELLS_DIR)/approved.txt
$(sort $(CELL_VIEWS) $(SRAM_LEF) $(CELL_LEF) $(LIB_FILES)) &: flow/approved_cells.py
	$(PYTHON) flow/approved_cells.py --out $(CELLS_DIR)

# Floorplan, taps, scan flops, SRAM drivers, grid and pins
floorplan: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/1_floorplan.stamp: $(NETLIST) $(AREA_JSON) $(FUNC_SDC) $(SRAM_LEF) $(LIB_FILES) $(DONT_USE_FILE) \
		flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl flow/sram_drivers.tcl flow/pdn.tcl $(FLOW_SCRIPTS) FORCE
	$(content_stamp)
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --area $(AREA_JSON) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
		--json $(PNR_DIR)/floorplan.json --tcl $(PLAN_TCL)
	$(call run_stage,1_floorplan,,floorplan.tcl)

# Global placement and scan stitching
$(PNR_DIR)/2_place.stamp: $(PNR_DIR)/1_floorplan.odb $(FUNC_SDC) flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SCRIPTS) FORCE
	$(content_stamp)
$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_place.stamp
	$(call run_stage,2_place,$(PNR_DIR)/1_floorplan.odb,global_place.tcl)

# Repair and detailed placement
place: $(PNR_DIR)/3_detail_place.odb
$(PNR_DIR)/3_detail_place.stamp: $(PNR_DIR)/2_place.odb $(FUNC_SDC) flow/detail_place.tcl $(FLOW_SCRIPTS) FORCE
	$(content_stamp)
$(PNR_DIR)/3_detail_place.odb: $(PNR_DIR)/3_detail_place.stamp
	$(call run_stage,3_detail_place,$(PNR_DIR)/2_place.odb,detail_place.tcl)

# Layout picture, drawn by the open OpenROAD from the DEF
picture: $(PNR_DIR)/3_detail_place.png
$(PNR_DIR)/3_detail_place.png: $(PNR_DIR)/3_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/3_detail_place.def PICTURE=$@ \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3

# README picture of the routed layout (committed, made by this rule)
readme-picture: $(PNR_DIR)/7_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/7_final.def PICTURE=doc/images/layout.png PICTURE_WIDTH=800 \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3

# Floorplan and scan targets
check-floorplan: $(PNR_DIR)/3_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/3_detail_place.def --plan $(PNR_DIR)/floorplan.json \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)

# Show that the floorplan check fails on a die that is not 2:1
# The bad copy has its die 1 um taller on the north edge, which has no pins.
check-floorplan-fault: $(PNR_DIR)/3_detail_place.odb
	awk '/^DIEAREA/ && !done { $$8 = $$8 + 1000; done = 1 } { print }' $(PNR_DIR)/3_detail_place.def > $(PNR_DIR)/bad_die.def
	if $(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/bad_die.def --plan $(PNR_DIR)/floorplan.json \
			--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) > $(PNR_DIR)/check_floorplan_fault.log; then \
		echo "check-floorplan-fault: the taller die passed, but it must fail"; exit 1; \
	fi
	grep 'die outline: FAIL' $(PNR_DIR)/check_floorplan_fault.log
	@echo "check-floorplan-fault: the die that is not 2:1 was found"

# Early sign-off on the placed layout
early: $(PNR_DIR)/3_detail_place.odb
	signoff run signoff/$(DESIGN).toml --early $(PNR_DIR)/3_detail_place.def --out $(SIGNOFF_DIR)/early

# Equivalence of the placed netlist
equivalence-placed: $(PNR_DIR)/3_detail_place.odb

# Placed design checks, one session per mode
place-checks: $(PNR_DIR)/3_detail_place.odb
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
		STAGE_IN=$(PNR_DIR)/3_detail_place.odb MODE_SDC=$$sdc $(PNR) flow/place_checks.tcl 2>&1 \
			| tee $(PNR_DIR)/place_checks.log | grep 'place_checks' || exit 1; \
	done

# Show that the placed design checks fail on bad inputs
place-checks-fault: $(PNR_DIR)/3_detail_place.odb
	STAGE_IN=$(PNR_DIR)/3_detail_place.odb STAGE_OUT=$(PNR_DIR)/bad_layout.odb $(PNR) tests/cases/place_checks_bad_layout.tcl > $(PNR_DIR)/bad_layout.log 2>&1
	for case in $(PNR_DIR)/bad_layout.odb:constraints/func.sdc \
			$(PNR_DIR)/3_detail_place.odb:tests/cases/func_unconstrained_outputs.sdc \
			$(PNR_DIR)/3_detail_place.odb:tests/cases/func_unmatched_port.sdc; do \
		if STAGE_IN=$${case%%:*} MODE_SDC=$${case#*:} $(PNR) flow/place_checks.tcl > $(PNR_DIR)/place_checks_fault.log 2>&1; then \
			echo "place-checks-fault: $$case passed, but it must fail"; exit 1; \
		fi; \
		grep 'place_checks: FAIL' $(PNR_DIR)/place_checks_fault.log; \
	done
	@echo "place-checks-fault: every bad input failed"

# Show that the cell check fails on an unapproved cell
check-cells-fault: cells
	! $(PYTHON) scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt tests/cases/check_cells_unapproved.v
	@echo "check-cells-fault: the unapproved cell was found"

# Sign-off of the sources: lock, design, bench, coverage and mutants
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(SIGNOFF_DIR)/bench
verify:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/verify

# Supply feed points for the drop analysis
power-sources: $(PNR_DIR)/7_final.odb
	$(PYTHON) flow/power_sources.py $(PNR_DIR)/7_final.def --out signoff/$(DESIGN).sources.toml

# Continuous integration
CI_TARGETS := verify eco-verify spare-verify metal-verify power-verify grade-verify compact-verify sramclock-verify stationreset-verify \
	powerreset-verify gradereset-verify cells synth \
	place check-floorplan place-checks early equivalence-placed check-cells-fault place-checks-fault check-floorplan-fault \
	compact-check-placed compact-check-placed-fault compact-place-checks compact-early
ci: $(CI_TARGETS)

clean-pnr:
	rm -rf $(PNR_DIR)
