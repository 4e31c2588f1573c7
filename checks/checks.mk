# Own checks of the routed layouts, beside the sign-off command

CHECKS_BUILD ?= $(BUILD)/checks
PARTITION_COPIES := 8
FINAL_NETLIST_flim_partition := $(BUILD)/flim_partition/final/flim_partition.v
FINAL_NETLIST_flim_top := $(BUILD)/flim_top/final/flim_top.v

.PHONY: checks checks-cases check-slvt check-slvt-case check-flat-timing check-flat-timing-case \
  check-clock-insertion check-clock-insertion-case

# Threshold-voltage mix of the routed levels
# Every partition instance counts with the partition's whole netlist. The
# case is a third SLVT and must fail.
check-slvt: $(FINAL_NETLIST_flim_top) $(FINAL_NETLIST_flim_partition)
	@mkdir -p $(CHECKS_BUILD)
	python3 checks/slvt_share.py --top $(FINAL_NETLIST_flim_top) --partition $(FINAL_NETLIST_flim_partition) \
	  --copies $(PARTITION_COPIES) --limit-pct $(SLVT_MAX_PCT) --report $(CHECKS_BUILD)/slvt_share.txt

check-slvt-case:
	@status=0; python3 checks/slvt_share.py --top tests/cases/slvt_share/top.v \
	  --partition tests/cases/slvt_share/partition.v --copies $(PARTITION_COPIES) --limit-pct $(SLVT_MAX_PCT) \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "SLVT share passed a netlist a third SLVT (exit $$status)"; exit 1; fi
	@echo "SLVT share caught the netlist a third SLVT"

# Flat timing
# One corner and mode a session, named MODE_CORNER, each on one thread. A
# session passes only once it has written its last line. Its slack is judged
# afterwards, so that a session with a miss still leaves its reports and
# clock arrivals.
STA ?= sta
CHECK_CORNERS := SS FF
CHECK_MODES := func shift
FINAL_SPEF_flim_partition ?= $(BUILD)/flim_partition/final/flim_partition.spef
FINAL_SPEF_flim_top ?= $(BUILD)/flim_top/final/flim_top.spef
FLAT_INPUTS := $(FINAL_NETLIST_flim_top) $(FINAL_NETLIST_flim_partition) \
  $(FINAL_SPEF_flim_top) $(FINAL_SPEF_flim_partition) checks/flat_timing.tcl
FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
flat_mode = $(word 1,$(subst _, ,$(1)))
FLAT_SDC_func ?= constraints/flim_top.func.sdc
FLAT_SDC_shift ?= constraints/flim_top.shift.sdc
flat_corner = $(word 2,$(subst _, ,$(1)))

# $(1) session, $(2) folder, $(3) extra constraints
define run_flat_session
	@rm -rf $(2) && mkdir -p $(2)
	@echo "flat timing $(1)$(if $(3), with $(3))"
	@start=$$(date +%s); \
	FLAT_LIBS='$(LIBS_$(call flat_corner,$(1))) $(SRAM_LIB)' \
	FLAT_TOP_NETLIST=$(FINAL_NETLIST_flim_top) FLAT_PARTITION_NETLIST=$(FINAL_NETLIST_flim_partition) \
	FLAT_TOP_SPEF=$(FINAL_SPEF_flim_top) FLAT_PARTITION_SPEF=$(FINAL_SPEF_flim_partition) \
	FLAT_SDC=$(FLAT_SDC_$(call flat_mode,$(1))) FLAT_EXTRA_SDC='$(3)' \
	FLAT_CORNER=$(call flat_corner,$(1)) FLAT_MODE=$(call flat_mode,$(1)) FLAT_OUT=$(2) \
	  $(STA) -no_init -no_splash -threads 1 -exit checks/flat_timing.tcl > $(2)/sta.log 2>&1 \
	  || { tail -20 $(2)/sta.log; exit 1; }; \
	grep -qx 'finished' $(2)/summary.tsv || { tail -20 $(2)/sta.log; echo "flat timing $(1): the session stopped early"; exit 1; }; \
	echo "seconds	$$(( $$(date +%s) - start ))" >> $(2)/summary.tsv
endef

$(CHECKS_BUILD)/flat/%/summary.tsv: $(FLAT_INPUTS) $$(FLAT_SDC_$$(call flat_mode,$$*))
	$(call run_flat_session,$*,$(@D))

check-flat-timing: $(foreach session,$(FLAT_SESSIONS),$(CHECKS_BUILD)/flat/$(session)/summary.tsv)
	python3 checks/flat_timing.py --report $(CHECKS_BUILD)/flat_timing.txt $^

# The case has the front end launch every lane 300 ps early, which must show
# as a hold miss into the partitions.
FLAT_CASE := tests/cases/flat_timing/early_lanes.sdc
$(CHECKS_BUILD)/flat_case/func_SS/summary.tsv: $(FLAT_INPUTS) $(FLAT_SDC_func) $(FLAT_CASE)
	$(call run_flat_session,func_SS,$(@D),$(FLAT_CASE))

check-flat-timing-case: $(CHECKS_BUILD)/flat_case/func_SS/summary.tsv
	@status=0; python3 checks/flat_timing.py $< > $(<D)/verdict.txt || status=$$?; cat $(<D)/verdict.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^miss: lane hold' $(<D)/verdict.txt; then \
	  echo "flat timing passed lanes that launch 300 ps early (exit $$status)"; exit 1; fi
	@echo "flat timing caught the early lanes"

# Core clock insertion and skew
# The functional sessions write the core clock's arrival at every register.
# The limits hold at SS, and FF is shown beside them.
INSERTION_MAX_PS := 595
PARTITION_SKEW_MAX_PS := 100
check-clock-insertion: $(CHECKS_BUILD)/flat/func_SS/summary.tsv $(CHECKS_BUILD)/flat/func_FF/summary.tsv
	python3 checks/clock_insertion.py --judged SS=$(CHECKS_BUILD)/flat/func_SS/arrivals.tsv \
	  --shown FF=$(CHECKS_BUILD)/flat/func_FF/arrivals.tsv --partitions $(PARTITION_COPIES) \
	  --insertion-max-ps $(INSERTION_MAX_PS) --skew-max-ps $(PARTITION_SKEW_MAX_PS) \
	  --report $(CHECKS_BUILD)/clock_insertion.txt

# One case delays the last partition's registers by 120 ps, past both
# limits. The other brings the first partition 110 ps early, past the skew
# limit alone.
INSERTION_CASES := $(wildcard tests/cases/clock_insertion/*.tsv)
check-clock-insertion-case:
	@test -n '$(INSERTION_CASES)' || { echo "clock insertion: no cases"; exit 1; }
	@for case in $(INSERTION_CASES); do \
	  status=0; python3 checks/clock_insertion.py --judged SS=$$case --partitions $(PARTITION_COPIES) \
	    --insertion-max-ps $(INSERTION_MAX_PS) --skew-max-ps $(PARTITION_SKEW_MAX_PS) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "clock insertion passed $$case (exit $$status)"; exit 1; fi; \
	done
	@echo "clock insertion caught every case"

# Lane stages for revision B
# Setup slack at SS of each lane's first two stages, read with the
# partitions' timing views as sign-off reads them. It is a report, not a
# check, and stops when a register group or path is missing.
LANE_STAGES_REPORT := $(CHECKS_BUILD)/lane_stages.tsv
$(LANE_STAGES_REPORT): $(FINAL_NETLIST_flim_top) $(FINAL_SPEF_flim_top) $(PARTITION_LIB_SS) \
  constraints/flim_top.func.sdc checks/lane_stages.tcl
	@mkdir -p $(@D)
	LANE_LIBS='$(LIBS_SS) $(SRAM_LIB) $(PARTITION_LIB_SS)' LANE_NETLIST=$(FINAL_NETLIST_flim_top) \
	LANE_SPEF=$(FINAL_SPEF_flim_top) LANE_SDC=constraints/flim_top.func.sdc LANE_OUT=$@.new \
	  $(STA) -no_init -no_splash -threads 1 -exit checks/lane_stages.tcl > $(@D)/lane_stages.log 2>&1 \
	  || { tail -20 $(@D)/lane_stages.log; exit 1; }
	@grep -qx finished $(@D)/lane_stages.log || { tail -20 $(@D)/lane_stages.log; exit 1; }
	@mv $@.new $@

.PHONY: report-lane-stages
report-lane-stages: $(LANE_STAGES_REPORT)
	@cat $<

# All checks
# Full sign-off runs them with their cases. The sign-off command itself runs
# as before.
checks: check-slvt check-flat-timing check-clock-insertion checks-cases
checks-cases: check-slvt-case check-flat-timing-case check-clock-insertion-case
signoff: checks

# Revision B
# The same checks on revision B's layouts, in a folder of their own. B keeps
# A's scan chains, since no cell moved. checks-revb-all adds each change's
# own checks: routing of the rewired nets, the base layers, equivalence with
# the patched RTL and B's directed runs, each with its case.
REVB_TOP_NETLIST := $(BUILD)/flim_top_revb/final/flim_top.v
REVB_PARTITION_NETLIST := $(BUILD)/flim_partition_revb/final/flim_partition.v
.PHONY: checks-revb checks-revb-all
checks-revb: $(REVB_TOP_NETLIST) $(REVB_PARTITION_NETLIST) $(ECO_RTL_DIR)/.patched
	$(MAKE) --no-print-directory check-slvt check-flat-timing check-clock-insertion \
	  checks-scan-shift checks-reset-x CHECKS_BUILD=$(BUILD)/checks_revb FLAT_SDC_func=$(REVB_SDC_FUNC) \
	  FINAL_NETLIST_flim_top=$(REVB_TOP_NETLIST) FINAL_NETLIST_flim_partition=$(REVB_PARTITION_NETLIST) \
	  FINAL_SPEF_flim_top=$(BUILD)/flim_top_revb/final/flim_top.spef \
	  FINAL_SPEF_flim_partition=$(BUILD)/flim_partition_revb/final/flim_partition.spef \
	  SCAN_TOP_NETLIST=$(REVB_TOP_NETLIST) SCAN_PARTITION_NETLIST=$(REVB_PARTITION_NETLIST) \
	  RESET_RTL_FILES='$(addprefix $(ECO_RTL_DIR)/,$(DESIGN_FILES_flim_top))'

checks-revb-all: checks-revb eco-revb-checks bench-revb bench-revb-case \
  check-eco-routing-flim_top_revb check-base-layers-flim_top_revb equivalence-final-flim_top_revb \
  eco-invalid-case-revision-a bench-revb-invalid bench-revb-invalid-case \
  check-spare-map spare-map-case check-pin-order pin-order-case bench-revb-status bench-revb-status-case \
  bench-revb-status-mutant-case
