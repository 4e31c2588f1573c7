# The register-file derivative: revision B's function with each bank on two
# 64-word register files, laid out afresh at both levels

# The derivative's levels keep the module names flim_partition and flim_top,
# so the whole flow of revision A runs again in a make of its own with the
# build folder moved to build/rf64 and the derivative's RTL, register file
# and constraints in place of A's. That make reads this file too, and RF64
# keeps it from starting a third.
ifndef RF64

RF64_BUILD := $(BUILD)/rf64
RF64_RTL_DIR := $(RF64_BUILD)/revision
RF64_PATCHES = $(sort $(wildcard rf64/patches/*.patch))
RF64_MODELS := $(wildcard rf64/models/*.sv)
RF64_LEVELS := flim_partition flim_top

.PHONY: rf64-rtl

# RTL of the derivative
# Revision B's patches, then the derivative's own, each in name order and
# with no fuzz, on a copy of the frozen RTL and bench. The models of the
# 64-word register file join the bench's.
STAMP_FILES_rf64_rtl = $(ECO_PATCHES) $(RF64_PATCHES) $(RF64_MODELS) $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv)
STAMP_SETTINGS_rf64_rtl = $(ECO_PATCHES) $(RF64_PATCHES) $(RF64_MODELS)
$(RF64_RTL_DIR)/.patched: $(STAMPS)/rf64_rtl.sha
	@rm -rf $(RF64_RTL_DIR) && mkdir -p $(RF64_RTL_DIR)
	@cp -r rtl tb $(RF64_RTL_DIR)/
	@$(if $(RF64_MODELS),cp $(RF64_MODELS) $(RF64_RTL_DIR)/tb/models/)
	@for patch in $(ECO_PATCHES) $(RF64_PATCHES); do \
	  echo "rf64: $$patch"; \
	  patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(RF64_RTL_DIR) < $$patch || exit 1; \
	done
	@touch $@

rf64-rtl: $(RF64_RTL_DIR)/.patched

include rf64/settings.mk
-include rf64/bench.mk
-include rf64/lockstep.mk
-include rf64/checks.mk

# Levels with a hold repair on the routed database (flow/eco.mk). The
# partition's lane inputs carry its hardest hold budget, and in the
# fourteenth layout routing took the last 10 ps of the margin that the
# repair after the clock tree had left them. The stage follows the final
# one, so the earlier stages keep their stamps.
RF64_ECO_LEVELS := flim_partition flim_top

# Settings of the derivative
# Everything not named here is revision A's. The bank increment enables keep
# no names of their own, since those serve only revision B's metal change.
RF64_SETTINGS := \
  SRAM_MACRO=fakeregfile_64x64 SRAM_COLUMNS='$(RF64_SRAM_COLUMNS)' PARTITION_SHAPE='$(RF64_PARTITION_SHAPE)' \
  CORE_SIZE='$(RF64_PARTITION_CORE)' SETUP_REPAIR_ARGS_flim_partition='$(RF64_PARTITION_SETUP_REPAIR_ARGS)' \
  CLOCK_TRUNK_flim_top=rf64/top_trunk.tcl CTS_FILES_flim_top='flow/top_trunk.tcl rf64/top_trunk.tcl' \
  CLOCK_BAND_HOP=$(RF64_CLOCK_BAND_HOP) \
  ECO_ENABLES_flim_partition=0 ECO_LEVELS='$(RF64_ECO_LEVELS)' \
  FLOW_COMMON='$(FLOW_COMMON) rf64/settings.mk' \
  DESIGN_FILES_flim_partition='$(call design_files,flim_partition_rf64)' \
  DESIGN_FILES_flim_top='$(call design_files,flim_top_rf64)' FLOW_SDC_flim_top=$(REVB_SDC_FLOW) \
  FLOW_SDC_flim_partition=constraints/flim_partition_rf64.flow.sdc \
  CLASS_SDC_flim_partition=constraints/flim_partition_rf64.func.sdc \
  CHECK_DESIGN_flim_partition=flim_partition_rf64 CHECK_DESIGN_flim_top=flim_top_rf64 \
  CLASS_KIND_flim_partition=partition_rf64 CLASS_FROM_flim_partition='*u_macro *read_high*' \
  CLASS_TO_flim_partition='g_copy*' \
  POWER_TOML=signoff/flim_top_rf64.power.toml

rf64_make = $(MAKE) --no-print-directory BUILD=$(RF64_BUILD) RF64=1 $(RF64_SETTINGS)

.PHONY: synth-rf64 place-rf64-partition timing-rf64-partition layout-rf64-partition place-rf64 layout-rf64 \
  views-rf64 classes-rf64-partition

# Any target of the derivative's make, as RF64_TARGETS
.PHONY: rf64-make
rf64-make: rf64-rtl
	$(rf64_make) $(RF64_TARGETS)

# Flow stages
synth-rf64: rf64-rtl
	$(rf64_make) synth-flim_partition
place-rf64-partition: rf64-rtl
	$(rf64_make) place-flim_partition
timing-rf64-partition: rf64-rtl
	$(rf64_make) timing-flim_partition
classes-rf64-partition: rf64-rtl
	$(rf64_make) path-classes-flim_partition-place path-classes-flim_partition-final
layout-rf64-partition: rf64-rtl
	$(rf64_make) gds-flim_partition
views-rf64: rf64-rtl
	$(rf64_make) partition-views
place-rf64: rf64-rtl
	$(rf64_make) $(addprefix place-,$(RF64_LEVELS))
layout-rf64: rf64-rtl
	$(rf64_make) $(addprefix gds-,$(RF64_LEVELS))

# Pictures of the derivative's routed levels
.PHONY: pictures-rf64
pictures-rf64: rf64-rtl
	$(rf64_make) $(foreach level,$(RF64_LEVELS),$(RF64_BUILD)/$(level)/final/routed.png)
	$(foreach level,$(RF64_LEVELS),cp $(RF64_BUILD)/$(level)/final/routed.png doc/images/$(level)_rf64_routed.png &&) true

# Final files and views of the derivative
# The derivative's make builds them; its stages are redone only on new
# content, and so is every stage that reads them here.
RF64_FINAL_FILES := $(foreach level,$(RF64_LEVELS),$(addprefix $(RF64_BUILD)/$(level)/final/$(level).,odb def v spef gds)) \
  $(addprefix $(RF64_BUILD)/flim_partition/views/flim_partition,.lef _SS.lib _TT.lib _FF.lib) \
  $(addprefix $(RF64_BUILD)/flim_top/views/flim_top,.lef _SS.lib _TT.lib _FF.lib) \
  $(RF64_BUILD)/kit/fakeregfile_64x64.lib
.PHONY: rf64-final
$(RF64_FINAL_FILES): rf64-final ;
rf64-final: rf64-rtl
	$(rf64_make) $(addprefix gds-,$(RF64_LEVELS)) partition-views $(RF64_BUILD)/flim_top/views/flim_top_SS.lib \
	  $(RF64_BUILD)/kit/fakeregfile_64x64.lib

# Sign-off of both levels, the partition first
.PHONY: signoff-rf64 signoff-rf64-flim_partition signoff-rf64-flim_top signoff-early-rf64
signoff-rf64:
	$(MAKE) --no-print-directory signoff-rf64-flim_partition
	$(MAKE) --no-print-directory signoff-rf64-flim_top
signoff-rf64-flim_partition: rf64-rtl
	$(rf64_make) gds-flim_partition $(RF64_BUILD)/kit/fakeregfile_64x64.lib
	$(SIGNOFF) run signoff/flim_partition_rf64.toml $(SIGNOFF_FLAGS) --out $(RF64_BUILD)/signoff/flim_partition_rf64
signoff-rf64-flim_top: rf64-rtl $(REVB_DIR)/final/flim_top.def
	$(rf64_make) gds-flim_top partition-views check-power-sources $(RF64_BUILD)/kit/fakeregfile_64x64.lib
	$(SIGNOFF) run signoff/flim_top_rf64.toml $(SIGNOFF_FLAGS) --out $(RF64_BUILD)/signoff/flim_top_rf64

# Constraints and taps of the placed partition, and the top held to its
# constraints on its synthesized netlist, as for revision A. The landing
# tests run the partition's part alone, since the top's synthesis needs the
# routed partition's views.
.PHONY: signoff-early-rf64-partition
signoff-early-rf64: signoff-early-rf64-partition
	$(rf64_make) synth-flim_top
	$(SIGNOFF) run signoff/flim_top_rf64.toml --early $(RF64_BUILD)/flim_top/synth/synth.v \
	  --out $(RF64_BUILD)/signoff/flim_top_rf64.early
signoff-early-rf64-partition: rf64-rtl
	$(rf64_make) place-flim_partition $(RF64_BUILD)/kit/fakeregfile_64x64.lib
	$(SIGNOFF) run signoff/flim_partition_rf64.toml --early $(RF64_BUILD)/flim_partition/place/4_place.def \
	  --out $(RF64_BUILD)/signoff/flim_partition_rf64.early

# Landing tests of the derivative
RF64_TEST_STEPS := signoff-early-rf64-partition check-targets-rf64-partition check-targets-rf64-partition-case

power-sources-rf64: rf64-rtl
	$(rf64_make) power-sources

# Own checks of the derivative's layouts
# The same checks as revision A's, on the derivative's netlists, parasitics,
# scan chains and register-file model, in a folder of their own.
RF64_NETLIST_flim_partition := $(RF64_BUILD)/flim_partition/final/flim_partition.v
RF64_NETLIST_flim_top := $(RF64_BUILD)/flim_top/final/flim_top.v
RF64_CHECKS := $(RF64_BUILD)/checks
.PHONY: checks-rf64 checks-rf64-all equivalence-final-rf64 equivalence-final-rf64-flim_partition \
  equivalence-final-rf64-flim_top rf64-generated check-rf64-generated
checks-rf64: rf64-final
	$(MAKE) --no-print-directory check-slvt check-flat-timing check-clock-insertion \
	  checks-scan-shift checks-reset-x CHECKS_BUILD=$(RF64_CHECKS) SRAM_MACRO=fakeregfile_64x64 FLAT_SDC_func=$(REVB_SDC_FUNC) \
	  FINAL_NETLIST_flim_top=$(RF64_NETLIST_flim_top) FINAL_NETLIST_flim_partition=$(RF64_NETLIST_flim_partition) \
	  FINAL_SPEF_flim_top=$(RF64_BUILD)/flim_top/final/flim_top.spef \
	  FINAL_SPEF_flim_partition=$(RF64_BUILD)/flim_partition/final/flim_partition.spef \
	  SCAN_TOP_NETLIST=$(RF64_NETLIST_flim_top) SCAN_PARTITION_NETLIST=$(RF64_NETLIST_flim_partition) \
	  SCAN_PARTITION_CHAINS=$(RF64_BUILD)/flim_partition/place/scan_chains.tsv \
	  SCAN_TOP_CHAINS=$(RF64_BUILD)/flim_top/place/scan_chains.tsv \
	  CHECK_MODELS=$(RF64_RTL_DIR)/tb/models/fakeregfile_64x64.sv \
	  RESET_RTL_FILES='$(call design_files,flim_top_rf64)'

# Equivalence of each final netlist with the derivative's RTL, the top with
# its partitions as black boxes through their timing view
RF64_SRAM_LIB := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
equivalence-final-rf64: equivalence-final-rf64-flim_partition equivalence-final-rf64-flim_top
equivalence-final-rf64-%: EQUIV_TOP = $*
equivalence-final-rf64-%: EQUIV_FILES = $(call design_files,$*_rf64)
equivalence-final-rf64-%: EQUIV_NETLIST = $(RF64_NETLIST_$*)
equivalence-final-rf64-%: EQUIV_HINTS = $(RF64_BUILD)/$*/synth/stages
equivalence-final-rf64-flim_partition: EQUIV_LIBS = $(LIBS_SS) $(RF64_SRAM_LIB)
equivalence-final-rf64-flim_partition: EQUIV_CLOCKS = core_clk
equivalence-final-rf64-flim_top: EQUIV_LIBS = $(LIBS_SS) $(RF64_SRAM_LIB) \
  $(shell readlink -f $(RF64_BUILD)/flim_partition/views/flim_partition_SS.lib)
equivalence-final-rf64-flim_top: EQUIV_CLOCKS = core_clk ahb_hclk
equivalence-final-rf64-flim_top: EQUIV_EXTRA = $(EQUIV_TWO_CLOCKS)
$(addprefix equivalence-final-rf64-,$(RF64_LEVELS)): equivalence-final-rf64-%: rf64-final
	$(call run_equivalence,$(RF64_BUILD)/$*/equivalence_final)

# Spare maps and pin orders of both levels
# The derivative's own spares, none used, and its pins, listed by the same
# scripts as revision A's. The tables are committed under doc/generated.
RF64_NAME := the register-file derivative
rf64_tables = $(foreach level,$(RF64_LEVELS),\
  $(PYTHON) scripts/spare_map.py --def-a $(RF64_BUILD)/$(level)/final/$(level).def \
    --def-b $(RF64_BUILD)/$(level)/final/$(level).def --change - --names '$(RF64_NAME)' '$(RF64_NAME)' \
    -o $(1)/$(level)_rf64_spares.tsv && \
  $(PYTHON) scripts/pin_order.py $(RF64_BUILD)/$(level)/final/$(level).def --names '$(RF64_NAME)' '$(RF64_NAME)' \
    -o $(1)/$(level)_rf64_pins.tsv &&) true
rf64-generated: rf64-final
	@mkdir -p $(GENERATED)
	$(call rf64_tables,$(GENERATED))
check-rf64-generated: rf64-final
	@mkdir -p $(RF64_BUILD)/generated
	$(call rf64_tables,$(RF64_BUILD)/generated)
	@status=0; for table in $(foreach level,$(RF64_LEVELS),$(level)_rf64_spares $(level)_rf64_pins); do \
	  diff -u $(GENERATED)/$$table.tsv $(RF64_BUILD)/generated/$$table.tsv || status=1; done; \
	if [ $$status -ne 0 ]; then echo "rf64 tables: committed tables differ from the layouts (make rf64-generated)"; exit 1; fi
	@echo "rf64 tables: committed spare maps and pin orders match the layouts"

# Hand-off views of both levels with their plain constraints, each mode and
# corner loaded in a fresh timing session
.PHONY: handoff-rf64
handoff-rf64: handoff-rf64-views $(foreach level,$(RF64_LEVELS),\
  $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECK)/$(level)_rf64/$(session)/summary.tsv))
	@echo "rf64 hand-off: $(words $(HANDOFF_SESSIONS)) sessions a level loaded with no warning and no gap"

# Every own check of the derivative, one make at a time. The lockstep and the
# mutants rebuild the bench, and the port budgets read the sign-off runs.
.PHONY: checks-rf64-all
checks-rf64-all:
	$(MAKE) --no-print-directory checks-rf64
	$(MAKE) --no-print-directory check-targets-rf64
	$(MAKE) --no-print-directory check-targets-rf64-case
	$(MAKE) --no-print-directory equivalence-final-rf64
	$(MAKE) --no-print-directory check-rf64-generated
	$(MAKE) --no-print-directory handoff-rf64
	$(MAKE) --no-print-directory bench-rf64
	$(MAKE) --no-print-directory bench-rf64-mutants
	$(MAKE) --no-print-directory lockstep-rf64
	$(MAKE) --no-print-directory lockstep-rf64-case
	$(MAKE) --no-print-directory check-port-budget-rf64
	$(MAKE) --no-print-directory check-port-budget-rf64-case

endif
