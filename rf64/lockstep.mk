# Lockstep of the register-file derivative with revision B under the derivative's bench runs

# Both copies run in one simulation on the same inputs, and every output of
# flim_top is compared at both edges of both clocks. The bench is the
# derivative's and sees its outputs, so each run must pass as it does in
# bench-rf64, directed cases included. Revision B keeps its 128-word model,
# which its own file list names.
RF64_LOCKSTEP := $(RF64_BUILD)/lockstep
RF64_LOCKSTEP_DESIGN := designs/flim_top_rf64.json
RF64_LOCKSTEP_INPUTS := fast/lockstep.py $(RF64_LOCKSTEP_DESIGN) $(ECO_RTL_DIR)/.patched $(RF64_RTL_DIR)/.patched

.PHONY: lockstep-rf64 lockstep-rf64-case

# $(call rf64_lockstep_harness,FOLDER,COPY,OPTIONS) generates and builds one harness
define rf64_lockstep_harness
	@rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) fast/lockstep.py --design $(RF64_LOCKSTEP_DESIGN) --name rf64 \
	  --filelist $(RF64_RTL_DIR)/tb/flim_tb.f --copy $(2) --bench $(RF64_RTL_DIR)/tb \
	  --revision-b-filelist $(ECO_RTL_DIR)/tb/flim_tb.f --revision-b $(ECO_RTL_DIR) -o $(1)
	$(BENCH_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(3) \
	  -j $(BENCH_THREADS) --top-module flim_tb -f $(1)/files.f -Mdir $(1)/obj \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

$(RF64_LOCKSTEP)/runs.txt: eco/bench_runs.py $(RF64_LOCKSTEP_DESIGN)
	@mkdir -p $(@D)
	$(PYTHON) eco/bench_runs.py $(RF64_LOCKSTEP_DESIGN) > $@.new
	@test -s $@.new || { echo "lockstep: no bench runs in $(RF64_LOCKSTEP_DESIGN)"; rm -f $@.new; exit 1; }
	@mv -f $@.new $@

$(RF64_LOCKSTEP)/harness/obj/Vflim_tb: $(RF64_LOCKSTEP_INPUTS)
	$(call rf64_lockstep_harness,$(RF64_LOCKSTEP)/harness,$(RF64_RTL_DIR))

# A run passes when its last two lines of its own are BENCH PASS and the
# harness's LOCKSTEP PASS, no line reports a difference or a failure, and a
# run that carries a directed case prints that case's line. A run that does
# not start from a random state must be compared from the first edge after
# the resets.
lockstep-rf64: $(RF64_LOCKSTEP)/harness/obj/Vflim_tb $(RF64_LOCKSTEP)/runs.txt
	@start=$$(date +%s.%N); \
	$(call rf64_bench_runs,$$(sed 's|^|$(RF64_LOCKSTEP)/harness/obj/Vflim_tb:|' $(RF64_LOCKSTEP)/runs.txt)); \
	passed=0; failed=0; \
	for run in $$(cat $(RF64_LOCKSTEP)/runs.txt); do \
	  log=$(RF64_LOCKSTEP)/harness/$$run.log; \
	  closing=$$(grep -v '^- ' $$log | tail -2 | paste -sd' '); \
	  waited=$$(sed -n 's/^LOCKSTEP START \([0-9]*\) edges after the resets, .*/\1/p' $$log); \
	  carried=$$(echo "$$run" | sed -n 's/.*then=\([a-z_]*\).*/\1/p'); \
	  case $$run in *verilator+rand+reset+2*) random=1;; *) random=0;; esac; \
	  if ! echo "$$closing" | grep -qx 'BENCH PASS LOCKSTEP PASS [1-9][0-9]*' || \
	     grep -q 'LOCKSTEP DIFF\|LOCKSTEP FAIL\|BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    failed=$$((failed + 1)); echo "FAIL $$run"; \
	    grep -m 5 'LOCKSTEP DIFF\|LOCKSTEP FAIL\|BENCH FAIL\|%Error\|Assertion failed\|run stopped' $$log || tail -3 $$log; \
	  elif echo " $(RF64_CASES) " | grep -q " $$carried " && \
	       ! grep -q "^DIRECTED $$carried: $(RF64_CASE_WORDS) of $(RF64_CASE_WORDS) words" $$log; then \
	    failed=$$((failed + 1)); echo "FAIL $$run, directed case $$carried not reported"; \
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

# Case that must fail
# The count copy that misses the pop when all four lanes push must differ
# from revision B in the queues run, compared from the first edge after the
# resets, first on evt_ready, where the grant that it refuses shows. The case
# is built without the RTL's assertions, since the count copy's own one
# would otherwise stop the run first.
RF64_LOCKSTEP_MUTANT := grant_count_drift
RF64_LOCKSTEP_CASE_RUN := queues
RF64_LOCKSTEP_CASE_OUTPUT := evt_ready

$(RF64_LOCKSTEP)/case/obj/Vflim_tb: $(RF64_LOCKSTEP_INPUTS) tests/cases/rf64/$(RF64_LOCKSTEP_MUTANT).patch
	@rm -rf $(RF64_LOCKSTEP)/copy_$(RF64_LOCKSTEP_MUTANT) && mkdir -p $(RF64_LOCKSTEP)/copy_$(RF64_LOCKSTEP_MUTANT)
	@cp -r $(RF64_RTL_DIR)/rtl $(RF64_RTL_DIR)/tb $(RF64_LOCKSTEP)/copy_$(RF64_LOCKSTEP_MUTANT)/
	patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(RF64_LOCKSTEP)/copy_$(RF64_LOCKSTEP_MUTANT) \
	  < tests/cases/rf64/$(RF64_LOCKSTEP_MUTANT).patch
	$(call rf64_lockstep_harness,$(RF64_LOCKSTEP)/case,$(RF64_LOCKSTEP)/copy_$(RF64_LOCKSTEP_MUTANT),--no-assert)

lockstep-rf64-case: $(RF64_LOCKSTEP)/case/obj/Vflim_tb $(RF64_LOCKSTEP)/runs.txt
	@run=$$(grep '^test=$(RF64_LOCKSTEP_CASE_RUN),' $(RF64_LOCKSTEP)/runs.txt || true); \
	if [ $$(echo $$run | wc -w) -ne 1 ]; then \
	  echo "lockstep case: not one $(RF64_LOCKSTEP_CASE_RUN) run in $(RF64_LOCKSTEP_DESIGN)"; exit 1; fi; \
	start=$$(date +%s.%N); \
	$(call rf64_bench_runs,$(RF64_LOCKSTEP)/case/obj/Vflim_tb:$$run); \
	log=$(RF64_LOCKSTEP)/case/$$run.log; \
	if [ "$$(grep -v '^- ' $$log | tail -1 | cut -d' ' -f1-2)" = "LOCKSTEP PASS" ]; then \
	  echo "lockstep passed $(RF64_LOCKSTEP_MUTANT)"; exit 1; fi; \
	first=$$(grep -m 1 '^LOCKSTEP DIFF' $$log || true); \
	if ! grep -q '^LOCKSTEP START 0 edges after the resets, ' $$log || \
	   ! echo "$$first" | grep -q '^LOCKSTEP DIFF $(RF64_LOCKSTEP_CASE_OUTPUT) ' || \
	   ! grep -q '^LOCKSTEP FAIL [1-9][0-9]* differences$$' $$log; then \
	  echo "lockstep failed $(RF64_LOCKSTEP_MUTANT), but not first on $(RF64_LOCKSTEP_CASE_OUTPUT)"; \
	  grep -m 3 'LOCKSTEP\|%Error\|run stopped' $$log || tail -3 $$log; exit 1; fi; \
	echo "lockstep caught $(RF64_LOCKSTEP_MUTANT) in the $(RF64_LOCKSTEP_CASE_RUN) run" \
	  "in $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") s"; \
	echo "$$first"; grep '^LOCKSTEP FAIL' $$log
