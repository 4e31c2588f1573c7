# The 1.12 GHz grade: revision B's function, laid out afresh on revision A's floorplan

# The grade's levels keep the module names flim_partition and flim_top, so
# the whole flow of revision A runs again in a make of its own with the
# build folder moved to build/fast and the grade's RTL and constraints in
# place of A's. That make reads this file too, and GRADE keeps it from
# starting a third.
ifndef GRADE

FAST := $(BUILD)/fast
FAST_RTL_DIR := $(FAST)/revision
FAST_PATCHES = $(sort $(wildcard fast/patches/*.patch))
FAST_LEVELS := flim_partition flim_top

.PHONY: fast-rtl synth-fast classes-fast place-fast-partition equivalence-fast-placed equivalence-fast \
  checks-fast-layout signoff-early-fast-ci place-fast timing-fast layout-fast views-fast signoff-fast \
  signoff-fast-flim_partition signoff-fast-flim_top signoff-early-fast check-placed-fast

# RTL of the grade
# Revision B's patches, then the grade's own, each in name order and with no
# fuzz, on a copy of the frozen RTL and bench. The bench stays revision B's.
STAMP_FILES_fast_rtl = $(ECO_PATCHES) $(FAST_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv)
STAMP_SETTINGS_fast_rtl = $(ECO_PATCHES) $(FAST_PATCHES)
$(FAST_RTL_DIR)/.patched: $(STAMPS)/fast_rtl.sha
	@rm -rf $(FAST_RTL_DIR) && mkdir -p $(FAST_RTL_DIR)
	@cp -r rtl tb $(FAST_RTL_DIR)/
	@for patch in $(ECO_PATCHES) $(FAST_PATCHES); do \
	  echo "fast: $$patch"; \
	  patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(FAST_RTL_DIR) < $$patch || exit 1; \
	done
	@touch $@

fast-rtl: $(FAST_RTL_DIR)/.patched

include fast/settings.mk

# Settings of the grade
# Everything not named here is revision A's. The bank increment enables keep
# no names of their own, since those serve only revision B's metal change.
FAST_SETTINGS := \
  ECO_ENABLES_flim_partition=0 \
  CORE_SIZE='$(FAST_PARTITION_CORE)' SETUP_REPAIR_ARGS_flim_partition='$(FAST_PARTITION_SETUP_REPAIR_ARGS)' \
  FLOW_COMMON='$(FLOW_COMMON) fast/settings.mk' \
  DESIGN_FILES_flim_partition='$(call design_files,flim_partition_fast)' \
  DESIGN_FILES_flim_top='$(call design_files,flim_top_fast)' \
  FLOW_SDC_flim_partition=constraints/flim_partition_fast.flow.sdc \
  FLOW_SDC_flim_top=constraints/flim_top_fast.flow.sdc \
  CLASS_SDC_flim_partition=constraints/flim_partition_fast.func.sdc \
  CLASS_SDC_flim_top=constraints/flim_top_fast.func.sdc

# Landing tests of the grade
FAST_TEST_STEPS := place-fast-partition check-placed-fast equivalence-fast-placed signoff-early-fast-ci \
  path-classes-case

fast_make = $(MAKE) --no-print-directory BUILD=$(FAST) GRADE=fast $(FAST_SETTINGS)

# Flow stages of both levels
synth-fast: fast-rtl
	$(fast_make) synth
classes-fast: fast-rtl
	$(fast_make) $(foreach level,$(FAST_LEVELS),path-classes-$(level)-place path-classes-$(level)-final)
place-fast: fast-rtl
	$(fast_make) $(addprefix place-,$(FAST_LEVELS))
timing-fast: fast-rtl
	$(fast_make) $(addprefix timing-,$(FAST_LEVELS))
place-fast-partition: fast-rtl
	$(fast_make) place-flim_partition
check-placed-fast: fast-rtl
	$(fast_make) check-placed-flim_partition
equivalence-fast-placed: fast-rtl
	$(fast_make) equivalence-partition
equivalence-fast: fast-rtl
	$(fast_make) equivalence-final
checks-fast-layout: fast-rtl
	$(fast_make) $(foreach level,$(FAST_LEVELS),check-targets-$(level) check-eco-routing-$(level))
layout-fast: fast-rtl
	$(fast_make) $(addprefix gds-,$(FAST_LEVELS))
views-fast: fast-rtl
	$(fast_make) partition-views

# Own checks of the grade's layouts
# The same checks as revision A's, on the grade's netlists, parasitics and
# scan chains, in a folder of their own, with the grade's functional
# constraints in the flat timing.
FAST_NETLIST_flim_partition := $(FAST)/flim_partition/final/flim_partition.v
FAST_NETLIST_flim_top := $(FAST)/flim_top/final/flim_top.v
.PHONY: checks-fast checks-fast-all
checks-fast: fast-rtl
	$(fast_make) $(addprefix gds-,$(FAST_LEVELS))
	$(MAKE) --no-print-directory check-slvt check-flat-timing check-clock-insertion \
	  checks-scan-shift checks-reset-x CHECKS_BUILD=$(FAST)/checks \
	  FINAL_NETLIST_flim_top=$(FAST_NETLIST_flim_top) FINAL_NETLIST_flim_partition=$(FAST_NETLIST_flim_partition) \
	  FINAL_SPEF_flim_top=$(FAST)/flim_top/final/flim_top.spef \
	  FINAL_SPEF_flim_partition=$(FAST)/flim_partition/final/flim_partition.spef \
	  FLAT_SDC_func=constraints/flim_top_fast.func.sdc \
	  SCAN_TOP_NETLIST=$(FAST_NETLIST_flim_top) SCAN_PARTITION_NETLIST=$(FAST_NETLIST_flim_partition) \
	  SCAN_PARTITION_CHAINS=$(FAST)/flim_partition/place/scan_chains.tsv \
	  SCAN_TOP_CHAINS=$(FAST)/flim_top/place/scan_chains.tsv \
	  RESET_RTL_FILES='$(call design_files,flim_top_fast)'

# Bench case of the stream stage
# The stage must load on axis_tready itself. The case loads it on a
# registered copy of tready, which drops a beat where the sink stops and
# repeats one where it starts again, and the bench must fail it in the
# backpressure run on the beats.
FAST_READY_CASE := $(FAST)/case_ready_registered
FAST_BENCH_PERIOD_NS := 0.892857

.PHONY: bench-fast-ready-case
bench-fast-ready-case: $(FAST_RTL_DIR)/.patched tests/cases/fast/stream_ready_registered.patch
	@rm -rf $(FAST_READY_CASE) && mkdir -p $(FAST_READY_CASE)
	@cp -r $(FAST_RTL_DIR)/rtl $(FAST_RTL_DIR)/tb $(FAST_READY_CASE)/
	patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(FAST_READY_CASE) < tests/cases/fast/stream_ready_registered.patch
	sed 's|^|$(FAST_READY_CASE)/|' $(BENCH_FILELIST) > $(FAST_READY_CASE)/files.f
	$(BENCH_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_THREADS) --top-module flim_tb -f $(FAST_READY_CASE)/files.f -Mdir $(FAST_READY_CASE)/obj \
	  > $(FAST_READY_CASE)/build.log 2>&1 || { tail -30 $(FAST_READY_CASE)/build.log; exit 1; }
	@$(FAST_READY_CASE)/obj/Vflim_tb +test=backpressure +seed=5 +rev=B +period_ns=$(FAST_BENCH_PERIOD_NS) \
	  > $(FAST_READY_CASE)/run.log 2>&1; \
	if [ "$$(grep -v '^- ' $(FAST_READY_CASE)/run.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "bench passed the stream stage on a registered ready"; exit 1; fi
	@grep -q '^BENCH FAIL .* backpressure: \(frame [0-9]* \)\?beat [0-9]*:' $(FAST_READY_CASE)/run.log \
	  || { echo "bench failed the registered ready, but not on a beat"; exit 1; }
	@echo "bench caught the stream stage on a registered ready in the backpressure run"

include fast/lockstep.mk

# Spare map and pin order of the grade
# The grade's own spares, none used, and its pins, which must equal
# revision A's. Both tables are committed under doc/generated.
FAST_DEF_flim_partition := $(FAST)/flim_partition/final/flim_partition.def
FAST_DEF_flim_top := $(FAST)/flim_top/final/flim_top.def
FAST_NAME := the 1.12 GHz grade
fast_spare_map = $(PYTHON) scripts/spare_map.py --def-a $(FAST_DEF_$(1)) --def-b $(FAST_DEF_$(1)) --change - \
  --names '$(FAST_NAME)' '$(FAST_NAME)' -o $(2)/$(1)_fast_spares.tsv
fast_pin_table = $(PYTHON) scripts/pin_order.py $(FAST_DEF_$(1)) --compare $(DEF_A_$(1)) \
  --names '$(FAST_NAME)' 'revision A' -o $(2)/$(1)_fast_pins.tsv

.PHONY: fast-generated check-fast-generated
fast-generated: layout-fast $(DEF_A_flim_partition) $(DEF_A_flim_top)
	@mkdir -p $(GENERATED)
	$(foreach level,$(FAST_LEVELS),$(call fast_spare_map,$(level),$(GENERATED)) && $(call fast_pin_table,$(level),$(GENERATED)) && ) true

check-fast-generated: layout-fast $(DEF_A_flim_partition) $(DEF_A_flim_top)
	@mkdir -p $(FAST)/generated
	$(foreach level,$(FAST_LEVELS),$(call fast_spare_map,$(level),$(FAST)/generated) && $(call fast_pin_table,$(level),$(FAST)/generated) && ) true
	@status=0; for table in $(foreach level,$(FAST_LEVELS),$(level)_fast_spares $(level)_fast_pins); do \
	  diff -u $(GENERATED)/$$table.tsv $(FAST)/generated/$$table.tsv || status=1; done; \
	if [ $$status -ne 0 ]; then echo "grade tables: committed tables differ from the layouts (make fast-generated)"; exit 1; fi
	@echo "grade tables: committed spare maps and pin orders match the layouts"

# With the layouts' targets, the equivalence of both final netlists, the
# stream stage's bench case, the lockstep with revision B and its cases, the
# bench's cases of pushes during pops, the lane budget derived from the top
# with its case, and the committed tables
# One at a time, since each starts the grade's make. The lane budget reads
# the grade's sign-off runs, so it comes after them.
checks-fast-all:
	$(MAKE) --no-print-directory checks-fast
	$(MAKE) --no-print-directory checks-fast-layout
	$(MAKE) --no-print-directory equivalence-fast
	$(MAKE) --no-print-directory bench-fast-ready-case
	$(MAKE) --no-print-directory lockstep-fast
	$(MAKE) --no-print-directory lockstep-fast-case
	$(MAKE) --no-print-directory bench-push-pop-case
	$(MAKE) --no-print-directory check-lane-budget-fast
	$(MAKE) --no-print-directory check-lane-budget-case
	$(MAKE) --no-print-directory check-fast-generated

# Pictures of the grade's routed levels
.PHONY: pictures-fast
pictures-fast: fast-rtl
	$(fast_make) $(foreach level,$(FAST_LEVELS),$(FAST)/$(level)/final/routed.png)
	$(foreach level,$(FAST_LEVELS),cp $(FAST)/$(level)/final/routed.png doc/images/$(level)_fast_routed.png &&) true

# Final files and views of the grade for the hand-off
# The grade's make builds them; its stages are redone only on new content,
# and so is every stage that reads them here.
FAST_FINAL_FILES := $(foreach level,$(FAST_LEVELS),$(addprefix $(FAST)/$(level)/final/$(level).,odb def v spef gds)) \
  $(addprefix $(FAST)/flim_partition/views/flim_partition,.lef _SS.lib _TT.lib _FF.lib) \
  $(addprefix $(FAST)/flim_top/views/flim_top,.lef _SS.lib _TT.lib _FF.lib)
.PHONY: fast-final
$(FAST_FINAL_FILES): fast-final ;
fast-final: fast-rtl
	$(fast_make) $(addprefix gds-,$(FAST_LEVELS)) partition-views $(FAST)/flim_top/views/flim_top_SS.lib

# Sign-off of the grade, partition first, then its own checks
signoff-fast:
	$(MAKE) --no-print-directory signoff-fast-flim_top
	$(MAKE) --no-print-directory checks-fast-all
signoff-fast-flim_top: signoff-fast-flim_partition
signoff-fast-flim_partition: fast-rtl $(SRAM_LIB_SIGNOFF)
	$(fast_make) gds-flim_partition
	$(SIGNOFF) run signoff/flim_partition_fast.toml $(SIGNOFF_FLAGS) --out $(FAST)/signoff/flim_partition_fast
signoff-fast-flim_top: fast-rtl $(SRAM_LIB_SIGNOFF)
	$(fast_make) gds-flim_top partition-views check-power-sources
	$(SIGNOFF) run signoff/flim_top_fast.toml $(SIGNOFF_FLAGS) --out $(FAST)/signoff/flim_top_fast

# Constraints and taps of each placed level. The landing tests hold the
# top to its constraints on its synthesized netlist, as for revision A.
FAST_EARLY_TOP ?= $(FAST)/flim_top/place/4_place.def
signoff-early-fast: fast-rtl $(SRAM_LIB_SIGNOFF)
	$(fast_make) place-flim_partition $(if $(filter %.def,$(FAST_EARLY_TOP)),place-flim_top,synth-flim_top)
	$(SIGNOFF) run signoff/flim_partition_fast.toml --early $(FAST)/flim_partition/place/4_place.def \
	  --out $(FAST)/signoff/flim_partition_fast.early
	$(SIGNOFF) run signoff/flim_top_fast.toml --early $(FAST_EARLY_TOP) \
	  --out $(FAST)/signoff/flim_top_fast.early
signoff-early-fast-ci:
	$(MAKE) --no-print-directory signoff-early-fast FAST_EARLY_TOP=$(FAST)/flim_top/synth/synth.v

endif

# Path classes
# The worst setup at SS and hold at FF of each class of paths, at placement
# (ideal clocks, estimated wires) or on the routed level (propagated clocks,
# extracted wires), against the level's functional sign-off constraints.
CLASS_SDC_flim_partition ?= constraints/flim_partition.func.sdc
CLASS_SDC_flim_top ?= constraints/flim_top.func.sdc
CLASS_KIND_flim_partition := partition
CLASS_KIND_flim_top := top
CLASS_VIEWS_flim_partition :=
CLASS_VIEWS_flim_top = $(PARTITION_VIEWS)/flim_partition_$$corner.lib
CLASS_DB_place = $(BUILD)/$(1)/place/4_place.odb
CLASS_DB_final = $(BUILD)/$(1)/final/$(1).odb
CLASS_SPEF_place =
CLASS_SPEF_final = $(BUILD)/$(1)/final/$(1).spef

path-classes-%: LEVEL = $(word 1,$(subst -, ,$*))
path-classes-%: STAGE = $(word 2,$(subst -, ,$*))
path-classes-%:
	@out=$(BUILD)/$(LEVEL)/classes/$(STAGE); mkdir -p $$out; \
	for corner in SS FF; do \
	  case $$corner in SS) check=setup; libs='$(LIBS_SS)';; FF) check=hold; libs='$(LIBS_FF)';; esac; \
	  $(call flow_env,$(LEVEL)) FLOW_LIBS="$$libs $(SRAM_LIB) $(CLASS_VIEWS_$(LEVEL))" SDC=$(CLASS_SDC_$(LEVEL)) \
	    STAGE_DB=$(call CLASS_DB_$(STAGE),$(LEVEL)) STAGE_SPEF=$(call CLASS_SPEF_$(STAGE),$(LEVEL)) \
	    STAGE_OUT=$$out STAGE_CHECK=$$check CORNER=$$corner CLASS_FROM='$(CLASS_FROM_$(LEVEL))' \
	    CLASS_TO='$(CLASS_TO_$(LEVEL))' $(PNR) -exit flow/path_classes.tcl > $$out/$$check.log 2>&1 \
	    || { tail -20 $$out/$$check.log; exit 1; }; \
	  grep -qx finished $$out/$$check.log || { tail -20 $$out/$$check.log; echo "path classes: $$check stopped early"; exit 1; }; \
	done; \
	$(PYTHON) flow/path_classes.py --level $(CLASS_KIND_$(LEVEL)) --setup $$out/paths_setup_SS.tsv \
	  --hold $$out/paths_hold_FF.tsv | tee $$out/classes.tsv

# The case holds a path whose fields are not tab-separated, and the report
# must stop on it rather than leave the path out.
.PHONY: path-classes-case
path-classes-case:
	@if $(PYTHON) flow/path_classes.py --level partition --setup tests/cases/path_classes/unparsed_line.tsv \
	  --hold tests/cases/path_classes/unparsed_line.tsv > /dev/null 2>$(BUILD)/path_classes_case.log; then \
	  echo "path classes passed an unparsed line"; exit 1; fi
	@grep -q 'cannot read' $(BUILD)/path_classes_case.log \
	  || { echo "path classes failed, but not on the unparsed line"; cat $(BUILD)/path_classes_case.log; exit 1; }
	@echo "path classes stopped at the unparsed line"
