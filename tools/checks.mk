# Own checks: scan shift, reset X, clock tree, hold share

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

CHECK_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
CHECK_CELL_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CHECK_SRAM_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
CHECK_TIMING_LIBERTY ?= $(or $(LIB_FILES),build/cells/sky130_fd_sc_hd__ss_100C_1v60.approved.lib \
	build/cells/sky130_sram_1kbyte_1rw1r_32x256_8.lib)

SCAN_NETLIST ?= $(or $(PLACED_NETLIST),build/pnr/3_detail_place.v)
SCAN_DIR ?= $(CHECKS_DIR)/scan
# Trace option for layouts with spare flops: --leave-out-tied
SCAN_SPARES ?=
RESET_RTL ?= $(sort $(wildcard rtl/*.sv))
RESET_NETLIST ?= $(or $(NETLIST),build/synth/doppler_tracker.v)
RESET_DIR ?= $(CHECKS_DIR)/reset
CLOCK_DB ?= $(or $(PNR_DIR),build/pnr)/4_cts.odb
CLOCK_SDC ?= $(or $(FUNC_SDC),constraints/func.sdc)
CLOCK_DIR ?= $(CHECKS_DIR)/clock
HOLD_DB ?= $(or $(PNR_DIR),build/pnr)/6_final.odb
HOLD_DIR ?= $(CHECKS_DIR)/hold

# Simulator with the cell models
# Flops get one unit of clock-to-output, because the functional models give
# clock buffers none and a zero-delay flop races the deeper leaves of the tree.
CHECK_SIM = timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --seed 1 -nospecify
CHECK_SIM_MODELS = -DFUNCTIONAL -DUNIT_DELAY=\#1 $(CHECK_CELL_MODELS)/primitives.v $(CHECK_CELL_MODELS)/sky130_fd_sc_hd.v $(CHECK_SRAM_MODEL)
check_power_pins = $$(grep -q '\.VPWR(' $(1) && echo -DUSE_POWER_PINS)
# The SRAM model prints every access, so the sweep floods the log
check_sim_summary = grep -v -e ' Writing ' -e ' Reading ' -e 'warning:' $(1) | tail -n 40

.PHONY: check-scan check-scan-fault check-reset check-reset-netlist check-reset-fault \
	check-clock check-clock-fault check-hold check-hold-fault

# Scan shift
check-scan:
	@test -f $(SCAN_NETLIST) || { echo "check-scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "check-scan: tracing chains in $(SCAN_NETLIST)"
	timeout $(CHECK_TIMEOUT) python3 scripts/scan_chains.py $(SCAN_NETLIST) --liberty $(CHECK_CELL_LIBERTY) \
		--liberty $(CHECK_SRAM_LIBERTY) --include $(SCAN_DIR)/scan_chains.svh $(SCAN_SPARES)
	@echo "check-scan: shifting every chain in the simulator"
	@$(CHECK_SIM) $(CHECK_SIM_MODELS) $(call check_power_pins,$(SCAN_NETLIST)) +incdir+$(SCAN_DIR) \
		$(SCAN_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1; \
		status=$$?; $(call check_sim_summary,$(SCAN_DIR)/sim.log); \
		test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log

# Broken chains must fail
check-scan-fault:
	@test -f $(SCAN_NETLIST) || { echo "check-scan-fault: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_fault
	python3 tests/cases/scan_break.py --fault move_scd $(SCAN_NETLIST) $(CHECKS_DIR)/scan_fault/move_scd.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_NETLIST=$(CHECKS_DIR)/scan_fault/move_scd.v \
		SCAN_DIR=$(CHECKS_DIR)/scan_fault/move_scd > $(CHECKS_DIR)/scan_fault/move_scd.log 2>&1; then \
		echo "check-scan-fault: a moved SCD connection passed"; exit 1; fi
	@grep -e 'fault:' -e 'SCAN TRACE' $(CHECKS_DIR)/scan_fault/move_scd.log
	@grep -q '^scan_chains: fault: chain' $(CHECKS_DIR)/scan_fault/move_scd.log
	python3 tests/cases/scan_break.py --fault hold_sce $(SCAN_NETLIST) $(CHECKS_DIR)/scan_fault/hold_sce.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_NETLIST=$(CHECKS_DIR)/scan_fault/hold_sce.v \
		SCAN_DIR=$(CHECKS_DIR)/scan_fault/hold_sce > $(CHECKS_DIR)/scan_fault/hold_sce.log 2>&1; then \
		echo "check-scan-fault: a flop with SCE held low passed"; exit 1; fi
	@grep -e 'SCAN TRACE' -e 'scan_shift: chain' -e '^ *[0-9]' -e 'SCAN SHIFT' $(CHECKS_DIR)/scan_fault/hold_sce.log
	@grep -q '^SCAN SHIFT FAIL' $(CHECKS_DIR)/scan_fault/hold_sce.log
	@echo "check-scan-fault: both broken netlists failed as they must"

# Four-state reset, RTL and synthesized netlist
check-reset:
	@mkdir -p $(RESET_DIR)
	@echo "check-reset: RTL from an all-X start"
	@$(CHECK_SIM) $(CHECK_SIM_MODELS) $(RESET_RTL) tb/reset_xcheck_tb.sv --top reset_xcheck_tb \
		> $(RESET_DIR)/rtl.log 2>&1; \
		status=$$?; $(call check_sim_summary,$(RESET_DIR)/rtl.log); \
		test $$status -eq 0 && grep -q '^RESET XCHECK PASS' $(RESET_DIR)/rtl.log

check-reset-netlist:
	@test -f $(RESET_NETLIST) || { echo "check-reset-netlist: no netlist $(RESET_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@echo "check-reset-netlist: $(RESET_NETLIST) from an all-X start"
	@$(CHECK_SIM) $(CHECK_SIM_MODELS) $(call check_power_pins,$(RESET_NETLIST)) $(RESET_NETLIST) \
		tb/reset_xcheck_tb.sv --top reset_xcheck_tb > $(RESET_DIR)/netlist.log 2>&1; \
		status=$$?; $(call check_sim_summary,$(RESET_DIR)/netlist.log); \
		test $$status -eq 0 && grep -q '^RESET XCHECK PASS' $(RESET_DIR)/netlist.log

# An output register without reset must fail
check-reset-fault:
	@mkdir -p $(CHECKS_DIR)/reset_fault
	python3 tests/cases/reset_drop.py rtl/lane_output.sv $(CHECKS_DIR)/reset_fault/lane_output.sv \
		out_valid --load-when valid
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset RESET_DIR=$(CHECKS_DIR)/reset_fault \
		RESET_RTL="$(filter-out rtl/lane_output.sv,$(RESET_RTL)) $(CHECKS_DIR)/reset_fault/lane_output.sv" \
		> $(CHECKS_DIR)/reset_fault/make.log 2>&1; then \
		echo "check-reset-fault: the patched RTL passed"; exit 1; fi
	@grep -e 'reset_xcheck:' -e 'RESET XCHECK' $(CHECKS_DIR)/reset_fault/make.log | tail -n 8
	@grep -q '^RESET XCHECK FAIL' $(CHECKS_DIR)/reset_fault/make.log
	@echo "check-reset-fault: the patched RTL failed as it must"

# Clock tree at ss, from the database after the tree
$(CLOCK_DIR)/load.tcl: $(MAKEFILE_LIST)
	@mkdir -p $(CLOCK_DIR)
	@{ for lib in $(CHECK_TIMING_LIBERTY); do echo "read_liberty $$lib"; done; \
		echo "read_db $(CLOCK_DB)"; \
		echo "read_sdc $(CLOCK_SDC)"; \
		echo "source $(FLOW_HOME)/platforms/sky130hd/setRC.tcl"; \
		echo "set_wire_rc -signal -layer met2"; \
		echo "estimate_parasitics -placement"; } > $@

check-clock: $(CLOCK_DIR)/load.tcl
	@test -f $(CLOCK_DB) || { echo "check-clock: no database $(CLOCK_DB)"; exit 1; }
	@echo "check-clock: insertion and skew of $(CLOCK_DB)"
	{ cat $(CLOCK_DIR)/load.tcl; echo "source scripts/clock_report.tcl"; } > $(CLOCK_DIR)/run.tcl
	CLOCK_REPORT_SINKS=$(CLOCK_DIR)/sinks.csv timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) \
		-exit $(CLOCK_DIR)/run.tcl

# A heavily loaded leaf must fail
check-clock-fault: $(CLOCK_DIR)/load.tcl
	@test -f $(CLOCK_DB) || { echo "check-clock-fault: no database $(CLOCK_DB)"; exit 1; }
	{ cat $(CLOCK_DIR)/load.tcl; echo "source tests/cases/clock_heavy_leaf.tcl"; \
		echo "source scripts/clock_report.tcl"; } > $(CLOCK_DIR)/fault.tcl
	@if timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) -exit $(CLOCK_DIR)/fault.tcl \
		> $(CLOCK_DIR)/fault.log 2>&1; then echo "check-clock-fault: the heavy leaf passed"; exit 1; fi
	@grep -e 'clock_heavy_leaf' -e '^clk' -e '^ring_clk' -e 'fault:' -e 'CLOCK REPORT' $(CLOCK_DIR)/fault.log
	@grep -q '^clock_report: fault: clk' $(CLOCK_DIR)/fault.log
	@echo "check-clock-fault: the heavy leaf failed as it must"

# Hold buffer share of the routed design
check-hold:
	@test -f $(HOLD_DB) || { echo "check-hold: no database $(HOLD_DB)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@echo "check-hold: hold buffers in $(HOLD_DB)"
	{ echo "read_db $(HOLD_DB)"; echo "source scripts/hold_share.tcl"; } > $(HOLD_DIR)/run.tcl
	timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) -exit $(HOLD_DIR)/run.tcl

# Hold padded far past need must fail
check-hold-fault: $(CLOCK_DIR)/load.tcl
	@test -f $(CLOCK_DB) || { echo "check-hold-fault: no database $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	{ cat $(CLOCK_DIR)/load.tcl; echo "set_propagated_clock [all_clocks]"; \
		echo "source tests/cases/hold_pad.tcl"; echo "source scripts/hold_share.tcl"; } > $(HOLD_DIR)/fault.tcl
	@if timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) -exit $(HOLD_DIR)/fault.tcl \
		> $(HOLD_DIR)/fault.log 2>&1; then echo "check-hold-fault: the padded design passed"; exit 1; fi
	@grep -e 'hold_pad' -e 'RSZ-0032' -e 'hold_share' -e 'HOLD SHARE' $(HOLD_DIR)/fault.log
	@grep -q '^HOLD SHARE FAIL' $(HOLD_DIR)/fault.log
	@echo "check-hold-fault: the padded design failed as it must"
