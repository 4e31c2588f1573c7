# Lane input budget of the grade's partition, derived from the grade's top
# The grade's sign-off runs leave the netlists, parasitics and reference
# registers that these sessions read: the top with the partition's timing
# view, as sign-off reads it, and the partition alone under its own
# constraints, each at SS and FF, one session a corner and view. The report
# gives the derivation and the partition's lane slack beside the top's, and
# the check fails where the grade's constraints are kinder. Revisions A and
# B derive every port group instead (make port-budget-a, port-budget-revb).

LANE_BUDGET_MARGIN := 2
LANE_BUDGET_BUILD := $(CHECKS_BUILD)/lane_budget

LANE_TOP_SIGNOFF_fast := $(BUILD)/fast/signoff/flim_top_fast
LANE_PARTITION_SIGNOFF_fast := $(BUILD)/fast/signoff/flim_partition_fast
LANE_VIEWS_fast := $(BUILD)/fast/flim_partition/views
LANE_TOP_SDC_fast := constraints/flim_top_fast.func.sdc
LANE_PARTITION_SDC_fast := constraints/flim_partition_fast.func.sdc

.PHONY: lane-budget-fast check-lane-budget-fast check-lane-budget-case

# $(1) view, $(2) corner, $(3) netlists, $(4) parasitics, $(5) constraints,
# $(6) partition sign-off folder, $(7) output, $(8) extra libraries
define lane_session
	LANE_VIEW=$(1) LANE_CORNER=$(2) LANE_LIBS='$(LIBS_$(2)) $(SRAM_LIB_SIGNOFF) $(8)' LANE_NETLISTS='$(3)' \
	LANE_SPEF=$(4) LANE_SDC=$(5) LANE_REFERENCE_SDC=$(6)/timing/func/$(2)/effective.sdc LANE_OUT=$(7).tsv \
	  $(STA) -no_init -no_splash -threads 1 -exit checks/lane_budget.tcl > $(7).log 2>&1 \
	  && grep -qx finished $(7).log || { tail -5 $(7).log; echo "lane session $(7) stopped"; exit 1; }
endef

# $(1) revision, $(2) folder, $(3) partition constraints
define lane_sessions
	@rm -rf $(2) && mkdir -p $(2)
	@for file in $(LANE_TOP_SIGNOFF_$(1))/layout/final.v $(LANE_PARTITION_SIGNOFF_$(1))/layout/final.v \
	  $(foreach corner,SS FF,$(LANE_TOP_SIGNOFF_$(1))/parasitics/$(corner).spef \
	    $(LANE_PARTITION_SIGNOFF_$(1))/parasitics/$(corner).spef $(LANE_VIEWS_$(1))/flim_partition_$(corner).lib); do \
	  test -s $$file || { echo "lane budget of $(1): no $$file (sign-off and views first)"; exit 1; }; \
	done
	@echo "lane sessions of $(1) into $(2)"
	@( $(call lane_session,view,SS,$(LANE_TOP_SIGNOFF_$(1))/layout/final.v,$(LANE_TOP_SIGNOFF_$(1))/parasitics/SS.spef,$(LANE_TOP_SDC_$(1)),$(LANE_PARTITION_SIGNOFF_$(1)),$(2)/top_SS,$(LANE_VIEWS_$(1))/flim_partition_SS.lib) ) & \
	( $(call lane_session,view,FF,$(LANE_TOP_SIGNOFF_$(1))/layout/final.v,$(LANE_TOP_SIGNOFF_$(1))/parasitics/FF.spef,$(LANE_TOP_SDC_$(1)),$(LANE_PARTITION_SIGNOFF_$(1)),$(2)/top_FF,$(LANE_VIEWS_$(1))/flim_partition_FF.lib) ) & \
	( $(call lane_session,partition,SS,$(LANE_PARTITION_SIGNOFF_$(1))/layout/final.v,$(LANE_PARTITION_SIGNOFF_$(1))/parasitics/SS.spef,$(3),$(LANE_PARTITION_SIGNOFF_$(1)),$(2)/alone_SS) ) & \
	( $(call lane_session,partition,FF,$(LANE_PARTITION_SIGNOFF_$(1))/layout/final.v,$(LANE_PARTITION_SIGNOFF_$(1))/parasitics/FF.spef,$(3),$(LANE_PARTITION_SIGNOFF_$(1)),$(2)/alone_FF) ) & \
	status=0; for job in 1 2 3 4; do wait -n || status=1; done; exit $$status
endef

lane_derivation = python3 checks/lane_budget.py --top-ss $(1)/top_SS.tsv --top-ff $(1)/top_FF.tsv \
  --alone-ss $(1)/alone_SS.tsv --alone-ff $(1)/alone_FF.tsv --sdc $(2) --top-sdc $(3) --margin $(LANE_BUDGET_MARGIN)

lane-budget-fast: lane-budget-%:
	$(call lane_sessions,$*,$(LANE_BUDGET_BUILD)/$*,$(LANE_PARTITION_SDC_$*))
	$(call lane_derivation,$(LANE_BUDGET_BUILD)/$*,$(LANE_PARTITION_SDC_$*),$(LANE_TOP_SDC_$*)) \
	  --report $(LANE_BUDGET_BUILD)/$*/report.txt

check-lane-budget-fast: lane-budget-fast
	$(call lane_derivation,$(LANE_BUDGET_BUILD)/fast,$(LANE_PARTITION_SDC_fast),$(LANE_TOP_SDC_fast)) --check

# The case signs off the grade's lane inputs at revision B's 415 ps, which
# the check must find kinder than its top.
LANE_CASE := $(LANE_BUDGET_BUILD)/case
check-lane-budget-case:
	@mkdir -p $(LANE_CASE)
	sed 's/-max [0-9]* $$lane_inputs/-max 415 $$lane_inputs/' $(LANE_PARTITION_SDC_fast) > $(LANE_CASE).sdc
	@grep -q -- '-max 415 $$lane_inputs' $(LANE_CASE).sdc || { echo "lane budget case: no lane -max to replace"; exit 1; }
	$(call lane_sessions,fast,$(LANE_CASE),$(LANE_CASE).sdc)
	@status=0; $(call lane_derivation,$(LANE_CASE),$(LANE_CASE).sdc,$(LANE_TOP_SDC_fast)) --check \
	  > $(LANE_CASE)/verdict.txt || status=$$?; cat $(LANE_CASE)/verdict.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL lane budget kinder than the top: -max 415' $(LANE_CASE)/verdict.txt; then \
	  echo "lane budget passed the grade at 415 ps (exit $$status)"; exit 1; fi
	@echo "lane budget caught the grade at 415 ps"
