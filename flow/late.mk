# Stages after placement

# Corners
# The SRAM has a typical view only, so both corners read it.
export CORNERS := slow fast
export SLOW_LIB_FILES := $(CELLS_DIR)/sky130_fd_sc_hd__ss_100C_1v60.approved.lib $(CELLS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
export FAST_LIB_FILES := $(CELLS_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.approved.lib $(CELLS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
export SLOW_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export FAST_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export TYPICAL_LIB_FILES := $(CELLS_DIR)/sky130_fd_sc_hd__tt_025C_1v80.approved.lib $(CELLS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
export TYPICAL_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Clock tree
export CLOCK_PORT ?= clk
export OTHER_CLOCK_PORTS ?= ring_clk
export CLOCK_GATE_CELL ?= sky130_fd_sc_hd__sdlclkp_4
# Gates that get a branch of their own, every gate on the clock net when empty
export CLOCK_LANE_GATES ?=
# Clock the strips beside the SRAM rows from the band's tree (1) or from the
# channels' (0)
export CLOCK_STRIP_IN_BAND ?= 0
export CLOCK_TREE_INVERTER ?= sky130_fd_sc_hd__clkinv_16
export CLOCK_TREE_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
export CLOCK_LEAF_BUFFER ?= sky130_fd_sc_hd__clkbuf_4
export CLOCK_BUFFERS ?= sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNK_SPACING ?= 1000
export CLOCK_TRUNK_LAYERS ?= met3-met4
export CLOCK_LEAF_SINKS ?= 8
export CLOCK_LEAF_SPAN ?= 120
export CLOCK_TREE_FANOUTS ?= 2 2 4 4
export CLOCK_GATE_SIZES ?= sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
export CLOCK_LEAF_SIZES ?= sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
export CLOCK_LEAF_SLEW ?= 0.2
export CLOCK_DELAY_BUFFERS ?= sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 \
	sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# Arrival that the tree is padded towards, the latest sink's when empty
export CLOCK_PAD_TARGET ?=
export CLOCK_BALANCE_STEP ?= 0.03
export CLOCK_BALANCE_PASSES ?= 4
export CTS_OPTIONS ?= -apply_ndr none
export SETUP_MARGIN ?= 0.0
export HOLD_MARGIN ?= 0.15

# Routing
export SIGNAL_LAYERS := $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export LAYER_ADJUSTMENTS ?= met1 0.45 met2 0.35 met3 0.1 met4 0.1
export ANTENNA_DIODE ?= sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS ?= 5
export ANTENNA_MARGIN ?= 30

# Finish and views
export FILL_CELLS ?= sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export SLOW_PVT := ss_100C_1v60
export FAST_PVT := ff_n40C_1v95
export TYPICAL_PVT := tt_025C_1v80
VIEW_CORNERS := slow typical fast
# Layout whose views are built, release 1.0's unless a later release names its own
# The views' folder is kept out of the stages' settings, so that building the
# views of another layout never makes the stages of this one run again.
VIEWS_LAYOUT ?= $(PNR_DIR)
VIEWS_DIR := $(VIEWS_LAYOUT)/views
export VIEWS_DIR
PYTHON_EXE ?= /opt/eda/bin/python
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
SRAM_NAME := sky130_sram_1kbyte_1rw1r_32x256_8

# Content stamps of the late stages
# These also record the settings of this file and the router's options.
LATE_SETTINGS := $(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/late.mk tools/pnr_late.mk)
define late_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); printf '%s\n' $(foreach name,$(SETTINGS) $(LATE_SETTINGS),$(name)=$($(name))); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

LATE_SCRIPTS := flow/corners.tcl flow/stage_report.tcl scripts/clock_report.tcl flow/late.mk tools/pnr_late.mk \
	$(FLOW_SCRIPTS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(FUNC_SDC) $(DONT_USE_FILE)

.PHONY: cts route detail-route finish views check-cells-final

# Clock tree and repair
# A release that adds a stage after placement names that stage's database.
CTS_START ?= $(PNR_DIR)/3_detail_place.odb
cts: $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/4_cts.stamp: $(CTS_START) flow/cts.tcl $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.stamp
	$(call run_stage,4_cts,$(CTS_START),cts.tcl)

# Global route and antennas
route: $(PNR_DIR)/5_global_route.odb
$(PNR_DIR)/5_global_route.stamp: $(PNR_DIR)/4_cts.odb flow/route.tcl $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(PNR_DIR)/5_global_route.odb: $(PNR_DIR)/5_global_route.stamp
	$(call run_stage,5_global_route,$(PNR_DIR)/4_cts.odb,route.tcl)

# Detailed route
detail-route: $(PNR_DIR)/6_detail_route.odb
$(PNR_DIR)/6_detail_route.stamp: $(PNR_DIR)/5_global_route.odb flow/detail_route.tcl $(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(PNR_DIR)/6_detail_route.odb: $(PNR_DIR)/6_detail_route.stamp
	$(call run_stage,6_detail_route,$(PNR_DIR)/5_global_route.odb,detail_route.tcl)

# Timing ECO on extracted parasitics
# The flow's extraction read the worst hold ends at the fast corner up to
# 35 ps above sign-off's parasitics of the same layout, so hold is repaired to
# a margin that covers that. At the slow corner it reads setup lower than
# sign-off, so setup is repaired to zero slack.
export SHIFT_SDC := constraints/shift.sdc
export ECO_SETUP_MARGIN ?= 0.0
export ECO_HOLD_MARGIN ?= 0.04
.PHONY: eco
eco: $(PNR_DIR)/6_eco.odb
$(PNR_DIR)/6_eco.stamp: $(PNR_DIR)/6_detail_route.odb flow/eco.tcl flow/cut_resistances.tcl flow/repair_design.tcl $(SHIFT_SDC) \
		$(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/6_eco.stamp
	$(call run_stage,6_eco,$(PNR_DIR)/6_detail_route.odb,eco.tcl)
	@grep -E '^eco: (before|after|repairing|no change|[0-9]+ )' $(PNR_DIR)/6_eco.log >> $(PNR_DIR)/6_eco.excerpt

# Fill, netlists, GDS and picture
finish: $(PNR_DIR)/7_final.odb check-cells-final
$(PNR_DIR)/7_final.stamp: $(PNR_DIR)/6_eco.odb flow/finish.tcl flow/gds_merge.py flow/picture.tcl \
		$(LATE_SCRIPTS) FORCE
	$(late_stamp)
$(PNR_DIR)/7_final.odb: $(PNR_DIR)/7_final.stamp
	$(call run_stage,7_final,$(PNR_DIR)/6_eco.odb,finish.tcl)
	$(PYTHON_EXE) flow/gds_merge.py --def $(PNR_DIR)/7_final.def --tech $(KLAYOUT_TECH) \
		--lef $(abspath $(TECH_LEF)) --lef $(abspath $(CELL_LEF)) --lef $(abspath $(SRAM_LEF)) \
		--gds $(CELL_GDS) --gds $(SRAM_GDS) --out $(PNR_DIR)/7_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/7_final.def PICTURE=$(PNR_DIR)/7_final.png \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tail -3

# Routed netlist against the approved cells
check-cells-final: $(PNR_DIR)/7_final.odb
	$(PYTHON) scripts/check_cells.py --macro $(SRAM_NAME) $(PNR_DIR)/7_final.v

# Views for the chip top
# Each corner's SPEF, Liberty and clock figures come from a session that loads
# that corner alone, so that no view can take another corner's delays. The
# model's SDC leaves out the driving cells, so that no arc holds the delay of
# the clock port's driver. Each mode's SDC is written as read on the extracted
# layout at the flow's corners.
VIEW_MODES := func shift
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).power.v \
	$(foreach pvt,$(SLOW_PVT) $(TYPICAL_PVT) $(FAST_PVT),$(DESIGN).$(pvt).lib $(DESIGN).$(pvt).spef) \
	$(foreach mode,$(VIEW_MODES),$(DESIGN).$(mode).sdc)
views: $(VIEWS_DIR)/$(DESIGN).md5
$(VIEWS_LAYOUT)/8_views.stamp: $(VIEWS_LAYOUT)/7_final.odb flow/views.tcl flow/views_extract.tcl $(LATE_SCRIPTS) $(TYPICAL_LIB_FILES) \
		$(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) FORCE
	$(late_stamp)
$(VIEWS_DIR)/$(DESIGN).md5: $(VIEWS_LAYOUT)/8_views.stamp
	@mkdir -p $(VIEWS_DIR)
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(VIEWS_LAYOUT)/8_views_model.sdc
	for corner in $(VIEW_CORNERS); do \
		CORNERS=$$corner STAGE_IN=$(VIEWS_LAYOUT)/7_final.def openroad -no_init -no_splash -threads $(THREADS) \
			-exit flow/views_extract.tcl 2>&1 | tee $(VIEWS_LAYOUT)/8_views_$${corner}_extract.log || exit 1; \
		CORNERS=$$corner FUNC_SDC=$(VIEWS_LAYOUT)/8_views_model.sdc STAGE_IN=$(VIEWS_LAYOUT)/7_final.odb \
			STAGE_OUT=$(VIEWS_LAYOUT)/8_views $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_LAYOUT)/8_views_$$corner.log || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		CORNERS="$(CORNERS)" VIEWS_MODE=$$mode STAGE_IN=$(VIEWS_LAYOUT)/7_final.odb \
			$(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_LAYOUT)/8_views_$$mode.log || exit 1; \
	done
	cp $(VIEWS_LAYOUT)/7_final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(VIEWS_LAYOUT)/7_final.power.v $(VIEWS_DIR)/$(DESIGN).power.v
	cp $(VIEWS_LAYOUT)/7_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cd $(VIEWS_DIR) && md5sum $(VIEW_FILES) > $(DESIGN).md5
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

# Timing models against the routed block, at ss and ff
VIEWS_CHECK_DIR ?= $(VIEWS_LAYOUT)/views_check
VIEWS_CHECK = STAGE_IN=$(VIEWS_LAYOUT)/7_final.odb VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) $(PNR) flow/views_check.tcl
.PHONY: views-check views-check-fault
views-check: views
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in slow fast; do \
		CORNERS=$$corner CHECK_SIDE=block $(VIEWS_CHECK) > $(VIEWS_CHECK_DIR)/block_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_CHECK_DIR)/block_$$corner.log; exit 1; }; \
		grep '^views_check:' $(VIEWS_CHECK_DIR)/block_$$corner.log; \
		CORNERS=$$corner CHECK_SIDE=model $(VIEWS_CHECK) > $(VIEWS_CHECK_DIR)/model_$$corner.log 2>&1 || status=1; \
		sed -n '/^views_check: .* against/,$$p' $(VIEWS_CHECK_DIR)/model_$$corner.log; \
		grep '^Error' $(VIEWS_CHECK_DIR)/model_$$corner.log; \
		grep -q '^views_check: PASS' $(VIEWS_CHECK_DIR)/model_$$corner.log || status=1; \
	done; \
	exit $$status

# Show that the model check fails on a model with one arc shifted
views-check-fault: views
	@mkdir -p $(VIEWS_CHECK_DIR)
	CORNERS=slow CHECK_SIDE=block $(VIEWS_CHECK) > $(VIEWS_CHECK_DIR)/block_fault.log 2>&1
	$(PYTHON) tests/cases/shift_model_arc.py --pin ch1_valid --type setup_rising --shift 0.2 \
		$(VIEWS_DIR)/$(DESIGN).$(SLOW_PVT).lib $(VIEWS_CHECK_DIR)/shifted.lib
	@if CORNERS=slow CHECK_SIDE=model VIEWS_CHECK_MODEL=$(VIEWS_CHECK_DIR)/shifted.lib $(VIEWS_CHECK) \
			> $(VIEWS_CHECK_DIR)/model_fault.log 2>&1; then \
		echo "views-check-fault: the shifted model passed, but it must fail"; exit 1; \
	fi
	@grep -e '^ch1 ' -e '^views_check: FAIL' $(VIEWS_CHECK_DIR)/model_fault.log
	@echo "views-check-fault: the shifted arc failed as it must"

