# Testbench in the four-state simulator

POPPY ?= poppy
PDK_ROOT ?= /opt/pdk
BENCH_DIR ?= build/bench
BENCH_TIMEOUT ?= 600
BENCH_CELL_MODELS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The clock gate wrapper needs the kit's cell model, which is read as a library
BENCH_SIM = timeout $(BENCH_TIMEOUT) $(POPPY) sim --threads 1 --seed 1 -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(BENCH_CELL_MODELS)/primitives.v -v $(BENCH_CELL_MODELS)/sky130_fd_sc_hd.v
BENCH_RUN_COUNT := $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_LOGS := $(foreach index,$(shell seq 0 $$(($(BENCH_RUN_COUNT) - 1))),$(BENCH_DIR)/fourstate/run$(index).log)
BENCH_FAULTS := beacon.rate beacon.record beacon.output beacon.monitor beacon.alt beacon.either gate.alt monitor.monitor workload.rate

bench_plusargs = python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][$(1)])'
bench_passed = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: bench-fourstate bench-fault FORCE

# Source list with absolute paths, so that a run can start in another folder
$(BENCH_DIR)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, os; d = json.load(open("design.json")); \
		print("\n".join(os.path.abspath(f) for f in d["files"] + d["bench"]["files"]))' > $@

# Every run of design.json, from an unknown start
bench-fourstate: $(BENCH_LOGS)
	@echo "bench-fourstate: $(BENCH_RUN_COUNT) runs passed"

$(BENCH_DIR)/fourstate/run%.log: $(BENCH_DIR)/files.f FORCE
	@mkdir -p $(@D)
	@plusargs="$$($(call bench_plusargs,$*))"; echo "bench-fourstate: $$plusargs"; \
		$(BENCH_SIM) -f $< --top doppler_tracker_tb $$plusargs > $@ 2>&1; status=$$?; \
		grep -e '^FIGURE' -e 'BENCH' -e 'mismatch' $@; \
		test $$status -eq 0 && $(call bench_passed,$@)

# A wrong expectation in a generated case must fail the run
bench-fault: $(BENCH_DIR)/files.f
	@for fault in $(BENCH_FAULTS); do \
		test=$${fault%.*}; kind=$${fault#*.}; folder=$(BENCH_DIR)/fault/$$fault; \
		rm -rf $$folder && mkdir -p $$folder/tests/cases; \
		python3 model/make_cases.py --only $$test --corrupt $$kind --out $$folder/tests/cases > $$folder/make_cases.log || exit 1; \
		(cd $$folder && $(BENCH_SIM) -f $(abspath $<) --top doppler_tracker_tb +test=$$test > sim.log 2>&1); \
		if $(call bench_passed,$$folder/sim.log); then echo "bench-fault: $$fault passed"; exit 1; fi; \
		echo "bench-fault: $$fault: $$(grep -m 1 'BENCH FAIL' $$folder/sim.log)"; \
	done
	@echo "bench-fault: every wrong expectation failed as it must"
