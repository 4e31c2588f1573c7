# Lockstep of the grade's RTL with revision B's under the grade's bench runs

# Both copies run in one simulation on the same inputs, and every output of
# flim_top is compared at both edges of both clocks. The bench sees the
# grade's outputs and must still pass each run. The runs are the grade's
# sign-off runs, as its design file lists them, at its own period.
LOCKSTEP := $(FAST)/lockstep
LOCKSTEP_DESIGN := designs/flim_top_fast.json
LOCKSTEP_BENCH ?= $(FAST_RTL_DIR)/tb
LOCKSTEP_INPUTS := fast/lockstep.py $(LOCKSTEP_DESIGN) $(BENCH_FILELIST) \
  $(ECO_RTL_DIR)/.patched $(FAST_RTL_DIR)/.patched

.PHONY: lockstep-fast lockstep-fast-case

# $(call lockstep_harness,FOLDER,GRADE COPY) generates and builds one harness
define lockstep_harness
	@rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) fast/lockstep.py --design $(LOCKSTEP_DESIGN) --filelist $(BENCH_FILELIST) \
	  --revision-b $(ECO_RTL_DIR) --grade $(2) --bench $(LOCKSTEP_BENCH) -o $(1)
	$(BENCH_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_THREADS) --top-module flim_tb -f $(1)/files.f -Mdir $(1)/obj \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# $(call lockstep_run,FOLDER,RUN) runs one bench run, its plusargs joined by
# commas, into FOLDER/RUN.log. A run that stops with an error status gets a
# last line of its own that no check takes for a pass.
lockstep_run = $(1)/obj/Vflim_tb $$(echo "+$(2)" | sed 's/,/ +/g') +period_ns=$(FAST_BENCH_PERIOD_NS) \
  > $(1)/$(2).log 2>&1 || echo "run stopped with status $$?" >> $(1)/$(2).log

$(LOCKSTEP)/runs.txt: eco/bench_runs.py $(LOCKSTEP_DESIGN)
	@mkdir -p $(@D)
	$(PYTHON) eco/bench_runs.py $(LOCKSTEP_DESIGN) > $@.new
	@test -s $@.new || { echo "lockstep: no bench runs in $(LOCKSTEP_DESIGN)"; exit 1; }
	@mv -f $@.new $@

$(LOCKSTEP)/harness/obj/Vflim_tb: $(LOCKSTEP_INPUTS)
	$(call lockstep_harness,$(LOCKSTEP)/harness,$(FAST_RTL_DIR))

# A run passes when its last two lines of its own are BENCH PASS and the
# harness's LOCKSTEP PASS, and no line reports a difference or a failure. A
# run that does not start from a random state must be compared from the
# first edge after the resets.
lockstep-fast: $(LOCKSTEP)/harness/obj/Vflim_tb $(LOCKSTEP)/runs.txt
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $$(cat $(LOCKSTEP)/runs.txt); do \
	  $(call lockstep_run,$(LOCKSTEP)/harness,$$run); \
	  log=$(LOCKSTEP)/harness/$$run.log; \
	  closing=$$(grep -v '^- ' $$log | tail -2 | paste -sd' '); \
	  waited=$$(sed -n 's/^LOCKSTEP START \([0-9]*\) edges after the resets, .*/\1/p' $$log); \
	  case $$run in *verilator+rand+reset+2*) random=1;; *) random=0;; esac; \
	  if ! echo "$$closing" | grep -qx 'BENCH PASS LOCKSTEP PASS [1-9][0-9]*' || \
	     grep -q 'LOCKSTEP DIFF\|LOCKSTEP FAIL\|BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    failed=$$((failed + 1)); echo "FAIL $$run"; \
	    grep -m 5 'LOCKSTEP DIFF\|LOCKSTEP FAIL\|BENCH FAIL\|%Error\|Assertion failed' $$log || tail -3 $$log; \
	  elif [ -z "$$waited" ] || [ $$random -eq 0 -a "$$waited" != 0 ]; then \
	    failed=$$((failed + 1)); echo "FAIL $$run, compared only from $${waited:-no} edges after the resets"; \
	  else \
	    passed=$$((passed + 1)); \
	    echo "pass $$run, $${closing#BENCH PASS LOCKSTEP PASS } edges compared from $$waited after the resets"; \
	  fi; \
	done; \
	echo "lockstep runs took $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0

# Cases that must fail
# Each patches the grade's copy once more and must fail on its own run,
# compared from the first edge after the resets, with the first difference on
# the output named: the stream stage on a registered copy of axis_tready in
# the backpressure run on an axis_* output, and frm_busy falling a core cycle
# late in the frames run on frm_busy. The bench itself passes the frames run
# on the second.
LOCKSTEP_CASES := ready_registered busy_late
LOCKSTEP_PATCH_ready_registered := tests/cases/fast/stream_ready_registered.patch
LOCKSTEP_RUN_ready_registered := backpressure
LOCKSTEP_OUTPUT_ready_registered := axis_[a-z]*
LOCKSTEP_PATCH_busy_late := tests/cases/fast/frm_busy_late.patch
LOCKSTEP_RUN_busy_late := frames
LOCKSTEP_OUTPUT_busy_late := frm_busy

$(LOCKSTEP)/case_%/obj/Vflim_tb: $(LOCKSTEP_INPUTS) $$(LOCKSTEP_PATCH_$$*)
	@rm -rf $(LOCKSTEP)/grade_$* && mkdir -p $(LOCKSTEP)/grade_$*
	@cp -r $(FAST_RTL_DIR)/rtl $(FAST_RTL_DIR)/tb $(LOCKSTEP)/grade_$*/
	patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(LOCKSTEP)/grade_$* < $(LOCKSTEP_PATCH_$*)
	$(call lockstep_harness,$(LOCKSTEP)/case_$*,$(LOCKSTEP)/grade_$*)

# The run comes from the design file's list by its test name.
LOCKSTEP_CASE_TARGETS := $(addprefix lockstep-fast-case-,$(LOCKSTEP_CASES))
.PHONY: $(LOCKSTEP_CASE_TARGETS)
$(LOCKSTEP_CASE_TARGETS): lockstep-fast-case-%: $(LOCKSTEP)/case_%/obj/Vflim_tb $(LOCKSTEP)/runs.txt
	@run=$$(grep '^test=$(LOCKSTEP_RUN_$*),' $(LOCKSTEP)/runs.txt || true); \
	if [ $$(echo $$run | wc -w) -ne 1 ]; then \
	  echo "lockstep case $*: not one $(LOCKSTEP_RUN_$*) run in $(LOCKSTEP_DESIGN)"; exit 1; fi; \
	$(call lockstep_run,$(LOCKSTEP)/case_$*,$$run); \
	log=$(LOCKSTEP)/case_$*/$$run.log; \
	if [ "$$(grep -v '^- ' $$log | tail -1 | cut -d' ' -f1-2)" = "LOCKSTEP PASS" ]; then \
	  echo "lockstep passed $(LOCKSTEP_PATCH_$*)"; exit 1; fi; \
	first=$$(grep -m 1 '^LOCKSTEP DIFF' $$log || true); \
	if ! grep -q '^LOCKSTEP START 0 edges after the resets, ' $$log || \
	   ! echo "$$first" | grep -q '^LOCKSTEP DIFF $(LOCKSTEP_OUTPUT_$*) ' || \
	   ! grep -q '^LOCKSTEP FAIL [1-9][0-9]* differences$$' $$log; then \
	  echo "lockstep failed $(LOCKSTEP_PATCH_$*), but not first on $(LOCKSTEP_OUTPUT_$*)"; \
	  grep -m 3 'LOCKSTEP\|%Error' $$log || tail -3 $$log; exit 1; fi; \
	echo "lockstep caught $(LOCKSTEP_PATCH_$*) in the $(LOCKSTEP_RUN_$*) run"; \
	echo "$$first"; grep '^LOCKSTEP FAIL' $$log

lockstep-fast-case: $(LOCKSTEP_CASE_TARGETS)
