# Sign-off of the releases

# Routed databases of releases 1.0 to 1.8 against their record
# A database that differs from the record has not been signed off, and
# make signoff-all signs off every release in full.
ROUTED_RECORD ?= signoff/routed.sha256
ROUTED_DATABASES := $(PNR_DIR)/7_final.odb $(ECO_PNR_DIR)/7_final.odb $(SPARE_PNR_DIR)/7_final.odb $(METAL_PNR_DIR)/7_final.odb \
	$(POWER_PNR_DIR)/7_final.odb $(GRADE_PNR_DIR)/7_final.odb $(COMPACT_PNR_DIR)/7_final.odb $(SRAMCLOCK_PNR_DIR)/7_final.odb \
	$(STATIONRESET_PNR_DIR)/7_final.odb
ROUTED_FAULT_RECORD := $(PNR_DIR)/routed_fault.sha256
ROUTED_FAULT_LOG := $(PNR_DIR)/routed_fault.log

# Check the databases against record $(1), printing both sides
define routed_hashes
echo "routed-hashes: recorded in $(1)"; grep -v '^#' $(1) || exit 1; \
for database in $(ROUTED_DATABASES); do \
	awk -v path=$$database '!/^#/ && $$2 == path { found = 1 } END { exit !found }' $(1) \
		|| { echo "routed-hashes: $$database is not in $(1)"; exit 1; }; \
done; \
echo "routed-hashes: found"; sha256sum $(ROUTED_DATABASES); \
sha256sum --strict --check $(1)
endef

.PHONY: routed-hashes routed-hashes-fault
routed-hashes:
	@$(call routed_hashes,$(ROUTED_RECORD))
	@echo "routed-hashes: the $(words $(ROUTED_DATABASES)) databases equal the record"

# Show that the check fails on a record with one hash changed
# The copy has the first digit of release 1.0's hash changed.
routed-hashes-fault:
	awk '!/^#/ && !changed { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); changed = 1 } { print }' \
		$(ROUTED_RECORD) > $(ROUTED_FAULT_RECORD)
	@if cmp -s $(ROUTED_RECORD) $(ROUTED_FAULT_RECORD); then echo "routed-hashes-fault: no hash was changed"; exit 1; fi
	@diff $(ROUTED_RECORD) $(ROUTED_FAULT_RECORD) | grep '^[<>]' || true
	@if ( $(call routed_hashes,$(ROUTED_FAULT_RECORD)) ) > $(ROUTED_FAULT_LOG) 2>&1; then \
		cat $(ROUTED_FAULT_LOG); echo "routed-hashes-fault: the changed hash passed, but it must fail"; exit 1; fi
	@cat $(ROUTED_FAULT_LOG)
	@grep -q ': FAILED$$' $(ROUTED_FAULT_LOG) || { echo "routed-hashes-fault: no database was found to differ"; exit 1; }
	@echo "routed-hashes-fault: the changed hash was found"

# Builds of every release
# Releases 1.1 to 1.3 each start from the routed database of the release
# before, so they follow release 1.0 in one build. Releases 1.4 and 1.5 are
# whole flows from their own netlists and run beside it, and release 1.6
# starts once both have ended, so that no more than three builds share the
# cores. Releases 1.7 and 1.8 are ECOs on the routed database of the release
# before and follow release 1.6 in the same build. Release 1.10 is an ECO on
# release 1.5 and follows it. Release 1.9 is an ECO on release 1.4, but its
# sources are copied from release 1.5's, so it follows release 1.8, when no
# other build can write them. Each ECO release also builds its reference
# netlist for the equivalence check. The approved cell views, which
# every build reads, are made first with release 1.0's netlist, so that no two
# builds write the same file.
# Each build runs on the flow's 8 threads, not on a share of the cores. The
# thread count enters no stamp, but the recorded databases were made on 8,
# and only the stages after placement have given the same database on 4.
BUILD_THREADS := 8
SIGNOFF_BUILDS := build-1.0-to-1.3 build-1.4 build-1.5
SIGNOFF_LATE_BUILDS := build-1.6
.PHONY: signoff-builds $(SIGNOFF_BUILDS) $(SIGNOFF_LATE_BUILDS)
build-1.0-to-1.3: finish views eco-finish eco-views spare-finish spare-views metal-synth metal-finish metal-views
build-1.4: power-views
build-1.5: grade-views gradereset-views gradereset-synth
build-1.6: compact-views sramclock-views stationreset-views stationreset-synth powerreset-views powerreset-synth

# Start build $$build in the background, adding its process to $$pids
define start_build
echo "signoff-builds: $$build started on $(BUILD_THREADS) threads at $$(date +%T), log $(SIGNOFF_DIR)/$$build.log"; \
{ $(MAKE) --no-print-directory THREADS=$(BUILD_THREADS) $$build > $(SIGNOFF_DIR)/$$build.log 2>&1 \
	&& echo "signoff-builds: $$build ended at $$(date +%T)" \
	|| { tail -20 $(SIGNOFF_DIR)/$$build.log; echo "signoff-builds: $$build FAILED at $$(date +%T)"; exit 1; }; } & \
pids="$$pids $$!"
endef

signoff-builds:
	$(MAKE) --no-print-directory cells synth
	@mkdir -p $(SIGNOFF_DIR); pids=; status=0; \
	for build in $(SIGNOFF_BUILDS); do $(start_build); done; \
	echo "signoff-builds: $(SIGNOFF_LATE_BUILDS) waits for the builds after the first"; \
	first=$$(echo $$pids | cut -d' ' -f1); \
	for pid in $$(echo $$pids | cut -d' ' -f2-); do wait $$pid || status=1; done; \
	pids=$$first; \
	for build in $(SIGNOFF_LATE_BUILDS); do $(start_build); done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# Sign-offs at the release bars
# Two sign-offs run side by side, each on half of the cores, and the next
# starts when one ends. Four at once, and once three, ran out of the
# machine's 47 GB in their routing checks.
# A release run compares its figures with runs/signoff.csv, so the figures of a
# changed layout are first recorded in a run of their own
# (SIGNOFF_FLAGS=--record), and the renewed file committed.
SIGNOFF_FLAGS ?= --release
SIGNOFF_PARALLEL ?= 2
SIGNOFF_JOBS ?= $(shell echo $$(( $$(nproc) / 2 )))
SIGNOFF_CURRENT := $(DESIGN)_powerreset $(DESIGN)_gradereset $(DESIGN)_stationreset
SIGNOFF_RELEASES := $(DESIGN) $(DESIGN)_eco $(DESIGN)_spare $(DESIGN)_metal $(DESIGN)_power $(DESIGN)_grade \
	$(DESIGN)_compact $(DESIGN)_sramclock $(DESIGN)_stationreset $(DESIGN)_powerreset $(DESIGN)_gradereset
SIGNOFF_CONFIGS ?= $(SIGNOFF_CURRENT)
.PHONY: signoff-runs
signoff-runs:
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_PARALLEL) ]; do wait -n; done; \
		echo "signoff: $$config started on $(SIGNOFF_JOBS) cores at $$(date +%T)"; \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$$config $(SIGNOFF_FLAGS) \
			> $(SIGNOFF_DIR)/$$config.log 2>&1 & \
	done; \
	wait; \
	echo "signoff: sign-offs ended at $$(date +%T)"; \
	for config in $(SIGNOFF_CONFIGS); do \
		echo "signoff: $$config"; cat $(SIGNOFF_DIR)/$$config.log; \
		tail -1 $(SIGNOFF_DIR)/$$config.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status

# Current releases
# Every release is rebuilt, releases 1.0 to 1.8 are held to their record, and
# releases 1.9, 1.10 and 1.8 are signed off with their own checks.
CURRENT_CHECKS := powerreset-checks powerreset-spef-check gradereset-checks gradereset-spef-check stationreset-checks \
	stationreset-spef-check powerreset-equivalence-final gradereset-equivalence-final stationreset-equivalence-final
.PHONY: signoff signoff-all
signoff:
	$(MAKE) --no-print-directory signoff-builds
	@status=0; \
	for step in routed-hashes routed-hashes-fault signoff-runs $(CURRENT_CHECKS); do \
		echo "signoff: $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	exit $$status

# Every release
# Each release is signed off, then the own checks run on each final layout and
# the analyses on release 1.0's.
OWN_CHECKS := check-floorplan check-scan check-reset check-reset-netlist check-clock check-hold check-cells-final \
	views-check views-check-fault analysis equivalence-routed
RELEASE_CHECKS := eco-checks spare-checks metal-checks power-checks power-spef-check grade-checks grade-spef-check \
	compact-checks compact-spef-check sramclock-checks sramclock-spef-check stationreset-checks stationreset-spef-check \
	powerreset-checks powerreset-spef-check gradereset-checks gradereset-spef-check
signoff-all:
	$(MAKE) --no-print-directory signoff-builds
	@status=0; \
	$(MAKE) --no-print-directory signoff-runs SIGNOFF_CONFIGS="$(SIGNOFF_RELEASES)" || status=1; \
	for check in $(OWN_CHECKS); do \
		echo "signoff-all: $$check"; \
		$(MAKE) --no-print-directory $$check SCAN_NETLIST=$(PNR_DIR)/7_final.v RESET_NETLIST=$(PNR_DIR)/7_final.v \
			CLOCK_DB=$(PNR_DIR)/7_final.odb HOLD_DB=$(PNR_DIR)/7_final.odb || { echo "signoff-all: $$check FAILED"; status=1; }; \
	done; \
	for check in $(RELEASE_CHECKS); do \
		echo "signoff-all: $$check"; \
		$(MAKE) --no-print-directory $$check || { echo "signoff-all: $$check FAILED"; status=1; }; \
	done; \
	exit $$status
