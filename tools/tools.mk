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

# Equivalence of a netlist with the RTL, in folder $(2), with the job lines of
# file $(4) added
# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs copied one level down.
define equivalence
	rm -rf $(2)/in && mkdir -p $(2)/in
	cp $(SYNTH_DIR)/reference/ref.v $(SYNTH_DIR)/reference/ref.v.boxes $(SLOW_CELLS_LIB) $(SRAM_FLOW_LIB) $(2)/in/
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	python3 tools/drop_ports.py --port scan_out $(1) $(2)/in/net.v
	sed -e 's|@IGNORED@|$(3)|' tools/equivalence.yaml > $(2)/job.yaml
	$(if $(4),cat $(4) >> $(2)/job.yaml)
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

# Equivalence of each release's routed netlist with its RTL
# The layouts are no prerequisites, so that a check never starts a layout
# stage, and a missing netlist fails the check.
# The lane gate's clones in the clock tree are latches that can power up
# apart, so the routed job starts from both resets (tools/equivalence_routed.yaml).
# Spare cells and their tie cells stay in, because nothing that is compared
# reads them.
ROUTED_NETLIST ?= $(PNR_DIR)/7_final.v
ROUTED_CHECK_DIR ?= $(dir $(ROUTED_NETLIST))equivalence_final
ROUTED_IGNORED := [sky130_fd_sc_hd__tap*, sky130_fd_sc_hd__fill*, sky130_fd_sc_hd__decap*, sky130_fd_sc_hd__diode*]

define routed_equivalence
	@test -f $(1) || { echo "equivalence: $(1) is missing, so release $(5) fails the check"; exit 1; }
	$(MAKE) --no-print-directory $(2)
	$(MAKE) --no-print-directory equivalence-routed-netlist ROUTED_NETLIST=$(1) SYNTH_DIR=$(3) RTL_FILES="$(4)"
endef

.PHONY: equivalence-routed-netlist equivalence-final eco-equivalence-final spare-equivalence-final \
	metal-equivalence-final power-equivalence-final grade-equivalence-final compact-equivalence-final sramclock-equivalence-final \
	stationreset-equivalence-final powerreset-equivalence-final gradereset-equivalence-final equivalence-routed \
	equivalence-final-fault
equivalence-routed-netlist: $(SYNTH_DIR)/reference/ref.v
	$(call equivalence,$(ROUTED_NETLIST),$(ROUTED_CHECK_DIR),$(ROUTED_IGNORED),tools/equivalence_routed.yaml)
	python3 tools/equivalence_report.py $(ROUTED_CHECK_DIR)/report.json

equivalence-final:
	$(call routed_equivalence,$(PNR_DIR)/7_final.v,synth,$(SYNTH_DIR),$(RTL_FILES),1.0)
eco-equivalence-final:
	$(call routed_equivalence,$(ECO_PNR_DIR)/7_final.v,eco-synth,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),1.1)
spare-equivalence-final:
	$(call routed_equivalence,$(SPARE_PNR_DIR)/7_final.v,eco-synth,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),1.2)
metal-equivalence-final:
	$(call routed_equivalence,$(METAL_PNR_DIR)/7_final.v,metal-synth,$(METAL_SYNTH_DIR),$(METAL_RTL_FILES),1.3)
power-equivalence-final:
	$(call routed_equivalence,$(POWER_PNR_DIR)/7_final.v,power-synth,$(POWER_SYNTH_DIR),$(POWER_RTL_FILES),1.4)
grade-equivalence-final:
	$(call routed_equivalence,$(GRADE_PNR_DIR)/7_final.v,grade-synth,$(GRADE_SYNTH_DIR),$(GRADE_RTL_FILES),1.5)
compact-equivalence-final:
	$(call routed_equivalence,$(COMPACT_PNR_DIR)/7_final.v,compact-synth,$(COMPACT_SYNTH_DIR),$(GRADE_RTL_FILES),1.6)
sramclock-equivalence-final:
	$(call routed_equivalence,$(SRAMCLOCK_PNR_DIR)/7_final.v,compact-synth,$(COMPACT_SYNTH_DIR),$(GRADE_RTL_FILES),1.7)
stationreset-equivalence-final:
	$(call routed_equivalence,$(STATIONRESET_PNR_DIR)/7_final.v,stationreset-synth,$(STATIONRESET_SYNTH_DIR),$(STATIONRESET_RTL_FILES),1.8)
powerreset-equivalence-final:
	$(call routed_equivalence,$(POWERRESET_PNR_DIR)/7_final.v,powerreset-synth,$(POWERRESET_SYNTH_DIR),$(POWERRESET_RTL_FILES),1.9)
gradereset-equivalence-final:
	$(call routed_equivalence,$(GRADERESET_PNR_DIR)/7_final.v,gradereset-synth,$(GRADERESET_SYNTH_DIR),$(GRADERESET_RTL_FILES),1.10)

# All releases, one after another
# Releases 1.1 and 1.2 share a reference, which two runs side by side would
# both write.
ROUTED_CHECKS := equivalence-final eco-equivalence-final spare-equivalence-final metal-equivalence-final \
	power-equivalence-final grade-equivalence-final compact-equivalence-final sramclock-equivalence-final \
	stationreset-equivalence-final powerreset-equivalence-final gradereset-equivalence-final
equivalence-routed:
	@status=0; \
	for check in $(ROUTED_CHECKS); do \
		echo "equivalence-routed: $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "equivalence-routed: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Show that the routed check fails on a netlist with one pin moved
# Input A of the first xor2 cell is moved to the net of its input B, so that
# its output is held at 0. Exit 1 or 2 of the checker counts as found, and a
# refused job does not.
FAULT_NETLIST := $(PNR_DIR)/equivalence_fault.v
FAULT_DIR := $(PNR_DIR)/equivalence_fault
equivalence-final-fault:
	@test -f $(PNR_DIR)/7_final.v || { echo "equivalence-final-fault: $(PNR_DIR)/7_final.v is missing"; exit 1; }
	perl -0pe 's/(sky130_fd_sc_hd__xor2_\d+ (\S+) \(\.A\()([^)]+)(\),\s*\.B\()([^)]+)/print STDERR "equivalence-final-fault: $$2 A moved from $$3 to $$5\n"; "$$1$$5$$4$$5"/e' \
		$(PNR_DIR)/7_final.v > $(FAULT_NETLIST)
	@! cmp -s $(PNR_DIR)/7_final.v $(FAULT_NETLIST) || { echo "equivalence-final-fault: no pin was moved"; exit 1; }
	@$(MAKE) --no-print-directory synth
	@if $(MAKE) --no-print-directory equivalence-routed-netlist ROUTED_NETLIST=$(FAULT_NETLIST) ROUTED_CHECK_DIR=$(FAULT_DIR) \
			> $(FAULT_DIR).log 2>&1; then \
		echo "equivalence-final-fault: the moved pin passed, but it must fail"; exit 1; fi
	grep -E 'Verdict|^equivalence: ' $(FAULT_DIR).log | cut -c1-300
	@grep -qE '^equivalence: .*: exit [12]$$' $(FAULT_DIR).log || { echo "equivalence-final-fault: the check did not run"; exit 1; }
	@echo "equivalence-final-fault: the moved pin was found"
