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
