# Hand-off tables and views of both levels and both revisions

HANDOFF_LEVELS := flim_partition flim_top
GENERATED := doc/generated
GENERATED_CHECK = $(BUILD)/generated

DEF_A_flim_partition = $(BUILD)/flim_partition/final/flim_partition.def
DEF_A_flim_top = $(BUILD)/flim_top/final/flim_top.def
DEF_B_flim_partition = $(PARTITION_REVB_FINAL)/flim_partition.def
DEF_B_flim_top = $(REVB_DIR)/final/flim_top.def
REVB_CHANGE_flim_partition := 1
REVB_CHANGE_flim_top := 2
# The top's change 3 takes the spares that its ECO summary lists for the
# status transmitter's reset.
REVB_OTHER_CHANGES_flim_top = $(shell awk '/^spare status /{print "--change-of " $$3 "=3"}' $(REVB_DIR)/eco/eco_top_revb.txt)
# The top's final DEF target does not wait for its hold repair, but B's
# DEFs, made from A's final databases, do.
HANDOFF_DEFS = $(foreach level,$(HANDOFF_LEVELS),$(DEF_A_$(level)) $(DEF_B_$(level)))

.PHONY: spare-map check-spare-map spare-map-case pin-order check-pin-order pin-order-case handoff-revb

# $(1) level, $(2) folder
spare_map = $(PYTHON) scripts/spare_map.py --def-a $(DEF_A_$(1)) --def-b $(DEF_B_$(1)) \
  --change $(REVB_CHANGE_$(1)) $(REVB_OTHER_CHANGES_$(1)) -o $(2)/$(1)_spares.tsv
pin_table = $(PYTHON) scripts/pin_order.py $(DEF_A_$(1)) --compare $(DEF_B_$(1)) -o $(2)/$(1)_pins.tsv

# $(1) table suffix, $(2) target that writes the committed tables
define compare_generated
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  diff -u $(GENERATED)/$${level}_$(1).tsv $(GENERATED_CHECK)/$${level}_$(1).tsv || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "$(1): committed tables differ from the layouts (make $(2))"; exit 1; fi
	@echo "$(1): committed tables match the layouts"
endef

# Spare cells
spare-map: $(HANDOFF_DEFS)
	@mkdir -p $(GENERATED)
	$(call spare_map,flim_partition,$(GENERATED))
	$(call spare_map,flim_top,$(GENERATED))

check-spare-map: $(HANDOFF_DEFS)
	@mkdir -p $(GENERATED_CHECK)
	$(call spare_map,flim_partition,$(GENERATED_CHECK))
	$(call spare_map,flim_top,$(GENERATED_CHECK))
	$(call compare_generated,spares,spare-map)

# The case moves one input of a spare NAND2 from its tie net to the reset
# net in partition B, which the committed table lists as unused. The check
# must fail on that row, not only on the header that names the case's DEF.
SPARE_CASE = $(BUILD)/generated/spare_case
spare-map-case: $(HANDOFF_DEFS)
	@mkdir -p $(SPARE_CASE)
	sed -e 's/ ( spare_r0c0_nand2 A )//' -e 's/^\( *- core_rst_n ( PIN core_rst_n )\)/\1 ( spare_r0c0_nand2 A )/' \
	  $(DEF_B_flim_partition) > $(SPARE_CASE)/flim_partition.def
	@if $(MAKE) --no-print-directory check-spare-map DEF_B_flim_partition=$(SPARE_CASE)/flim_partition.def \
	  GENERATED_CHECK=$(SPARE_CASE) > $(SPARE_CASE)/check.log 2>&1; then \
	  echo "spare map check passed a rewired spare listed as unused"; exit 1; fi
	@grep -P '^\+spare_r0c0_nand2\t.*\tyes\t1\tA=core_rst_n ' $(SPARE_CASE)/check.log \
	  || { echo "spare map check failed, but not on the rewired spare"; tail -5 $(SPARE_CASE)/check.log; exit 1; }
	@echo "spare map check caught the rewired spare"

# Pin orders
# Each table is written only when revision B's pins equal revision A's.
pin-order: $(HANDOFF_DEFS)
	@mkdir -p $(GENERATED)
	$(call pin_table,flim_partition,$(GENERATED))
	$(call pin_table,flim_top,$(GENERATED))

check-pin-order: $(HANDOFF_DEFS)
	@mkdir -p $(GENERATED_CHECK)
	$(call pin_table,flim_partition,$(GENERATED_CHECK))
	$(call pin_table,flim_top,$(GENERATED_CHECK))
	$(call compare_generated,pins,pin-order)

# The case moves the partition's clock pin in revision B by two tracks of
# M5 (144 nm), and the comparison must name it.
PIN_CASE = $(BUILD)/generated/pin_case
pin-order-case: $(HANDOFF_DEFS)
	@mkdir -p $(PIN_CASE)
	awk '/^ *- core_clk \+ NET/ { pin = 1 } pin && /FIXED/ { $$4 += 144; pin = 0 } { print }' \
	  $(DEF_B_flim_partition) > $(PIN_CASE)/flim_partition.def
	@if $(MAKE) --no-print-directory check-pin-order DEF_B_flim_partition=$(PIN_CASE)/flim_partition.def \
	  GENERATED_CHECK=$(PIN_CASE) > $(PIN_CASE)/check.log 2>&1; then \
	  echo "pin order check passed a moved pin"; exit 1; fi
	@grep '^pin order: core_clk: ' $(PIN_CASE)/check.log \
	  || { echo "pin order check failed, but not on the moved pin"; tail -5 $(PIN_CASE)/check.log; exit 1; }
	@echo "pin order check caught the moved pin"

# Hand-off constraints
# The sign-off constraints take their port budgets from a procedure of the
# sign-off installation, which an integrator's timer does not have. They are
# written out again from each final database as plain SDC, one file a mode
# and corner (LEVEL_CORNER.MODE.sdc), with every port budget counted from
# the register that the procedure picks in that corner. One corner a
# session, on one thread.
HANDOFF_FOLDERS := flim_partition flim_top flim_partition_revb flim_top_revb flim_partition_fast flim_top_fast \
  flim_top_dual flim_partition_rf64 flim_top_rf64
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
BUDGET_PROCEDURE := /opt/signoff/sdc.tcl
handoff_level = $(patsubst %_rf64,%,$(patsubst %_dual,%,$(patsubst %_fast,%,$(patsubst %_revb,%,$(1)))))
# The grade's functional constraints are its own, its shift constraints A's.
# Revision B's top, the dual-edge top and the register-file derivative's top
# take revision B's top constraints in functional mode and A's in shift mode,
# the derivative's partition its own.
HANDOFF_BASE_flim_top_dual = flim_top_revb
HANDOFF_BASE_flim_top_rf64 = flim_top_revb
handoff_source = $(or $(wildcard constraints/$(1).$(2).sdc),$(if $(HANDOFF_BASE_$(1)),$(wildcard constraints/$(HANDOFF_BASE_$(1)).$(2).sdc)),\
  constraints/$(call handoff_level,$(1)).$(2).sdc)
HANDOFF_FINAL_flim_partition = $(BUILD)/flim_partition/final/flim_partition
HANDOFF_FINAL_flim_top = $(BUILD)/flim_top/final/flim_top
HANDOFF_FINAL_flim_partition_revb = $(PARTITION_REVB_FINAL)/flim_partition
HANDOFF_FINAL_flim_top_revb = $(REVB_DIR)/final/flim_top
HANDOFF_FINAL_flim_partition_fast = $(FAST)/flim_partition/final/flim_partition
HANDOFF_FINAL_flim_top_fast = $(FAST)/flim_top/final/flim_top
HANDOFF_FINAL_flim_top_dual = $(DUAL_TOP)/final/flim_top
HANDOFF_FINAL_flim_partition_rf64 = $(BUILD)/rf64/flim_partition/final/flim_partition
HANDOFF_FINAL_flim_top_rf64 = $(BUILD)/rf64/flim_top/final/flim_top
# Each top reads the partition views of its own revision.
HANDOFF_MACRO_VIEWS_flim_top = $(PARTITION_VIEWS)
HANDOFF_MACRO_VIEWS_flim_top_revb = $(REVB_PARTITION_VIEWS)
HANDOFF_MACRO_VIEWS_flim_top_fast = $(FAST)/flim_partition/views
HANDOFF_MACRO_VIEWS_flim_top_dual = $(DUAL_PARTITION_VIEWS)
HANDOFF_MACRO_VIEWS_flim_top_rf64 = $(BUILD)/rf64/flim_partition/views
# The derivative's levels hold the 64-word register file.
HANDOFF_SRAM_LIB_flim_partition_rf64 = $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
HANDOFF_SRAM_LIB_flim_top_rf64 = $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
handoff_sram_lib = $(or $(HANDOFF_SRAM_LIB_$(1)),$(SRAM_LIB))
handoff_macro_lib = $(if $(HANDOFF_MACRO_VIEWS_$(1)),$(HANDOFF_MACRO_VIEWS_$(1))/flim_partition_$(2).lib)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SDC_DIR)/$(1)/$(call handoff_level,$(1))_$(corner).$(mode).sdc))

# $(1) folder, $(2) mode, $(3) corner
define handoff_sdc_stage
STAMP_FILES_handoff_sdc.$(1).$(2).$(3) = $(HANDOFF_FINAL_$(1)).odb $(HANDOFF_FINAL_$(1)).spef \
  $(call handoff_source,$(1),$(2)) $(call handoff_macro_lib,$(1),$(3)) \
  $(BUDGET_PROCEDURE) flow/handoff_sdc.tcl flow/handoff.mk
STAMP_SETTINGS_handoff_sdc.$(1).$(2).$(3) = $(LIBS_$(3)) $(call handoff_sram_lib,$(1))
$(STAMPS)/handoff_sdc.$(1).$(2).$(3).sha: $(HANDOFF_FINAL_$(1)).odb $(HANDOFF_FINAL_$(1)).spef \
  $(call handoff_macro_lib,$(1),$(3))
$(HANDOFF_SDC_DIR)/$(1)/$(call handoff_level,$(1))_$(3).$(2).sdc: $(STAMPS)/handoff_sdc.$(1).$(2).$(3).sha
	@mkdir -p $$(@D)
	@THREADS=1 CORNER=$(3) SOURCE_SDC=$(call handoff_source,$(1),$(2)) OUT=$$@ \
	  HANDOFF_LIBS='$(LIBS_$(3)) $(call handoff_sram_lib,$(1)) $(call handoff_macro_lib,$(1),$(3))' \
	  DATABASE=$(HANDOFF_FINAL_$(1)).odb SPEF=$(HANDOFF_FINAL_$(1)).spef \
	  $(PNR) -exit flow/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 || { tail -20 $$(@:.sdc=.log); exit 1; }
	@grep -qx 'wrote $$@' $$(@:.sdc=.log) || { tail -20 $$(@:.sdc=.log); echo "$$@: not written"; exit 1; }
	@echo "$(1): $$$$(grep -h '^reference' $$(@:.sdc=.log) | paste -sd' ')"
endef
$(foreach folder,$(HANDOFF_FOLDERS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_stage,$(folder),$(mode),$(corner))))))

.PHONY: handoff-sdc
handoff-sdc: $(foreach folder,$(HANDOFF_FOLDERS),$(call handoff_sdcs,$(folder)))

# Hand-off views of both revisions
# GDS, abstract, one Liberty a corner, netlist, parasitics and the plain
# constraints of each mode and corner, gathered under build/handoff/LEVEL
# (revision A) and build/handoff/LEVEL_revb, each folder with a manifest of
# every file's size and SHA-256.
HANDOFF := $(BUILD)/handoff
HANDOFF_A_flim_partition = $(addprefix $(BUILD)/flim_partition/final/flim_partition.,gds v spef) \
  $(addprefix $(PARTITION_VIEWS)/flim_partition,.lef _SS.lib _TT.lib _FF.lib) \
  $(call handoff_sdcs,flim_partition)
HANDOFF_A_flim_top = $(addprefix $(BUILD)/flim_top/final/flim_top.,gds v spef) \
  $(addprefix $(TOP_VIEWS)/flim_top,.lef _SS.lib _TT.lib _FF.lib) \
  $(call handoff_sdcs,flim_top)
HANDOFF_REVB_flim_partition = $(addprefix $(PARTITION_REVB_FINAL)/flim_partition.,gds v spef) \
  $(addprefix $(PARTITION_REVB_VIEWS)/flim_partition,.lef _SS.lib _TT.lib _FF.lib) \
  $(call handoff_sdcs,flim_partition_revb)
HANDOFF_REVB_flim_top = $(addprefix $(REVB_DIR)/final/flim_top.,gds v spef) \
  $(addprefix $(REVB_VIEWS)/flim_top,.lef _SS.lib _TT.lib _FF.lib) \
  $(call handoff_sdcs,flim_top_revb)
$(TOP_VIEWS)/flim_top.lef $(TOP_VIEWS)/flim_top_TT.lib $(TOP_VIEWS)/flim_top_FF.lib: $(TOP_LIB_SS)
$(REVB_VIEWS)/flim_top.lef $(REVB_VIEWS)/flim_top_TT.lib $(REVB_VIEWS)/flim_top_FF.lib: $(REVB_TOP_LIB_SS)
HANDOFF_FAST_flim_partition = $(addprefix $(FAST)/flim_partition/final/flim_partition.,gds v spef) \
  $(addprefix $(FAST)/flim_partition/views/flim_partition,.lef _SS.lib _TT.lib _FF.lib) \
  $(call handoff_sdcs,flim_partition_fast)
HANDOFF_FAST_flim_top = $(addprefix $(FAST)/flim_top/final/flim_top.,gds v spef) \
  $(addprefix $(FAST)/flim_top/views/flim_top,.lef _SS.lib _TT.lib _FF.lib) \
  $(call handoff_sdcs,flim_top_fast)
HANDOFF_DUAL_flim_top = $(addprefix $(DUAL_TOP)/final/flim_top.,gds v spef) \
  $(addprefix $(DUAL_TOP)/views/flim_top,.lef _SS.lib _TT.lib _FF.lib) \
  $(call handoff_sdcs,flim_top_dual)
HANDOFF_RF64_flim_partition = $(addprefix $(BUILD)/rf64/flim_partition/final/flim_partition.,gds v spef) \
  $(addprefix $(BUILD)/rf64/flim_partition/views/flim_partition,.lef _SS.lib _TT.lib _FF.lib) \
  $(call handoff_sdcs,flim_partition_rf64)
HANDOFF_RF64_flim_top = $(addprefix $(BUILD)/rf64/flim_top/final/flim_top.,gds v spef) \
  $(addprefix $(BUILD)/rf64/flim_top/views/flim_top,.lef _SS.lib _TT.lib _FF.lib) \
  $(call handoff_sdcs,flim_top_rf64)

# $(1) folder under build/handoff, $(2) files
define gather_views
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@cp $(2) $(HANDOFF)/$(1)/
	@cd $(HANDOFF)/$(1) && { printf 'file\tbytes\tsha256\n'; \
	  sha256sum $(notdir $(2)) | while read -r sum file; do printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$sum"; done; \
	} > manifest.tsv
	@echo "$(1): $$(ls $(HANDOFF)/$(1) | tr '\n' ' ')"
endef

.PHONY: handoff handoff-a handoff-fast handoff-dual-views handoff-rf64-views
handoff: handoff-a handoff-revb handoff-fast handoff-dual-views check-handoff-constraints check-handoff-constraints-case
handoff-a: $(HANDOFF_A_flim_partition) $(HANDOFF_A_flim_top)
	$(call gather_views,flim_partition,$(HANDOFF_A_flim_partition))
	$(call gather_views,flim_top,$(HANDOFF_A_flim_top))
handoff-revb: $(HANDOFF_REVB_flim_partition) $(HANDOFF_REVB_flim_top)
	$(call gather_views,flim_partition_revb,$(HANDOFF_REVB_flim_partition))
	$(call gather_views,flim_top_revb,$(HANDOFF_REVB_flim_top))
handoff-fast: $(HANDOFF_FAST_flim_partition) $(HANDOFF_FAST_flim_top)
	$(call gather_views,flim_partition_fast,$(HANDOFF_FAST_flim_partition))
	$(call gather_views,flim_top_fast,$(HANDOFF_FAST_flim_top))
# The dual-edge top's partition is revision B's, gathered with it.
handoff-dual-views: $(HANDOFF_DUAL_flim_top) handoff-revb
	$(call gather_views,flim_top_dual,$(HANDOFF_DUAL_flim_top))
handoff-rf64-views: $(HANDOFF_RF64_flim_partition) $(HANDOFF_RF64_flim_top)
	$(call gather_views,flim_partition_rf64,$(HANDOFF_RF64_flim_partition))
	$(call gather_views,flim_top_rf64,$(HANDOFF_RF64_flim_top))

# Load check of the hand-off constraints
# Each folder, mode and corner is read in a fresh timing session that holds
# only the folder, the kit's libraries of that corner and, for a top, the
# partition's Liberty from the partition's folder of the same revision. A
# session fails on a command that is not SDC, on any warning while the
# constraints are read (a name that matches nothing among them), on any gap
# that check_setup finds, and when it does not finish in time. A folder's
# sessions are redone when its manifest changes.
STA ?= sta
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_LOAD_TIMEOUT_S := 900
HANDOFF_GATHER_flim_partition := handoff-a
HANDOFF_GATHER_flim_top := handoff-a
HANDOFF_GATHER_flim_partition_revb := handoff-revb
HANDOFF_GATHER_flim_top_revb := handoff-revb
HANDOFF_GATHER_flim_partition_fast := handoff-fast
HANDOFF_GATHER_flim_top_fast := handoff-fast
HANDOFF_GATHER_flim_top_dual := handoff-dual-views
HANDOFF_GATHER_flim_partition_rf64 := handoff-rf64-views
HANDOFF_GATHER_flim_top_rf64 := handoff-rf64-views
HANDOFF_MACRO_FOLDER_flim_top := flim_partition
HANDOFF_MACRO_FOLDER_flim_top_revb := flim_partition_revb
HANDOFF_MACRO_FOLDER_flim_top_fast := flim_partition_fast
HANDOFF_MACRO_FOLDER_flim_top_dual := flim_partition_revb
HANDOFF_MACRO_FOLDER_flim_top_rf64 := flim_partition_rf64
handoff_load_libs = $(LIBS_$(2)) $(call handoff_sram_lib,$(1)) \
  $(if $(HANDOFF_MACRO_FOLDER_$(1)),$(HANDOFF)/$(HANDOFF_MACRO_FOLDER_$(1))/flim_partition_$(2).lib)
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# $(1) folder, $(2) corner, $(3) constraints, $(4) output folder
define run_handoff_load
	@rm -rf $(4) && mkdir -p $(4)
	@echo "hand-off load of $(3)"
	@status=0; \
	LOAD_LIBS='$(call handoff_load_libs,$(1),$(2))' LOAD_TOP=$(call handoff_level,$(1)) \
	LOAD_NETLIST=$(HANDOFF)/$(1)/$(call handoff_level,$(1)).v LOAD_SPEF=$(HANDOFF)/$(1)/$(call handoff_level,$(1)).spef \
	LOAD_SDC=$(3) LOAD_OUT=$(4) \
	  timeout $(HANDOFF_LOAD_TIMEOUT_S) $(STA) -no_init -no_splash -threads 1 -exit checks/handoff_load.tcl \
	  > $(4)/sta.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx finished $(4)/summary.tsv 2>/dev/null; then \
	  grep -h '^handoff load:' $(4)/sta.log || tail -20 $(4)/sta.log; \
	  echo "hand-off load of $(3): failed (exit $$status)"; exit 1; fi
endef

# $(1) folder
define handoff_check_folder
STAMP_FILES_handoff_check.$(1) = $(HANDOFF)/$(1)/manifest.tsv \
  $(if $(HANDOFF_MACRO_FOLDER_$(1)),$(HANDOFF)/$(HANDOFF_MACRO_FOLDER_$(1))/manifest.tsv) \
  checks/handoff_load.tcl flow/handoff.mk
STAMP_SETTINGS_handoff_check.$(1) = $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(call handoff_sram_lib,$(1)) $(HANDOFF_LOAD_TIMEOUT_S)
$(STAMPS)/handoff_check.$(1).sha: $(HANDOFF_GATHER_$(1))
$(HANDOFF_CHECK)/$(1)/%/summary.tsv: $(STAMPS)/handoff_check.$(1).sha
	$$(call run_handoff_load,$(1),$$(call handoff_corner,$$*),$(HANDOFF)/$(1)/$(call handoff_level,$(1))_$$(call handoff_corner,$$*).$$(call handoff_mode,$$*).sdc,$$(@D))
endef
$(foreach folder,$(HANDOFF_FOLDERS),$(eval $(call handoff_check_folder,$(folder))))

HANDOFF_SUMMARIES := $(foreach folder,$(HANDOFF_FOLDERS),\
  $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECK)/$(folder)/$(session)/summary.tsv))

.PHONY: check-handoff-constraints check-handoff-constraints-case check-handoff-constraints-run-case
check-handoff-constraints: $(HANDOFF_SUMMARIES)
	@{ printf 'folder\tmode\tcorner\tsetup_ps\thold_ps\n'; \
	  for summary in $^; do \
	    session=$$(basename $$(dirname $$summary)); folder=$$(basename $$(dirname $$(dirname $$summary))); \
	    printf '%s\t%s\t%s\t%s\t%s\n' $$folder $${session%_*} $${session#*_} \
	      "$$(sed -n 's/^setup_ps\t//p' $$summary)" "$$(sed -n 's/^hold_ps\t//p' $$summary)"; \
	  done; } > $(HANDOFF_CHECK)/summary.tsv
	@column -t $(HANDOFF_CHECK)/summary.tsv
	@echo "hand-off constraints: $(words $^) sessions loaded with no warning and no gap"

# Two copies of partition A's functional constraints at SS must fail, each
# for its own reason: one with the sign-off installation's source line put
# back, the other with an output port that the partition lacks.
HANDOFF_CASE := $(HANDOFF_CHECK)/case
HANDOFF_CASE_FROM := $(HANDOFF)/flim_partition/flim_partition_SS.func.sdc
HANDOFF_CASE_NAME ?= sourced
check-handoff-constraints-case: handoff-a
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)/sourced $(HANDOFF_CASE)/unmatched
	sed '/^# Port budgets$$/a source $(BUDGET_PROCEDURE)' $(HANDOFF_CASE_FROM) \
	  > $(HANDOFF_CASE)/sourced/$(notdir $(HANDOFF_CASE_FROM))
	sed 's/evt_ready\*/evt_ack*/' $(HANDOFF_CASE_FROM) > $(HANDOFF_CASE)/unmatched/$(notdir $(HANDOFF_CASE_FROM))
	@for name in sourced unmatched; do \
	  if $(MAKE) --no-print-directory check-handoff-constraints-run-case HANDOFF_CASE_NAME=$$name \
	    > $(HANDOFF_CASE)/$$name/check.log 2>&1; then \
	    echo "hand-off load check passed the $$name case"; exit 1; fi; \
	done
	@grep -h 'line [0-9]*: invalid command name "source"' $(HANDOFF_CASE)/sourced/check.log \
	  || { echo "hand-off load check failed the sourced case, but not on its source line"; \
	       tail -5 $(HANDOFF_CASE)/sourced/check.log; exit 1; }
	@grep -h "port 'evt_ack\*' not found" $(HANDOFF_CASE)/unmatched/check.log \
	  || { echo "hand-off load check failed the unmatched case, but not on its port"; \
	       tail -5 $(HANDOFF_CASE)/unmatched/check.log; exit 1; }
	@echo "hand-off load check caught the sourced file and the unmatched port"
check-handoff-constraints-run-case:
	$(call run_handoff_load,flim_partition,SS,$(HANDOFF_CASE)/$(HANDOFF_CASE_NAME)/$(notdir $(HANDOFF_CASE_FROM)),$(HANDOFF_CASE)/$(HANDOFF_CASE_NAME)/session)
