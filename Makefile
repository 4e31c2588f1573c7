# Lamoille-FLIM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:
MAKEFLAGS += --no-builtin-rules

BUILD := build
STAMPS := $(BUILD)/stamps
.SECONDARY:
DESIGNS := flim_partition flim_top
empty :=
space := $(empty) $(empty)
comma := ,

# Kit
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_FLAVORS := LVT RVT SLVT
kit_libs = $(foreach vt,$(VT_FLAVORS),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,\
  SEQ_$(vt)_$(1)_nldm_220123.lib INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz))
LIBS_SS := $(call kit_libs,SS)
LIBS_TT := $(call kit_libs,TT)
LIBS_FF := $(call kit_libs,FF)
SRAM_MACRO := fakeregfile_128x64
SRAM_LIB := $(ASAP7_LIB_DIR)/$(SRAM_MACRO).lib

# Cells kept out of synthesis and repair
# Flops without a scan twin (DFFHQx4, falling-edge, set/reset) and latches are
# barred so that every flop can later become an SDFH. Flops stay LVT, like the
# clock tree, to keep the insertion delay down.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* \
  DFFASRHQN* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
SLVT_MAX_PCT := 25

# Levels
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
DESIGN_FILES_flim_partition = $(call design_files,flim_partition)
DESIGN_FILES_flim_top = $(call design_files,flim_top)
FLOW_SDC_flim_partition := constraints/flim_partition.flow.sdc
FLOW_SDC_flim_top := constraints/flim_top.flow.sdc
SYNTH_LIBS_flim_partition = $(LIBS_SS) $(SRAM_LIB)
SYNTH_LIBS_flim_top = $(LIBS_SS) $(PARTITION_LIB_SS)
KEEP_MODULES_flim_partition := flim_bank_incr
BLACKBOXES_flim_top := flim_partition

# Content stamps
# A stage depends on $(STAMPS)/NAME.sha, whose date moves only when the content
# of STAMP_FILES_NAME or the text of STAMP_SETTINGS_NAME changes, so a stage is
# redone for a new input and never for a touched one.
.PHONY: FORCE
FORCE:
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@test -n '$(strip $(STAMP_FILES_$*))' || { echo "stamp $*: no input files"; exit 1; }
	@{ sha256sum $(STAMP_FILES_$*) && echo '$(STAMP_SETTINGS_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Parts of the flow, the testbench and the models
include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include tb/bench.mk
-include model/model.mk
-include $(sort $(wildcard eco/*.mk))
-include fast/fast.mk
-include rf64/rf64.mk
-include dual/dual.mk
-include flow/handoff.mk
-include checks/checks.mk
-include checks/scan.mk
include checks/queue_reach.mk
-include checks/lane_budget.mk
-include checks/port_budget.mk

.DEFAULT_GOAL := all
.PHONY: all test ci signoff signoff-function signoff-early equivalence-partition equivalence-final synth synth-counts \
  check-placed-case check-placed-run-case model-test signoff-early-ci no-layout-netlist

# Synthesis
synth_settings = $(SYNTH_LIBS_$(1)) $(DONT_USE_CELLS) $(BLACKBOXES_$(1)) $(KEEP_MODULES_$(1)) $(THREADS)
$(foreach design,$(DESIGNS),$(eval STAMP_FILES_$(design).synth = \
  $$(DESIGN_FILES_$(design)) $$(FLOW_SDC_$(design)) designs/$(design).json tools/synth.tcl tools/tools.mk))
$(foreach design,$(DESIGNS),$(eval STAMP_SETTINGS_$(design).synth = $$(call synth_settings,$(design))))

# The top is synthesized against the routed partition's timing view, so a
# clean build makes the view first.
STAMP_FILES_flim_top.synth += $(PARTITION_LIB_SS)
$(STAMPS)/flim_top.synth.sha: $(PARTITION_LIB_SS)

$(BUILD)/%/synth/synth.v: $(STAMPS)/%.synth.sha
	$(call run_synthesis,$(@D),$*)

synth: $(foreach design,$(DESIGNS),synth-$(design))
$(addprefix synth-,$(DESIGNS)): synth-%: $(BUILD)/%/synth/synth.v
	@sed -n '2,5p' $(BUILD)/$*/synth/synth.rpt

# Queue depth counts
QUEUE_DEPTHS := 4 8 16
$(foreach depth,$(QUEUE_DEPTHS),$(eval STAMP_FILES_flim_partition.depth$(depth) = $$(STAMP_FILES_flim_partition.synth)))
$(foreach depth,$(QUEUE_DEPTHS),$(eval STAMP_SETTINGS_flim_partition.depth$(depth) = $$(call synth_settings,flim_partition) QUEUE_DEPTH=$(depth)))

$(BUILD)/flim_partition/depth%/synth.v: $(STAMPS)/flim_partition.depth%.sha
	$(call run_synthesis,$(@D),flim_partition,QUEUE_DEPTH=$*)

synth-counts: $(foreach depth,$(QUEUE_DEPTHS),$(BUILD)/flim_partition/depth$(depth)/synth.v)
	@for depth in $(QUEUE_DEPTHS); do \
	  printf 'QUEUE_DEPTH %-3s ' $$depth; \
	  sed -n 's/^\(cells\|area\|worst slack\) /\1 /p' $(BUILD)/flim_partition/depth$$depth/synth.rpt | paste -sd' '; \
	done

# Threshold-voltage mix
# The specification allows SLVT on at most a quarter of all cells.
$(addprefix vt-mix-,$(DESIGNS)): vt-mix-%: $(BUILD)/%/synth/synth.v
	@awk -v limit=$(SLVT_MAX_PCT) ' \
	  match($$1, /_ASAP7_75t_(SL|L|R)$$/) { flavor = substr($$1, RSTART + 11); count[flavor]++; total++ } \
	  END { if (!total) { print "vt-mix: no kit cells in $<"; exit 1 } \
	        share = 100 * count["SL"] / total; \
	        printf "vt-mix $*: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %d%%)\n", total, count["L"], count["R"], count["SL"], share, limit; \
	        exit share > limit }' $<

# Sign-off
SIGNOFF ?= signoff

SRAM_LIB_SIGNOFF := $(BUILD)/kit/$(SRAM_MACRO).lib
STAMP_FILES_sram_lib = scripts/strip_macro_power.py $(SRAM_LIB)
$(SRAM_LIB_SIGNOFF): $(STAMPS)/sram_lib.sha
	@mkdir -p $(@D)
	python3 scripts/strip_macro_power.py $(SRAM_LIB) > $@

signoff-function: $(foreach design,$(DESIGNS),signoff-function-$(design))
$(addprefix signoff-function-,$(DESIGNS)): signoff-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$*.fn

# The landing tests run the top's bench alone. Its coverage and mutant
# checks, about 200 s, make room for the register-file derivative's steps
# and run in every whole sign-off run of the top.
.PHONY: signoff-bench-flim_top
signoff-bench-flim_top:
	$(SIGNOFF) run signoff/flim_top.toml --only lock,design,bench --out $(BUILD)/signoff/flim_top.bench

EARLY_INPUT_flim_partition ?= $(BUILD)/flim_partition/synth/synth.v
EARLY_INPUT_flim_top ?= $(BUILD)/flim_top/synth/synth.v
signoff-early: $(foreach design,$(DESIGNS),signoff-early-$(design))
$(addprefix signoff-early-,$(DESIGNS)): signoff-early-%: $$(EARLY_INPUT_$$*) $(SRAM_LIB_SIGNOFF)
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_INPUT_$*) --out $(BUILD)/signoff/$*.early

# The landing tests place the partition alone, so the top is held to its
# constraints on its synthesized netlist.
signoff-early-ci:
	$(MAKE) --no-print-directory signoff-early-flim_partition
	$(MAKE) --no-print-directory signoff-early-flim_top EARLY_INPUT_flim_top=$(BUILD)/flim_top/synth/synth.v

# Both levels of revisions A and B, the dual-edge top and both levels of the
# 1.12 GHz grade and of the register-file derivative, each level after the
# partition of its configuration. The nine runs go one at a time, since two
# at once would crowd the machine's memory. SIGNOFF_FLAGS=--release makes it the release run.
SIGNOFF_FLAGS ?=
.PHONY: signoff-levels
# Every step is a make of its own, one after the other. Two makes at once
# can both find a level out of date and lay it out side by side, and one
# then overwrites the other's database under a GDS that no longer matches
# it. signoff-fast runs the grade's own checks after its sign-off for the
# same reason.
signoff:
	$(MAKE) --no-print-directory signoff-levels
	$(MAKE) --no-print-directory checks-scan
	$(MAKE) --no-print-directory equivalence-final
	$(MAKE) --no-print-directory checks-revb-all
	$(MAKE) --no-print-directory checks-dual-all
	$(MAKE) --no-print-directory check-port-budget-revb
	$(MAKE) --no-print-directory check-port-budget-case
	$(MAKE) --no-print-directory checks-rf64-all
signoff-levels:
	$(MAKE) --no-print-directory signoff-flim_top
	$(MAKE) --no-print-directory signoff-flim_top_revb
	$(MAKE) --no-print-directory signoff-dual
	$(MAKE) --no-print-directory signoff-fast
	$(MAKE) --no-print-directory signoff-rf64
signoff-flim_top: signoff-flim_partition
signoff-flim_top_revb: signoff-flim_partition_revb
$(addprefix signoff-,$(DESIGNS)): signoff-%: $(SRAM_LIB_SIGNOFF)
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# Equivalence of the partition's last layout netlist
# The flow names its last netlist. Without the flow the check has nothing to
# prove and fails.
EQUIV_NETLIST_flim_partition ?= no-layout-netlist
no-layout-netlist:
	@echo "equivalence: the flow names no layout netlist of the partition"; exit 1
equivalence-partition: EQUIV_TOP = flim_partition
equivalence-partition: EQUIV_FILES = $(DESIGN_FILES_flim_partition)
equivalence-partition: EQUIV_LIBS = $(LIBS_SS) $(SRAM_LIB)
equivalence-partition: EQUIV_CLOCKS = core_clk
equivalence-partition: EQUIV_NETLIST = $(EQUIV_NETLIST_flim_partition)
equivalence-partition: EQUIV_HINTS = $(BUILD)/flim_partition/synth/stages
equivalence-partition: $(EQUIV_NETLIST_flim_partition)
	$(call run_equivalence,$(BUILD)/flim_partition/equivalence)

# Equivalence of each level's final netlist with its RTL
# The top holds the partitions as black boxes through their timing views, and
# its two clocks leave glitches and crossings to the sign-off crossing check.
equivalence-final: equivalence-final-flim_partition equivalence-final-flim_top
equivalence-final-%: EQUIV_TOP = $*
equivalence-final-%: EQUIV_FILES = $(DESIGN_FILES_$*)
equivalence-final-%: EQUIV_NETLIST = $(BUILD)/$*/final/$*.v
equivalence-final-%: EQUIV_HINTS = $(BUILD)/$*/synth/stages
equivalence-final-flim_partition: EQUIV_LIBS = $(LIBS_SS) $(SRAM_LIB)
equivalence-final-flim_partition: EQUIV_CLOCKS = core_clk
# The checker runs in its own folder and refuses paths through links, so the
# partition's view is named by its resolved path.
equivalence-final-flim_top: EQUIV_LIBS = $(LIBS_SS) $(SRAM_LIB) $(shell readlink -f $(PARTITION_LIB_SS))
equivalence-final-flim_top: EQUIV_CLOCKS = core_clk ahb_hclk
equivalence-final-flim_top: EQUIV_EXTRA = $(EQUIV_TWO_CLOCKS)
$(addprefix equivalence-final-,$(DESIGNS)): equivalence-final-%: $$(BUILD)/$$*/final/$$*.v
	$(call run_equivalence,$(BUILD)/$*/equivalence_final)

# Checks of the placed partition
# The case must fail: its constraints name a port that the partition lacks.
$(addprefix check-placed-,$(DESIGNS)): CHECK_LIBS = $(FLOW_LIBS_$*)
$(addprefix check-placed-,$(DESIGNS)): CHECK_SDC = $(FLOW_SDC_$*)
$(addprefix check-placed-,$(DESIGNS)): check-placed-%: $(BUILD)/%/place/4_place.odb
	$(call run_placed_checks,$<,$(BUILD)/$*/checks/placed.log)

check-placed-case: CHECK_LIBS = $(FLOW_LIBS_flim_partition)
check-placed-case: CHECK_SDC = tests/cases/placed_checks/unmatched_port.sdc
check-placed-case: $(BUILD)/flim_partition/place/4_place.odb
	@if $(MAKE) --no-print-directory check-placed-run-case; then \
	  echo "placed checks passed a constraint that matches nothing"; exit 1; fi
	@echo "placed checks caught the unmatched constraint"
check-placed-run-case: CHECK_LIBS = $(FLOW_LIBS_flim_partition)
check-placed-run-case: CHECK_SDC = tests/cases/placed_checks/unmatched_port.sdc
check-placed-run-case:
	$(call run_placed_checks,$(BUILD)/flim_partition/place/4_place.odb,$(BUILD)/flim_partition/checks/case.log)

# Everything from committed files
all: synth synth-counts $(foreach design,$(DESIGNS),vt-mix-$(design)) bench $(ALL_FLOW) layout-dual layout-rf64 \
  equivalence-partition signoff-early

# Landing tests
# Each step runs even when an earlier one fails. The last line gives the counts.
TEST_STEPS ?= signoff-function-flim_partition signoff-bench-flim_top \
  $(or $(CI_FLOW_STEPS),place-flim_partition) check-placed-flim_partition check-placed-case \
  equivalence-partition signoff-early-ci $(or $(CI_FLOW_CHECKS),check-targets-flim_partition) model-test \
  check-queue-reach check-queue-reach-case check-constraints-revb $(FAST_TEST_STEPS) $(DUAL_TEST_STEPS) $(RF64_TEST_STEPS)
test:
	@passed=0; failed=0; failures=; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  echo "=== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci: test

# Reference model
model-test:
	python3 -m pytest -q model/tests
