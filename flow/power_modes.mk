# Power by operating mode of releases 1.3 to 1.7

# A release is NAME:FOLDER, or NAME:FOLDER:PERIOD for a grade at another core
# period. Such a grade's func mode takes that period, and its modes are read
# from doppler_tracker_modes_MODE_PERIODns.toml. A layout of another release's
# function adds that release's folder and its own outline suffix, as in
# 1v6:compact:10:grade:_compact.
POWER_MODES ?= whole full no_samples lane0_off lanes_off
POWER_MODE_RELEASES ?= 1v3:metal 1v4:power 1v5:grade:10 1v6:compact:10:grade:_compact \
	1v7:sramclock:10:grade:_compact
POWER_MODE_JOBS ?= 4
POWER_MODE_PARALLEL ?= 2

power_mode_name = $(word 1,$(subst :, ,$(1)))
power_mode_folder = $(word 2,$(subst :, ,$(1)))
power_mode_period = $(word 3,$(subst :, ,$(1)))
power_mode_bench = $(or $(word 4,$(subst :, ,$(1))),$(call power_mode_folder,$(1)))
power_mode_windows = $(if $(call power_mode_period,$(1)),_$(call power_mode_period,$(1))ns)
power_mode_report = $(SIGNOFF_DIR)/$(DESIGN)_$(call power_mode_folder,$(1))/report.json

.PHONY: power-modes power-modes-table power-cases power-windows power-windows-fault

# Cases of the power modes, from release 1.3's model
power-cases: $(METAL_DIR)/source.stamp
	$(PYTHON) tests/power_cases.py --model $(METAL_SOURCE)/model --out tests/cases

# Run the power check of every release and mode, two at a time
# A release's whole run is compared with its own sign-off where that has run.
power-modes: $(foreach release,$(POWER_MODE_RELEASES),build/$(call power_mode_bench,$(release))/source.stamp)
	@mkdir -p $(SIGNOFF_DIR)
	@for release in $(POWER_MODE_RELEASES); do for mode in $(POWER_MODES); do \
		echo "$$release" | tr ':' ' ' | { read name folder period bench outline; \
			echo "$$name $$folder $$mode $${period:--} $${bench:-$$folder} $${outline:--}"; }; \
		done; done | \
	xargs -P $(POWER_MODE_PARALLEL) -L 1 sh -c 'period=$${3#-}; outline=$${5#-}; \
		echo "power-modes: release $$0 mode $$2"; \
		signoff run signoff/$(DESIGN)_modes.toml --only power -D release=$$1 -D mode=$$2$${period:+_$${period}ns} \
			$${period:+-D period=$$period} -D bench=$$4 $${outline:+-D outline=$$outline} -j $(POWER_MODE_JOBS) \
			--out $(SIGNOFF_DIR)/modes_$$0_$$2 > $(SIGNOFF_DIR)/modes_$$0_$$2.log 2>&1; \
		tail -1 $(SIGNOFF_DIR)/modes_$$0_$$2.log'
	$(power_mode_table)

# Print the table of the runs already made
power-modes-table:
	$(power_mode_table)

power_mode_table = $(PYTHON) scripts/power_modes.py --runs $(SIGNOFF_DIR) --modes $(POWER_MODES) \
	--json $(SIGNOFF_DIR)/modes_table.json $(foreach release,$(POWER_MODE_RELEASES),--release \
	$(call power_mode_name,$(release))$(if $(call power_mode_period,$(release)),:$(call power_mode_period,$(release)))$(if \
	$(wildcard $(call power_mode_report,$(release))),=$(call power_mode_report,$(release))))

# Bench runs for the windows of the power modes
# The bench runs in Verilator from seed 1 at the design file's period, as the
# power check runs it, so that the windows fall on that run's timeline. A probe
# above the bench prints each segment's edges and the lane enables.
VERILATOR ?= verilator
POWER_WINDOW_CASES := workload gate lanes_off
power_window_dir = $(SIGNOFF_DIR)/modes_$(call power_mode_name,$(1))_windows
power_window_design = eco/$(call power_mode_folder,$(1))_design.json
power_window_files = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(1)")); \
	print(" ".join(design["files"] + design["bench"]["files"]))')
power_window_period = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')

# Build the bench of release $(1) under the probe and run the cases
# The lanes_off case stands in tests/cases, the others in the release's sources.
define power_window_runs
	@mkdir -p $(call power_window_dir,$(1))
	$(PYTHON) scripts/mode_windows.py --write-probe $(call power_window_dir,$(1))/probe.sv
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(POWER_MODE_JOBS) \
		--Mdir $(call power_window_dir,$(1))/obj --top-module mode_windows_probe -o bench \
		$(call power_window_dir,$(1))/probe.sv $(call power_window_files,$(call power_window_design,$(1))) \
		> $(call power_window_dir,$(1))/build.log 2>&1 || { tail -20 $(call power_window_dir,$(1))/build.log; exit 1; }
	@for case in $(POWER_WINDOW_CASES); do \
		cases=build/$(call power_mode_folder,$(1))/src/tests/cases; test $$case = lanes_off && cases=tests/cases; \
		echo "power-windows: release $(call power_mode_name,$(1)) case $$case"; \
		$(call power_window_dir,$(1))/obj/bench +verilator+seed+1 +test=$$case +cases=$$cases \
			+period_ns=$(call power_window_period,$(call power_window_design,$(1))) \
			> $(call power_window_dir,$(1))/$$case.log 2>&1; \
	done

endef

# Check every release's mode windows against its own runs
# A release that runs another release's design file shares its windows.
POWER_WINDOW_RELEASES = $(foreach release,$(POWER_MODE_RELEASES),$(if $(word 4,$(subst :, ,$(release))),,$(release)))
power-windows: $(foreach release,$(POWER_WINDOW_RELEASES),build/$(call power_mode_folder,$(release))/source.stamp)
	$(foreach release,$(POWER_WINDOW_RELEASES),$(call power_window_runs,$(release)))
	@status=0; $(foreach release,$(POWER_WINDOW_RELEASES),$(PYTHON) scripts/mode_windows.py \
		--logs $(call power_window_dir,$(release)) --period $(call power_window_period,$(call power_window_design,$(release))) \
		--windows "$(call power_mode_windows,$(release))" || status=1;) exit $$status

# Show that the check fails on release 1.4's windows at release 1.5's period
power-windows-fault:
	@test -f $(SIGNOFF_DIR)/modes_1v5_windows/workload.log || { echo "power-windows-fault: run make power-windows first"; exit 1; }
	@if $(PYTHON) scripts/mode_windows.py --logs $(SIGNOFF_DIR)/modes_1v5_windows --period 10 \
			> $(SIGNOFF_DIR)/modes_windows_fault.log 2>&1; then \
		cat $(SIGNOFF_DIR)/modes_windows_fault.log; echo "power-windows-fault: the 12.5 ns windows passed at 10 ns, but they must fail"; exit 1; fi
	@grep -E 'does not lie|fewer than|MODE WINDOWS' $(SIGNOFF_DIR)/modes_windows_fault.log
	@echo "power-windows-fault: the 12.5 ns windows failed at 10 ns"
