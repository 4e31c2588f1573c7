# Revision B: status crossing under a core reset, on the patched bench

# The status test runs alone and after another run, with the capture check
# bound into the top. The check needs the RTL's own signals, so it is built
# only into these binaries and never into the sign-off bench. The case
# copy takes every revision B patch but the status repair, and each run there
# must fail on both the reads in the reset and the capture check.
STATUS_BENCH := $(ECO_DIR)/status
STATUS_CASE_RTL_DIR := $(ECO_DIR)/without_status
STATUS_REPAIR := eco/revision_b_status.patch
STATUS_CASE_PATCHES = $(filter-out $(STATUS_REPAIR),$(ECO_PATCHES))
STATUS_RUNS := test=status_reset test=reset_config,then=status_reset
STATUS_RUN_WALL_S := 300

.PHONY: bench-revb-status bench-revb-status-case bench-revb-status-mutant-case

$(STATUS_CASE_RTL_DIR)/.patched: $(STAMPS)/eco_rtl.sha
	@test -f $(STATUS_REPAIR) || { echo "no $(STATUS_REPAIR) to leave out"; exit 1; }
	@rm -rf $(STATUS_CASE_RTL_DIR) && mkdir -p $(STATUS_CASE_RTL_DIR)
	@cp -r rtl tb $(STATUS_CASE_RTL_DIR)/
	@for patch in $(STATUS_CASE_PATCHES); do \
	  echo "eco without the status repair: $$patch"; \
	  patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(STATUS_CASE_RTL_DIR) < $$patch || exit 1; \
	done
	@touch $@

$(STATUS_BENCH)/revision_b/files.f: $(ECO_RTL_DIR)/.patched $(BENCH_FILELIST)
	@mkdir -p $(@D)
	{ sed 's|^|$(ECO_RTL_DIR)/|' $(BENCH_FILELIST); echo $(ECO_RTL_DIR)/tb/flim_status_checker.sv; } > $@
$(STATUS_BENCH)/without_status/files.f: $(STATUS_CASE_RTL_DIR)/.patched $(BENCH_FILELIST)
	@mkdir -p $(@D)
	{ sed 's|^|$(STATUS_CASE_RTL_DIR)/|' $(BENCH_FILELIST); echo $(STATUS_CASE_RTL_DIR)/tb/flim_status_checker.sv; } > $@

$(STATUS_BENCH)/%/obj/Vflim_tb: $(STATUS_BENCH)/%/files.f
	$(BENCH_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_THREADS) --top-module flim_tb -f $< -Mdir $(@D) \
	  > $(STATUS_BENCH)/$*/build.log 2>&1 || { tail -30 $(STATUS_BENCH)/$*/build.log; exit 1; }

# $(1) copy, $(2) run; the log, and the simulator's status (124 on a time-out)
define status_run
	log=$(STATUS_BENCH)/$(1)/$(2).log; \
	status=0; \
	timeout $(STATUS_RUN_WALL_S) $(STATUS_BENCH)/$(1)/obj/Vflim_tb $$(echo "+$(2)" | sed 's/,/ +/g') +rev=B \
	  +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	last=$$(grep -v '^- ' $$log | tail -1 || true)
endef

# Each run must end in BENCH PASS with no failure, show that the check ran,
# and land at least one core reset between the request's first sample and
# the capture.
bench-revb-status: $(STATUS_BENCH)/revision_b/obj/Vflim_tb
	@for run in $(STATUS_RUNS); do \
	  $(call status_run,revision_b,$$run); \
	  grep '^BENCH' $$log || true; \
	  covers=$$(grep -c '^COVER status capture' $$log || true); \
	  echo "$$run: $$covers core resets between the request's first sample and the capture"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    echo "FAIL $$run (exit $$status)"; grep -m 5 'BENCH FAIL\|%Error' $$log; exit 1; fi; \
	  grep -q '^\[[0-9]*\] status capture check on ' $$log || { echo "FAIL $$run: the capture check never ran"; exit 1; }; \
	  [ $$covers -gt 0 ] || { echo "FAIL $$run: no core reset landed between the first sample and the capture"; exit 1; }; \
	  case $$run in *then=*) grep -q 'directed case status_reset done' $$log \
	    || { echo "FAIL $$run: the directed case did not run"; exit 1; };; esac; \
	  echo "pass $$run"; \
	done
	@echo "status crossing held through the core resets, alone and after another run"

# Each run must end on the bench's own failure count, not on the watchdog or
# a time-out, with at least one wrong read in the reset and one torn capture.
bench-revb-status-case: $(STATUS_BENCH)/without_status/obj/Vflim_tb
	@for run in $(STATUS_RUNS); do \
	  $(call status_run,without_status,$$run); \
	  if [ $$status -eq 124 ] || ! echo "$$last" | grep -q '^BENCH FAIL [0-9]* errors$$' || grep -q ': watchdog$$' $$log; then \
	    echo "status test $$run without the repair did not finish on its own failures (exit $$status, last line '$$last')"; \
	    exit 1; fi; \
	  grep -m 2 'after the core reset took effect' $$log \
	    || { echo "status test $$run passed the reads in the reset without the repair"; exit 1; }; \
	  grep -m 2 '^BENCH FAIL [0-9]* status capture' $$log \
	    || { echo "status capture check passed $$run without the repair"; exit 1; }; \
	  echo "$$run: $$(grep -c 'after the core reset took effect' $$log || true) failure lines from the reads in the reset," \
	    "$$(grep -c '^BENCH FAIL [0-9]* status capture' $$log || true) torn captures"; \
	done
	@echo "status test and capture check both fail without the repair, alone and after another run"

# Sign-off's mutant check leaves one survivor in the status transmitter: the
# snapshot loaded at every edge but its load edge. Without path delays the
# register file then reads a newer snapshot, within the interface's bounds,
# and every port-level check passes. The capture check must catch it.
STATUS_MUTANT_RTL_DIR := $(ECO_DIR)/status_mutant
STATUS_MUTANT_PATCH ?= tests/cases/status_mutant/load_inverted.patch
STATUS_MUTANT_RUN := test=status_reset

STAMP_FILES_status_mutant = $(STATUS_MUTANT_PATCH)
STAMP_SETTINGS_status_mutant = $(STATUS_MUTANT_PATCH)
$(STATUS_MUTANT_RTL_DIR)/.patched: $(ECO_RTL_DIR)/.patched $(STAMPS)/status_mutant.sha
	@rm -rf $(STATUS_MUTANT_RTL_DIR) && mkdir -p $(STATUS_MUTANT_RTL_DIR)
	@cp -r $(ECO_RTL_DIR)/rtl $(ECO_RTL_DIR)/tb $(STATUS_MUTANT_RTL_DIR)/
	patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(STATUS_MUTANT_RTL_DIR) < $(STATUS_MUTANT_PATCH)
	@touch $@

$(STATUS_BENCH)/status_mutant/files.f: $(STATUS_MUTANT_RTL_DIR)/.patched $(BENCH_FILELIST)
	@mkdir -p $(@D)
	{ sed 's|^|$(STATUS_MUTANT_RTL_DIR)/|' $(BENCH_FILELIST); echo $(STATUS_MUTANT_RTL_DIR)/tb/flim_status_checker.sv; } > $@

bench-revb-status-mutant-case: $(STATUS_BENCH)/status_mutant/obj/Vflim_tb
	@$(call status_run,status_mutant,$(STATUS_MUTANT_RUN)); \
	if [ $$status -eq 124 ] || grep -q ': watchdog$$' $$log; then \
	  echo "status mutant: $(STATUS_MUTANT_RUN) did not finish (exit $$status)"; exit 1; fi; \
	torn=$$(grep -c '^BENCH FAIL [0-9]* status capture' $$log || true); \
	echo "status mutant: $(STATUS_MUTANT_RUN) ends on '$$last', $$torn torn captures"; \
	[ $$torn -gt 0 ] || { echo "FAIL the capture check passed the snapshot loaded off its load edge"; exit 1; }; \
	echo "the capture check catches the snapshot loaded off its load edge"
