# Testbench of the register-file derivative and its mutants

RF64_BENCH := $(RF64_BUILD)/bench
RF64_MUTANTS := $(RF64_BUILD)/mutants
RF64_DESIGN_FILES := designs/flim_partition_rf64.json designs/flim_top_rf64.json
RF64_BENCH_PERIOD_NS := 0.961538
RF64_JOBS ?= 4
RF64_RUN_SECONDS ?= 900

# Directed cases of the register files
# Each rides on exactly one run of the design files, after the run's own test,
# and a run that carries one passes only when its DIRECTED line reports both
# words of every bank of the eight partitions read as counted.
RF64_CASES := macro_boundary same_edge
RF64_CASE_WORDS := 16

.PHONY: bench-rf64 bench-rf64-mutants

# $(call rf64_cases_on_one_run,RUNS) holds when each directed case rides on
# exactly one run of the file RUNS, and names any that does not
rf64_cases_on_one_run = \
  for directed in $(RF64_CASES); do \
    carriers=$$(grep -c "[=,]then=$$directed\(,\|$$\)" $(1) || true); \
    if [ "$$carriers" -ne 1 ]; then echo "rf64 bench: directed case $$directed on $$carriers runs, expected 1"; exit 1; fi; \
  done

# $(call rf64_bench_build,FOLDER,COPY,OPTIONS) builds the bench on a copy with
# the copy's own file list
define rf64_bench_build
	@mkdir -p $(1)
	sed 's|^|$(2)/|' $(2)/tb/flim_tb.f > $(1)/files.f
	$(BENCH_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(3) \
	  -j $(BENCH_THREADS) --top-module flim_tb -f $(1)/files.f -Mdir $(1)/obj \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# $(call rf64_bench_runs,JOBS) runs every JOB, a binary and a run with its
# plusargs joined by commas separated by a colon, into the binary's folder
# as RUN.log, RF64_JOBS at a time. A run that stops with an error status or
# at the time limit gets a last line of its own that no check takes for a
# pass.
rf64_bench_runs = \
  for job in $(1); do \
    while [ $$(jobs -rp | wc -l) -ge $(RF64_JOBS) ]; do wait -n || true; done; \
    binary=$${job%%:*}; run=$${job\#*:}; log=$$(dirname $$(dirname $$binary))/$$run.log; \
    { timeout $(RF64_RUN_SECONDS) $$binary $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(RF64_BENCH_PERIOD_NS) \
        > $$log 2>&1 || echo "run stopped with status $$?" >> $$log; } & \
  done; \
  wait

# A run passes as in bench.mk, when its last line of its own is BENCH PASS
# and no line reports a failure, and a run that carries a directed case must
# also print that case's line with every word read as counted.
rf64_bench_passed = \
  [ "$$(grep -v '^- ' $(1) | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1) && \
  { carried=$$(echo "$(2)" | sed -n 's/.*then=\([a-z_]*\).*/\1/p'); \
    ! echo " $(RF64_CASES) " | grep -q " $$carried " || grep -q "^DIRECTED $$carried: $(RF64_CASE_WORDS) of $(RF64_CASE_WORDS) words" $(1); }

$(RF64_BENCH)/runs.txt: eco/bench_runs.py $(RF64_DESIGN_FILES)
	@mkdir -p $(@D)
	$(PYTHON) eco/bench_runs.py $(RF64_DESIGN_FILES) > $@.new
	@( $(call rf64_cases_on_one_run,$@.new) ) || { rm -f $@.new; exit 1; }
	@mv -f $@.new $@

$(RF64_BENCH)/obj/Vflim_tb: $(RF64_RTL_DIR)/.patched
	$(call rf64_bench_build,$(RF64_BENCH),$(RF64_RTL_DIR))

# Every run of the design files at the derivative's period
bench-rf64: $(RF64_BENCH)/obj/Vflim_tb $(RF64_BENCH)/runs.txt
	@start=$$(date +%s.%N); \
	$(call rf64_bench_runs,$$(sed 's|^|$(RF64_BENCH)/obj/Vflim_tb:|' $(RF64_BENCH)/runs.txt)); \
	passed=0; failed=0; \
	for run in $$(cat $(RF64_BENCH)/runs.txt); do \
	  log=$(RF64_BENCH)/$$run.log; \
	  if $(call rf64_bench_passed,$$log,$$run); then \
	    passed=$$((passed + 1)); echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run"; \
	    grep -m 5 'BENCH FAIL\|%Error\|Assertion failed\|run stopped' $$log || tail -3 $$log; \
	  fi; \
	  grep '^FIGURE\|^DIRECTED' $$log || true; \
	done; \
	echo "runs took $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0

# Mutants of the derivative
# Each patch changes the derivative's RTL once, and the copy is built without
# the RTL's assertions, as sign-off's mutant check builds it, so the count
# copy's own assertion cannot catch the last one. A mutant is caught when one
# of its runs fails on a check of the bench. Only the runs named here are run:
# the two directed cases' runs for the register files, whose counts at the
# sweep catch the select and write mutants, and the queues run for the count
# copy, whose acceptance model holds every evt_ready against the queues'
# true occupancy while all four lanes push in pop cycles.
#
# The high register file of every bank writes on the falling edge of the core
# clock when its write gate takes an inverted clock. No port shows it, since
# the one read that could see the early word is forwarded, so the register
# file model catches it by the phase of its enabled clock edges. The
# backpressure run is the shortest that catches it from the traffic after
# reset. The shorter handshake run fails too, but only through edges that
# its random start enables before reset.
RF64_MUTANT_NAMES := select_unregistered select_inverted write_wrong_macro grant_count_drift \
  write_clock_inverted
RF64_MUTANT_RUNS := select_unregistered:macro_boundary select_inverted:macro_boundary \
  write_wrong_macro:same_edge grant_count_drift:queues write_clock_inverted:backpressure

# Listed misses
# Sign-off's mutant check left a read select that loads in every cycle. The
# read data then changes between reads, which nothing in the pipeline reads,
# so no port or register file model can see it. A bench monitor bound into
# every wrapper caught it, but sign-off's design check refuses a bench that
# reaches inside the design, so no run catches it and it is not run here.
RF64_MUTANT_MISSES := select_loads_always

$(RF64_MUTANTS)/%/obj/Vflim_tb: $(RF64_RTL_DIR)/.patched tests/cases/rf64/%.patch
	@rm -rf $(RF64_MUTANTS)/$* && mkdir -p $(RF64_MUTANTS)/$*/copy
	@cp -r $(RF64_RTL_DIR)/rtl $(RF64_RTL_DIR)/tb $(RF64_MUTANTS)/$*/copy/
	patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(RF64_MUTANTS)/$*/copy < tests/cases/rf64/$*.patch
	$(call rf64_bench_build,$(RF64_MUTANTS)/$*,$(RF64_MUTANTS)/$*/copy,--no-assert)

# A run is named by its test or by the directed case that it carries. The
# run list must also stop a design file whose runs lack a directed case.
bench-rf64-mutants: $(foreach mutant,$(RF64_MUTANT_NAMES),$(RF64_MUTANTS)/$(mutant)/obj/Vflim_tb) $(RF64_BENCH)/runs.txt
	@start=$$(date +%s.%N); jobs=""; \
	for pair in $(RF64_MUTANT_RUNS); do \
	  mutant=$${pair%%:*}; name=$${pair#*:}; \
	  run=$$(grep -E "^test=$$name,|[=,]then=$$name(,|\$$)" $(RF64_BENCH)/runs.txt || true); \
	  if [ $$(echo $$run | wc -w) -ne 1 ]; then \
	    echo "rf64 mutant $$mutant: not one $$name run in the design files"; exit 1; fi; \
	  rm -f $(RF64_MUTANTS)/$$mutant/$$run.log; \
	  jobs="$$jobs $(RF64_MUTANTS)/$$mutant/obj/Vflim_tb:$$run"; \
	done; \
	$(call rf64_bench_runs,$$jobs); \
	caught=""; \
	for job in $$jobs; do \
	  mutant=$$(basename $$(dirname $$(dirname $${job%%:*}))); run=$${job#*:}; \
	  first=$$(grep -m 1 '^BENCH FAIL' $(RF64_MUTANTS)/$$mutant/$$run.log || true); \
	  if [ -n "$$first" ]; then \
	    caught="$$caught $$mutant"; echo "caught $$mutant in $$run: $$first"; \
	  else \
	    echo "missed $$mutant in $$run"; grep -m 3 '%Error\|run stopped' $(RF64_MUTANTS)/$$mutant/$$run.log || true; \
	  fi; \
	done; \
	echo "mutant runs took $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") s"; \
	survivors=""; \
	for mutant in $(RF64_MUTANT_NAMES); do \
	  echo " $$caught " | grep -q " $$mutant " || survivors="$$survivors $$mutant"; \
	done; \
	if [ -n "$$survivors" ]; then echo "surviving mutants:$$survivors"; exit 1; fi
	@echo "every mutant caught: $(RF64_MUTANT_NAMES)"
	@sed 's/ +then=same_edge//' designs/flim_top_rf64.json > $(RF64_MUTANTS)/no_case.json
	@$(PYTHON) eco/bench_runs.py $(RF64_MUTANTS)/no_case.json > $(RF64_MUTANTS)/no_case_runs.txt
	@if ( $(call rf64_cases_on_one_run,$(RF64_MUTANTS)/no_case_runs.txt) ) > $(RF64_MUTANTS)/no_case.log; then \
	  echo "rf64 run list passed a design file without the same_edge case"; exit 1; fi
	@grep -q 'directed case same_edge on 0 runs' $(RF64_MUTANTS)/no_case.log \
	  || { echo "rf64 run list failed a design file without the same_edge case for another reason"; exit 1; }
	@echo "rf64 run list stopped a design file without the same_edge case"
