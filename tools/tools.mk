# Tool commands and recipes

GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS := 8
CHECK_THREADS := 2
CORDIC_ITERATIONS ?= 14

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CELLS_DIR ?= build/cells
SYNTH_DIR ?= build/synth
SRAM_NAME := sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_CELLS_LIB := $(CELLS_DIR)/sky130_fd_sc_hd__ss_100C_1v60.approved.lib
SRAM_FLOW_LIB := $(CELLS_DIR)/$(SRAM_NAME).lib
CELL_VIEWS := $(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt $(SLOW_CELLS_LIB) $(SRAM_FLOW_LIB)

# Commands for the flow's stages, the router's is in tools/pnr.mk
SYNTHESIZE = $(GATESYN) tools/synth.tcl
SIMULATE = $(POPPY) sim
VERILATE = $(POPPY) verilate
EQUIVALENCE = $(EQCHECK) --config

# Rewrite the settings file only when the iteration count changes
$(SYNTH_DIR)/settings.txt: synth-settings
	@mkdir -p $(@D)
	@echo "CORDIC_ITERATIONS=$(CORDIC_ITERATIONS)" | cmp -s - $@ || echo "CORDIC_ITERATIONS=$(CORDIC_ITERATIONS)" > $@

# Synthesis
$(SYNTH_DIR)/doppler_tracker.v $(SYNTH_DIR)/area.json &: tools/synth.tcl constraints/func.sdc $(RTL_FILES) $(CELL_VIEWS) \
		$(SYNTH_DIR)/settings.txt
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(CELLS_DIR) $(CORDIC_ITERATIONS) $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(synth:|Warning|Note: \[FLOW-04[0126]\])' $(SYNTH_DIR)/synth.log

# Reference for the equivalence check
# Scan outputs are taken off both sides, because the flow stitches chains
# that the RTL ties low.
$(SYNTH_DIR)/reference/ref.v: $(RTL_FILES) $(CELL_VIEWS) $(SYNTH_DIR)/settings.txt
	@mkdir -p $(@D)
	$(GATESYN) ref --threads $(CHECK_THREADS) --top doppler_tracker -G CORDIC_ITERATIONS=$(CORDIC_ITERATIONS) \
		--lib $(SLOW_CELLS_LIB) --lib $(SRAM_FLOW_LIB) --remove-port scan_out \
		--findings $(SYNTH_DIR)/reference/findings.txt -o $@ $(RTL_FILES)

# Equivalence of a netlist with the RTL, in folder $(2)
# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs copied one level down.
define equivalence
	rm -rf $(2)/in && mkdir -p $(2)/in
	cp $(SYNTH_DIR)/reference/ref.v $(SYNTH_DIR)/reference/ref.v.boxes $(SLOW_CELLS_LIB) $(SRAM_FLOW_LIB) $(2)/in/
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	python3 tools/drop_ports.py --port scan_out $(1) $(2)/in/net.v
	sed -e 's|@IGNORED@|$(3)|' tools/equivalence.yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIVALENCE) job.yaml > eqcheck.log 2>&1; status=$$?; \
		tail -5 eqcheck.log; echo "equivalence: $(1): exit $$status"; exit $$status
endef

.PHONY: synth synth-settings equivalence-synth equivalence-placed
synth: $(SYNTH_DIR)/doppler_tracker.v

equivalence-synth: $(SYNTH_DIR)/doppler_tracker.v $(SYNTH_DIR)/reference/ref.v
	$(call equivalence,$(SYNTH_DIR)/doppler_tracker.v,$(SYNTH_DIR)/equivalence,[])

# The placed netlist holds taps and fill, which have no function
PHYSICAL_CELLS := [sky130_fd_sc_hd__tap*, sky130_fd_sc_hd__fill*, sky130_fd_sc_hd__decap*]
equivalence-placed: $(SYNTH_DIR)/doppler_tracker.v $(SYNTH_DIR)/reference/ref.v
	$(call equivalence,$(PLACED_NETLIST),$(dir $(PLACED_NETLIST))equivalence,$(PHYSICAL_CELLS))
