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
# The top's final DEF target does not wait for its hold repair, but B's
# DEFs, made from A's final databases, do.
HANDOFF_DEFS = $(foreach level,$(HANDOFF_LEVELS),$(DEF_A_$(level)) $(DEF_B_$(level)))

.PHONY: spare-map check-spare-map spare-map-case pin-order check-pin-order pin-order-case handoff-revb

# $(1) level, $(2) folder
spare_map = $(PYTHON) scripts/spare_map.py --def-a $(DEF_A_$(1)) --def-b $(DEF_B_$(1)) \
  --change $(REVB_CHANGE_$(1)) -o $(2)/$(1)_spares.tsv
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

# Hand-off views of both revisions
# GDS, abstract, one Liberty a corner, netlist, parasitics and the sign-off
# constraints of each mode, gathered under build/handoff/LEVEL (revision A)
# and build/handoff/LEVEL_revb, each folder with a manifest of every file's
# size and SHA-256.
HANDOFF := $(BUILD)/handoff
HANDOFF_A_flim_partition = $(addprefix $(BUILD)/flim_partition/final/flim_partition.,gds v spef) \
  $(addprefix $(PARTITION_VIEWS)/flim_partition,.lef _SS.lib _TT.lib _FF.lib) \
  constraints/flim_partition.func.sdc constraints/flim_partition.shift.sdc
HANDOFF_A_flim_top = $(addprefix $(BUILD)/flim_top/final/flim_top.,gds v spef) \
  $(addprefix $(TOP_VIEWS)/flim_top,.lef _SS.lib _TT.lib _FF.lib) \
  constraints/flim_top.func.sdc constraints/flim_top.shift.sdc
HANDOFF_REVB_flim_partition = $(addprefix $(PARTITION_REVB_FINAL)/flim_partition.,gds v spef) \
  $(addprefix $(PARTITION_REVB_VIEWS)/flim_partition,.lef _SS.lib _TT.lib _FF.lib) \
  constraints/flim_partition.func.sdc constraints/flim_partition.shift.sdc
HANDOFF_REVB_flim_top = $(addprefix $(REVB_DIR)/final/flim_top.,gds v spef) \
  $(addprefix $(REVB_VIEWS)/flim_top,.lef _SS.lib _TT.lib _FF.lib) \
  constraints/flim_top.func.sdc constraints/flim_top.shift.sdc
$(TOP_VIEWS)/flim_top.lef $(TOP_VIEWS)/flim_top_TT.lib $(TOP_VIEWS)/flim_top_FF.lib: $(TOP_LIB_SS)
$(REVB_VIEWS)/flim_top.lef $(REVB_VIEWS)/flim_top_TT.lib $(REVB_VIEWS)/flim_top_FF.lib: $(REVB_TOP_LIB_SS)

# $(1) folder under build/handoff, $(2) files
define gather_views
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@cp $(2) $(HANDOFF)/$(1)/
	@cd $(HANDOFF)/$(1) && { printf 'file\tbytes\tsha256\n'; \
	  sha256sum $(notdir $(2)) | while read -r sum file; do printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$sum"; done; \
	} > manifest.tsv
	@echo "$(1): $$(ls $(HANDOFF)/$(1) | tr '\n' ' ')"
endef

.PHONY: handoff handoff-a
handoff: handoff-a handoff-revb
handoff-a: $(HANDOFF_A_flim_partition) $(HANDOFF_A_flim_top)
	$(call gather_views,flim_partition,$(HANDOFF_A_flim_partition))
	$(call gather_views,flim_top,$(HANDOFF_A_flim_top))
handoff-revb: $(HANDOFF_REVB_flim_partition) $(HANDOFF_REVB_flim_top)
	$(call gather_views,flim_partition_revb,$(HANDOFF_REVB_flim_partition))
	$(call gather_views,flim_top_revb,$(HANDOFF_REVB_flim_top))
