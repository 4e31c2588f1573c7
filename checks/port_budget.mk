# Port budgets of the shared partition, derived from every top that places it
# Revisions A and B share one layout, and the dual-edge top places revision
# B's, so the shared constraints must be no kinder than any of the three.

PORT_BUDGET_MARGIN := 2
PORT_BUDGET_BUILD := $(CHECKS_BUILD)/port_budget
PORT_BUDGET_SDC := constraints/flim_partition.func.sdc
PORT_BUDGET_TOPS := a revb dual

# Each sign-off folder must come from the layout that the build holds now:
# its report lists the SHA-256 of every input, and the level's final DEF
# must be among them.
PORT_TOP_DEF_a = $(BUILD)/flim_top/final/flim_top.def
PORT_PARTITION_DEF_a = $(BUILD)/flim_partition/final/flim_partition.def
PORT_TOP_DEF_revb = $(BUILD)/flim_top_revb/final/flim_top.def
PORT_PARTITION_DEF_revb = $(BUILD)/flim_partition_revb/final/flim_partition.def
PORT_TOP_DEF_dual = $(BUILD)/dual/flim_top/final/flim_top.def
PORT_PARTITION_DEF_dual = $(BUILD)/flim_partition_revb/final/flim_partition.def

PORT_TOP_SIGNOFF_a := $(BUILD)/signoff/flim_top
PORT_PARTITION_SIGNOFF_a := $(BUILD)/signoff/flim_partition
PORT_VIEWS_a := $(BUILD)/flim_partition/views
PORT_TOP_SDC_a := constraints/flim_top.func.sdc

PORT_TOP_SIGNOFF_revb := $(BUILD)/eco/signoff_top_revb
PORT_PARTITION_SIGNOFF_revb := $(BUILD)/eco/signoff_partition_revb
PORT_VIEWS_revb := $(BUILD)/flim_partition_revb/views
PORT_TOP_SDC_revb := constraints/flim_top_revb.func.sdc

PORT_TOP_SIGNOFF_dual := $(BUILD)/dual/signoff/flim_top_dual
PORT_PARTITION_SIGNOFF_dual := $(BUILD)/eco/signoff_partition_revb
PORT_VIEWS_dual := $(BUILD)/flim_partition_revb/views
PORT_TOP_SDC_dual := constraints/flim_top_revb.func.sdc

# The register-file derivative has a partition of its own, with its own
# constraints and register file.
PORT_TOP_DEF_rf64 = $(BUILD)/rf64/flim_top/final/flim_top.def
PORT_PARTITION_DEF_rf64 = $(BUILD)/rf64/flim_partition/final/flim_partition.def
PORT_TOP_SIGNOFF_rf64 := $(BUILD)/rf64/signoff/flim_top_rf64
PORT_PARTITION_SIGNOFF_rf64 := $(BUILD)/rf64/signoff/flim_partition_rf64
PORT_VIEWS_rf64 := $(BUILD)/rf64/flim_partition/views
PORT_TOP_SDC_rf64 := constraints/flim_top_revb.func.sdc
PORT_SDC_rf64 := constraints/flim_partition_rf64.func.sdc
PORT_SRAM_LIB_rf64 := $(BUILD)/rf64/kit/fakeregfile_64x64.lib
port_sdc = $(or $(PORT_SDC_$(1)),$(PORT_BUDGET_SDC))
port_sram_lib = $(or $(PORT_SRAM_LIB_$(1)),$(SRAM_LIB_SIGNOFF))

.PHONY: $(addprefix port-budget-,$(PORT_BUDGET_TOPS)) port-budget-rf64 check-port-budget-revb check-port-budget-case \
  check-port-budget-rf64 check-port-budget-rf64-case

# $(1) view, $(2) corner, $(3) netlists, $(4) parasitics, $(5) constraints,
# $(6) partition sign-off folder, $(7) output, $(8) extra libraries, $(9) register file
define port_session
	PORT_VIEW=$(1) PORT_CORNER=$(2) PORT_LIBS='$(LIBS_$(2)) $(9) $(8)' PORT_NETLISTS='$(3)' \
	PORT_SPEF=$(4) PORT_SDC=$(5) PORT_REFERENCE_SDC=$(6)/timing/func/$(2)/effective.sdc PORT_OUT=$(7).tsv \
	  $(STA) -no_init -no_splash -threads 1 -exit checks/port_budget.tcl > $(7).log 2>&1 \
	  && grep -qx finished $(7).log || { tail -5 $(7).log; echo "port session $(7) stopped"; exit 1; }
endef

# $(1) top, $(2) folder
define port_sessions
	@rm -rf $(2) && mkdir -p $(2)
	@for file in $(PORT_TOP_SIGNOFF_$(1))/layout/final.v $(PORT_PARTITION_SIGNOFF_$(1))/layout/final.v \
	  $(PORT_TOP_SDC_$(1)) $(call port_sdc,$(1)) $(call port_sram_lib,$(1)) \
	  $(foreach corner,SS FF,$(PORT_TOP_SIGNOFF_$(1))/parasitics/$(corner).spef \
	    $(PORT_PARTITION_SIGNOFF_$(1))/parasitics/$(corner).spef \
	    $(PORT_PARTITION_SIGNOFF_$(1))/timing/func/$(corner)/effective.sdc $(PORT_VIEWS_$(1))/flim_partition_$(corner).lib); do \
	  test -s $$file || { echo "port budget of $(1): no $$file (sign-off and views first)"; exit 1; }; \
	done
	@for pair in $(PORT_TOP_SIGNOFF_$(1)):$(PORT_TOP_DEF_$(1)) $(PORT_PARTITION_SIGNOFF_$(1)):$(PORT_PARTITION_DEF_$(1)); do \
	  python3 -c 'import hashlib, json, sys; \
	    digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    sys.exit(digest not in json.load(open(sys.argv[1]))["inputs"].values())' \
	    $${pair%%:*}/report.json $${pair#*:} \
	  || { echo "port budget of $(1): $${pair%%:*} was not signed off on $${pair#*:} as it stands"; exit 1; }; \
	done
	@echo "port sessions of $(1) into $(2)"
	@( $(call port_session,view,SS,$(PORT_TOP_SIGNOFF_$(1))/layout/final.v,$(PORT_TOP_SIGNOFF_$(1))/parasitics/SS.spef,$(PORT_TOP_SDC_$(1)),$(PORT_PARTITION_SIGNOFF_$(1)),$(2)/top_SS,$(PORT_VIEWS_$(1))/flim_partition_SS.lib,$(call port_sram_lib,$(1))) ) & \
	( $(call port_session,view,FF,$(PORT_TOP_SIGNOFF_$(1))/layout/final.v,$(PORT_TOP_SIGNOFF_$(1))/parasitics/FF.spef,$(PORT_TOP_SDC_$(1)),$(PORT_PARTITION_SIGNOFF_$(1)),$(2)/top_FF,$(PORT_VIEWS_$(1))/flim_partition_FF.lib,$(call port_sram_lib,$(1))) ) & \
	( $(call port_session,partition,SS,$(PORT_PARTITION_SIGNOFF_$(1))/layout/final.v,$(PORT_PARTITION_SIGNOFF_$(1))/parasitics/SS.spef,$(call port_sdc,$(1)),$(PORT_PARTITION_SIGNOFF_$(1)),$(2)/alone_SS,,$(call port_sram_lib,$(1))) ) & \
	( $(call port_session,partition,FF,$(PORT_PARTITION_SIGNOFF_$(1))/layout/final.v,$(PORT_PARTITION_SIGNOFF_$(1))/parasitics/FF.spef,$(call port_sdc,$(1)),$(PORT_PARTITION_SIGNOFF_$(1)),$(2)/alone_FF,,$(call port_sram_lib,$(1))) ) & \
	status=0; for job in 1 2 3 4; do wait -n || status=1; done; exit $$status
endef

$(addprefix port-budget-,$(PORT_BUDGET_TOPS) rf64): port-budget-%:
	$(call port_sessions,$*,$(PORT_BUDGET_BUILD)/$*)
	python3 checks/port_budget.py derive --top $* --folder $(PORT_BUDGET_BUILD)/$* --sdc $(call port_sdc,$*) \
	  --margin $(PORT_BUDGET_MARGIN)

port_budget_check = python3 checks/port_budget.py check --sdc $(1) \
  $(foreach top,$(2),--needs $(PORT_BUDGET_BUILD)/$(top)/needs.tsv)

# One top after the other, since each runs four sessions
check-port-budget-revb:
	$(foreach top,$(PORT_BUDGET_TOPS),$(MAKE) --no-print-directory port-budget-$(top) &&) true
	$(call port_budget_check,$(PORT_BUDGET_SDC),$(PORT_BUDGET_TOPS))

# The case puts evt_ready and the return outputs back at release 2.1's
# 415 and 480 ps, which revision A's and B's tops must find kinder than they
# need.
PORT_CASE := $(PORT_BUDGET_BUILD)/case
PORT_CASE_TOPS := a revb
check-port-budget-case:
	$(foreach top,$(PORT_CASE_TOPS),$(MAKE) --no-print-directory port-budget-$(top) &&) true
	@mkdir -p $(PORT_CASE)
	sed -f tests/cases/port_budget/old_outputs.sed $(PORT_BUDGET_SDC) > $(PORT_CASE)/case.sdc
	@grep -q -- '-max 415 $$lane_outputs$$' $(PORT_CASE)/case.sdc && grep -q -- '-max 480 $$return_outputs$$' $(PORT_CASE)/case.sdc \
	  || { echo "port budget case: no output -max to replace"; exit 1; }
	@status=0; $(call port_budget_check,$(PORT_CASE)/case.sdc,$(PORT_CASE_TOPS)) > $(PORT_CASE)/verdict.txt || status=$$?; \
	cat $(PORT_CASE)/verdict.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL ready setup: -max 415 is kinder than' $(PORT_CASE)/verdict.txt \
	  || ! grep -q '^FAIL return setup: -max 480 is kinder than' $(PORT_CASE)/verdict.txt; then \
	  echo "port budget passed evt_ready at 415 ps and the return outputs at 480 ps (exit $$status)"; exit 1; fi
	@echo "port budget caught evt_ready at 415 ps and the return outputs at 480 ps"

# The derivative's partition takes its budgets from its own top alone. Both
# its functional and its placement constraints must be no kinder, since the
# layout is made to the figures that sign-off holds it to. The case sets the
# lanes back at 415 ps and the sweep inputs at 300 ps.
PORT_RF64_SDCS := constraints/flim_partition_rf64.func.sdc constraints/flim_partition_rf64.flow.sdc
check-port-budget-rf64:
	$(MAKE) --no-print-directory port-budget-rf64
	$(foreach sdc,$(PORT_RF64_SDCS),$(call port_budget_check,$(sdc),rf64) &&) true

PORT_RF64_CASE := $(PORT_BUDGET_BUILD)/case_rf64
check-port-budget-rf64-case:
	$(MAKE) --no-print-directory port-budget-rf64
	@mkdir -p $(PORT_RF64_CASE)
	sed -f tests/cases/port_budget/rf64_kind_inputs.sed constraints/flim_partition_rf64.flow.sdc > $(PORT_RF64_CASE)/case.sdc
	@grep -q -- '-max 415 $$lane_inputs$$' $(PORT_RF64_CASE)/case.sdc && grep -q -- '-max 300 $$sweep_inputs$$' $(PORT_RF64_CASE)/case.sdc \
	  || { echo "port budget case: no input -max to replace"; exit 1; }
	@status=0; $(call port_budget_check,$(PORT_RF64_CASE)/case.sdc,rf64) > $(PORT_RF64_CASE)/verdict.txt || status=$$?; \
	cat $(PORT_RF64_CASE)/verdict.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL lanes setup: -max 415 is kinder than' $(PORT_RF64_CASE)/verdict.txt \
	  || ! grep -q '^FAIL sweep setup: -max 300 is kinder than' $(PORT_RF64_CASE)/verdict.txt; then \
	  echo "port budget passed the lanes at 415 ps and the sweep inputs at 300 ps (exit $$status)"; exit 1; fi
	@echo "port budget caught the lanes at 415 ps and the sweep inputs at 300 ps"
