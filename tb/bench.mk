# Top-level testbench runs

BENCH_SIM ?= verilator
BENCH_BUILD ?= build/tb
BENCH_PERIOD_NS ?= 0.961538
BENCH_THREADS ?= 4
BENCH_FILELIST ?= tb/flim_tb.f

# One word a run, its plusargs joined by commas
BENCH_RUNS := \
  test=workload \
  test=banks \
  test=queues \
  test=ahb \
  test=reset_traffic \
  test=reset_config \
  test=handshake,seed=7,verilator+rand+reset+2,verilator+seed+7 \
  test=reset_transfer,seed=3,verilator+rand+reset+2,verilator+seed+3 \
  test=saturation \
  test=frames \
  test=backpressure,seed=5 \
  test=reset_sweep

BENCH_FILES := $(shell cat $(BENCH_FILELIST))
BENCH_BINARY := $(BENCH_BUILD)/obj/Vflim_tb

$(BENCH_BINARY): $(BENCH_FILELIST) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	$(BENCH_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_THREADS) --top-module flim_tb -f $(BENCH_FILELIST) -Mdir $(BENCH_BUILD)/obj \
	  > $(BENCH_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

# A run passes when its last line of its own is BENCH PASS and no line
# reports a failure. The simulator's closing lines start with "- ".
.PHONY: bench
bench: $(BENCH_BINARY)
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  $(BENCH_BINARY) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run"; grep -m 5 'BENCH FAIL\|%Error' $$log; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "runs took $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same runs in the four-state simulator
.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BENCH_BUILD)/four_state
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed -e 's/,/ +/g' -e 's/ +verilator+[^ ]*//g'); \
	  log=$(BENCH_BUILD)/four_state/$$run.log; \
	  if $(call simulate,$(BENCH_FILELIST),flim_tb,$$args +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 && \
	     [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run"; tail -5 $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Cases of the pushes in pop cycles
# Mutant 15 holds at 0 the term of slot_popped for lane 3 at rank 1 into
# slot 12, in bank 1 or bank 6 of the grade's RTL. Its patch passes the
# generate index down to the queue, which has no bank index of its own. The
# case is built without the RTL's assertions, as sign-off's mutant check
# runs it, so the queues run must fail on the bench's own check of the
# frame's counts. The cover's own case leaves out the last chain in bank 5,
# and the run must fail on the cover of that bank in every partition and on
# nothing else.
PUSH_POP_CASE := $(BENCH_BUILD)/push_pop
PUSH_POP_MUTANTS := mutant_15_bank_1 mutant_15_bank_6
PUSH_POP_LEFT_OUT := 5

$(PUSH_POP_CASE)/%/obj/Vflim_tb: $$(FAST_RTL_DIR)/.patched tests/cases/push_pop/%.patch
	@rm -rf $(PUSH_POP_CASE)/$* && mkdir -p $(PUSH_POP_CASE)/$*
	@cp -r $(FAST_RTL_DIR)/rtl $(FAST_RTL_DIR)/tb $(PUSH_POP_CASE)/$*/
	patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(PUSH_POP_CASE)/$* < tests/cases/push_pop/$*.patch
	@sed 's|^|$(PUSH_POP_CASE)/$*/|' $(BENCH_FILELIST) > $(PUSH_POP_CASE)/$*/files.f
	$(BENCH_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --no-assert \
	  -j $(BENCH_THREADS) --top-module flim_tb -f $(PUSH_POP_CASE)/$*/files.f -Mdir $(@D) \
	  > $(PUSH_POP_CASE)/$*/build.log 2>&1 || { tail -30 $(PUSH_POP_CASE)/$*/build.log; exit 1; }

.PHONY: bench-push-pop-case
bench-push-pop-case: $(foreach mutant,$(PUSH_POP_MUTANTS),$(PUSH_POP_CASE)/$(mutant)/obj/Vflim_tb) $(BENCH_BINARY)
	@for mutant in $(PUSH_POP_MUTANTS); do \
	  log=$(PUSH_POP_CASE)/$$mutant/queues.log; \
	  $(PUSH_POP_CASE)/$$mutant/obj/Vflim_tb +test=queues +rev=B +period_ns=$(FAST_BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "queues run passed $$mutant"; exit 1; fi; \
	  grep -m 1 '^BENCH FAIL [0-9]* queues: frame [0-9]* beat [0-9]*: row' $$log \
	    || { echo "queues run failed $$mutant, but not on the frame's counts"; tail -5 $$log; exit 1; }; \
	done
	@log=$(PUSH_POP_CASE)/left_out.log; \
	$(BENCH_BINARY) +test=queues +push_pop_leave_out=$(PUSH_POP_LEFT_OUT) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	  echo "queues run passed a cover without the last chain of bank $(PUSH_POP_LEFT_OUT)"; exit 1; fi; \
	short=$$(grep -c '^COVER push_pop partition [0-7] bank $(PUSH_POP_LEFT_OUT): 199 of 216$$' $$log || true); \
	other=$$(grep '^BENCH FAIL' $$log | grep -v 'pushes in pop cycles: partition [0-7] bank $(PUSH_POP_LEFT_OUT) reached 199 of 216$$\|^BENCH FAIL 8 errors$$' | head -3 || true); \
	if [ "$$short" -ne 8 ] || [ -n "$$other" ]; then \
	  echo "queues run failed the short cover, but not on bank $(PUSH_POP_LEFT_OUT) alone"; echo "$$other"; exit 1; fi; \
	grep -m 2 '^COVER push_pop .*: 199 of 216$$' $$log
	@echo "queues run caught mutant 15 in banks 1 and 6, and the cover caught the chain left out of bank $(PUSH_POP_LEFT_OUT)"
