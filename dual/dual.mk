# The dual-edge derivative: revision B's function and partition, in two rows of four

# The derivative's top keeps the module name flim_top, so the flow of
# revision A's top runs again in a make of its own with the build folder
# moved to build/dual, revision B's RTL, revision B's routed partition and
# the two-row floorplan. That make reads this file too, and DUAL keeps it
# from starting another.
ifndef DUAL
ifndef GRADE

DUAL_BUILD := $(BUILD)/dual
DUAL_PARTITION_VIEWS := $(DUAL_BUILD)/partition_views
DUAL_TOP := $(DUAL_BUILD)/flim_top

.PHONY: dual-partition-views synth-dual place-dual layout-dual views-dual signoff-dual signoff-early-dual \
  check-targets-dual check-targets-dual-case classes-dual power-sources-dual check-power-sources-dual \
  pictures-dual timing-dual

# The partition as the derivative sees it
# Revision B's routed partition with its views unchanged, except that its
# abstract allows the mirrored placement of the south row. The abstract that
# the flow writes names no symmetry, which allows R0 alone, so the copy adds
# SYMMETRY X after the class line and differs in nothing else.
STAMP_FILES_dual_partition_views = $(REVB_PARTITION_LEF) $(REVB_PARTITION_VIEWS)/flim_partition_SS.lib \
  $(REVB_PARTITION_VIEWS)/flim_partition_TT.lib $(REVB_PARTITION_VIEWS)/flim_partition_FF.lib
$(STAMPS)/dual_partition_views.sha: $(REVB_PARTITION_LIB_SS)
$(DUAL_PARTITION_VIEWS)/flim_partition_SS.lib: $(STAMPS)/dual_partition_views.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	sed '/^  CLASS BLOCK ;$$/a\  SYMMETRY X ;' $(REVB_PARTITION_LEF) > $(@D)/flim_partition.lef
	@test "$$(diff $(REVB_PARTITION_LEF) $(@D)/flim_partition.lef | grep '^[<>]')" = ">   SYMMETRY X ;" \
	  || { echo "dual: the abstract copy differs from revision B's by other than its symmetry line"; exit 1; }
	cp $(REVB_PARTITION_VIEWS)/flim_partition_TT.lib $(REVB_PARTITION_VIEWS)/flim_partition_FF.lib $(@D)/
	cp $(REVB_PARTITION_VIEWS)/flim_partition_SS.lib $@
$(DUAL_PARTITION_VIEWS)/flim_partition.lef $(DUAL_PARTITION_VIEWS)/flim_partition_TT.lib \
  $(DUAL_PARTITION_VIEWS)/flim_partition_FF.lib: $(DUAL_PARTITION_VIEWS)/flim_partition_SS.lib

dual-partition-views: $(DUAL_PARTITION_VIEWS)/flim_partition_SS.lib

# Settings of the derivative
# Everything not named here is revision A's top's. The partition tree of two
# rows spans about a third of revision A's row, so the strip's clock detour
# takes two hops rather than four. With four the lane inputs missed setup by
# 22 ps at global route; with two the strip's registers sit 18 ps after the
# partitions' at SS and 10 ps at FF.
DUAL_SETTINGS := \
  PARTITION_ROWS=2 STREAM_EDGE=east CLOCK_DETOUR_HOPS=2 \
  DESIGN_FILES_flim_top='$(call design_files,flim_top_revb)' FLOW_SDC_flim_top=$(REVB_SDC_FLOW) \
  PARTITION_VIEWS=$(DUAL_PARTITION_VIEWS) PARTITION_VIEWS_BUILT=1 \
  GDS_FILES_flim_top=$(REVB_PARTITION_GDS) POWER_TOML=signoff/flim_top_dual.power.toml \
  CHECK_DESIGN_flim_top=flim_top_dual PICTURE_WIDTH_flim_top=700

dual_make = $(MAKE) --no-print-directory BUILD=$(DUAL_BUILD) DUAL=1 $(DUAL_SETTINGS)
# Placement needs the partition's views, the GDS merge also its layout.
DUAL_PLACE_INPUTS := eco-invalid-rtl dual-partition-views
DUAL_INPUTS := $(DUAL_PLACE_INPUTS) $(REVB_PARTITION_GDS)

# Landing tests of the derivative
DUAL_TEST_STEPS := signoff-early-dual check-targets-dual check-targets-dual-case

# Flow stages
synth-dual: $(DUAL_PLACE_INPUTS)
	$(dual_make) synth-flim_top
place-dual: $(DUAL_PLACE_INPUTS)
	$(dual_make) place-flim_top
timing-dual: $(DUAL_PLACE_INPUTS)
	$(dual_make) timing-flim_top
layout-dual: $(DUAL_INPUTS)
	$(dual_make) gds-flim_top
views-dual: $(DUAL_INPUTS)
	$(dual_make) $(DUAL_TOP)/views/flim_top_SS.lib
classes-dual: $(DUAL_INPUTS)
	$(dual_make) $(DUAL_TOP)/eco/eco_hold.txt path-classes-flim_top-final
check-targets-dual: $(DUAL_PLACE_INPUTS)
	$(dual_make) check-targets-flim_top

# The case places partition 5 in R0, which the check must find.
check-targets-dual-case: $(DUAL_PLACE_INPUTS)
	$(dual_make) check-targets-flim_top CHECK_CASE='--case tests/cases/check_targets_dual/partition5_r0.json'
power-sources-dual: $(DUAL_PLACE_INPUTS)
	$(dual_make) power-sources
check-power-sources-dual: $(DUAL_PLACE_INPUTS)
	$(dual_make) check-power-sources
pictures-dual: $(DUAL_INPUTS)
	$(dual_make) $(DUAL_TOP)/final/routed.png
	cp $(DUAL_TOP)/final/routed.png doc/images/flim_top_dual_routed.png

# Final files and views for the hand-off
# The derivative's make builds them; its stages are redone only on new
# content, and so is every stage that reads them here.
DUAL_FINAL_FILES := $(addprefix $(DUAL_TOP)/final/flim_top.,odb def v spef gds) \
  $(addprefix $(DUAL_TOP)/views/flim_top,.lef _SS.lib _TT.lib _FF.lib)
.PHONY: dual-final
$(DUAL_FINAL_FILES): dual-final ;
dual-final: $(DUAL_INPUTS)
	$(dual_make) gds-flim_top $(DUAL_TOP)/views/flim_top_SS.lib

# Sign-off
# Revision B's partition is signed off in its own configuration, whose
# report the derivative's configuration reads.
signoff-early-dual: $(DUAL_PLACE_INPUTS) $(SRAM_LIB_SIGNOFF)
	$(dual_make) place-flim_top
	$(SIGNOFF) run signoff/flim_top_dual.toml --early $(DUAL_TOP)/place/4_place.def --out $(DUAL_BUILD)/signoff/early
signoff-dual: $(DUAL_INPUTS) $(SRAM_LIB_SIGNOFF) $(REVB_DIR)/final/flim_top.def
	$(dual_make) gds-flim_top $(DUAL_TOP)/views/flim_top_SS.lib check-power-sources
	$(SIGNOFF) run signoff/flim_top_dual.toml $(SIGNOFF_FLAGS) --out $(DUAL_BUILD)/signoff/flim_top_dual

# Own checks of the derivative's layout
# The same checks as revision A's top, on the derivative's netlist, parasitics
# and scan chains with revision B's partition, in a folder of their own. The
# partition keeps revision A's scan chains.
DUAL_NETLIST := $(DUAL_TOP)/final/flim_top.v
DUAL_CHECKS := $(DUAL_BUILD)/checks
.PHONY: checks-dual checks-dual-all equivalence-final-dual dual-generated check-dual-generated handoff-dual
checks-dual: layout-dual $(PARTITION_REVB_FINAL)/flim_partition.v
	$(MAKE) --no-print-directory check-slvt check-flat-timing check-clock-insertion \
	  checks-scan-shift checks-reset-x CHECKS_BUILD=$(DUAL_CHECKS) FLAT_SDC_func=$(REVB_SDC_FUNC) \
	  FINAL_NETLIST_flim_top=$(DUAL_NETLIST) FINAL_NETLIST_flim_partition=$(PARTITION_REVB_FINAL)/flim_partition.v \
	  FINAL_SPEF_flim_top=$(DUAL_TOP)/final/flim_top.spef \
	  FINAL_SPEF_flim_partition=$(BUILD)/flim_partition_revb/final/flim_partition.spef \
	  SCAN_TOP_NETLIST=$(DUAL_NETLIST) SCAN_PARTITION_NETLIST=$(PARTITION_REVB_FINAL)/flim_partition.v \
	  SCAN_TOP_CHAINS=$(DUAL_TOP)/place/scan_chains.tsv \
	  RESET_RTL_FILES='$(REVB_FILES)'

# Equivalence of the final netlist with revision B's RTL, partitions as
# black boxes
equivalence-final-dual: EQUIV_TOP = flim_top
equivalence-final-dual: EQUIV_FILES = $(REVB_FILES)
equivalence-final-dual: EQUIV_NETLIST = $(DUAL_NETLIST)
equivalence-final-dual: EQUIV_HINTS = $(DUAL_TOP)/synth/stages
equivalence-final-dual: EQUIV_LIBS = $(LIBS_SS) $(SRAM_LIB) $(shell readlink -f $(DUAL_PARTITION_VIEWS)/flim_partition_SS.lib)
equivalence-final-dual: EQUIV_CLOCKS = core_clk ahb_hclk
equivalence-final-dual: EQUIV_EXTRA = $(EQUIV_TWO_CLOCKS)
equivalence-final-dual: eco-invalid-rtl layout-dual
	$(call run_equivalence,$(DUAL_BUILD)/equivalence_final)

# Spare map and pin order
# The derivative's own spares, none used, and its pins, which the same
# script lists as for revision A. Both tables are committed under
# doc/generated.
DUAL_DEF := $(DUAL_TOP)/final/flim_top.def
DUAL_NAME := the dual-edge top
dual_tables = $(PYTHON) scripts/spare_map.py --def-a $(DUAL_DEF) --def-b $(DUAL_DEF) --change - \
  --names '$(DUAL_NAME)' '$(DUAL_NAME)' -o $(1)/flim_top_dual_spares.tsv && \
  $(PYTHON) scripts/pin_order.py $(DUAL_DEF) --names '$(DUAL_NAME)' '$(DUAL_NAME)' -o $(1)/flim_top_dual_pins.tsv
dual-generated: layout-dual
	@mkdir -p $(GENERATED)
	$(call dual_tables,$(GENERATED))
check-dual-generated: layout-dual
	@mkdir -p $(DUAL_BUILD)/generated
	$(call dual_tables,$(DUAL_BUILD)/generated)
	@status=0; for table in flim_top_dual_spares flim_top_dual_pins; do \
	  diff -u $(GENERATED)/$$table.tsv $(DUAL_BUILD)/generated/$$table.tsv || status=1; done; \
	if [ $$status -ne 0 ]; then echo "dual tables: committed tables differ from the layout (make dual-generated)"; exit 1; fi
	@echo "dual tables: committed spare map and pin order match the layout"

# Every own check of the derivative, one make at a time
checks-dual-all:
	$(MAKE) --no-print-directory checks-dual
	$(MAKE) --no-print-directory check-targets-dual
	$(MAKE) --no-print-directory check-targets-dual-case
	$(MAKE) --no-print-directory equivalence-final-dual
	$(MAKE) --no-print-directory check-dual-generated
	$(MAKE) --no-print-directory handoff-dual

# Hand-off views with their plain constraints, each mode and corner loaded
# in a fresh timing session
handoff-dual: handoff-dual-views $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECK)/flim_top_dual/$(session)/summary.tsv)
	@echo "dual hand-off: $(words $(HANDOFF_SESSIONS)) sessions loaded with no warning and no gap"

endif
endif
