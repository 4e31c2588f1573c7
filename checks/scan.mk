# Scan shift through every chain and unknown control outputs after reset

CHECKS_BUILD ?= $(BUILD)/checks
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS := $(BUILD)/checks/cells/asap7_cells.v
CHECK_MODELS := tb/models/fakeregfile_128x64.sv
SCAN_PARTITION_NETLIST ?= $(BUILD)/flim_partition/final/flim_partition.v
SCAN_TOP_NETLIST ?= $(BUILD)/flim_top/final/flim_top.v
SCAN_PARTITION_CHAINS ?= $(BUILD)/flim_partition/place/scan_chains.tsv
SCAN_TOP_CHAINS ?= $(BUILD)/flim_top/place/scan_chains.tsv
RESET_RTL_FILES ?= $(DESIGN_FILES_flim_top)

.PHONY: checks-scan checks-scan-shift checks-scan-shift-flim_partition checks-scan-shift-flim_top \
  checks-reset-x checks-reset-x-rtl checks-reset-x-netlist checks-scan-cases \
  checks-scan-shift-case checks-reset-x-case

checks-scan: checks-scan-shift checks-reset-x checks-scan-cases
checks-scan-shift: checks-scan-shift-flim_partition checks-scan-shift-flim_top
checks-reset-x: checks-reset-x-rtl checks-reset-x-netlist
checks-scan-cases: checks-scan-shift-case checks-reset-x-case

# Cell models
# The kit's Verilog models are RVT only. The netlists also use LVT and SLVT
# cells, which behave the same, so each file is copied once a Vt under the
# other suffix.
$(CHECK_CELLS): $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v)
	@mkdir -p $(@D)
	@test -n '$^' || { echo "checks: no cell models in $(KIT_VERILOG)"; exit 1; }
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

# $(call run_simulation,NAME,PASS LINE,COMMAND)
# The run passes only with exit status 0, its pass line and no failure line,
# so a run that stops early or prints nothing fails.
define run_simulation
	@echo "$(1)"
	@start=$$(date +%s.%N); status=0; \
	$(3) > $(CHECKS_BUILD)/$(1)/run.log 2>&1 || status=$$?; \
	grep -v '^ *Time:' $(CHECKS_BUILD)/$(1)/run.log | tail -25; \
	echo "$(1): exit $$status, $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	test $$status -eq 0 && grep -q '^$(2)' $(CHECKS_BUILD)/$(1)/run.log \
	  && ! grep -q 'FAIL' $(CHECKS_BUILD)/$(1)/run.log
endef

# Clock periods of the two benches, for register-file models that check the
# phase of their clock edges against +period_ns
SCAN_SHIFT_PERIOD_NS := 10.0
RESET_CORE_PERIOD_NS := 0.961538

# Scan shift
# scan_shift.py turns the flow's chain lists into one line a chain, after
# holding them to the netlist's scan flops. The top's chains 0 to 7 run
# through the partition netlist linked under each of the eight instances.
checks-scan-shift-flim_partition: $(SCAN_PARTITION_NETLIST) $(CHECK_CELLS)
	@mkdir -p $(CHECKS_BUILD)/$@
	python3 checks/scan_shift.py --partition-chains $(SCAN_PARTITION_CHAINS) \
	  --partition-netlist $(SCAN_PARTITION_NETLIST) --out $(CHECKS_BUILD)/$@/chains.txt
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_MODELS) $(SCAN_PARTITION_NETLIST) checks/scan_shift_tb.sv \
	  > $(CHECKS_BUILD)/$@/files.f
	$(call run_simulation,$@,SCAN PASS,$(call simulate_netlist,$(CHECKS_BUILD)/$@/files.f,scan_shift_tb,\
	  +chains=$(CHECKS_BUILD)/$@/chains.txt +period_ns=$(SCAN_SHIFT_PERIOD_NS)))

checks-scan-shift-flim_top: $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) $(CHECK_CELLS)
	@mkdir -p $(CHECKS_BUILD)/$@
	python3 checks/scan_shift.py --partition-chains $(SCAN_PARTITION_CHAINS) \
	  --partition-netlist $(SCAN_PARTITION_NETLIST) --top-chains $(SCAN_TOP_CHAINS) \
	  --top-netlist $(SCAN_TOP_NETLIST) --out $(CHECKS_BUILD)/$@/chains.txt
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_MODELS) $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) \
	  checks/scan_shift_tb.sv > $(CHECKS_BUILD)/$@/files.f
	$(call run_simulation,$@,SCAN PASS,$(call simulate_netlist,$(CHECKS_BUILD)/$@/files.f,scan_shift_tb,\
	  +chains=$(CHECKS_BUILD)/$@/chains.txt +period_ns=$(SCAN_SHIFT_PERIOD_NS),SCAN_SHIFT_TOP))

# Reset from an unknown start
checks-reset-x-rtl: $(RESET_RTL_FILES)
	@mkdir -p $(CHECKS_BUILD)/$@
	@printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.sv $(CHECK_MODELS) $(RESET_RTL_FILES) checks/reset_x_tb.sv \
	  > $(CHECKS_BUILD)/$@/files.f
	$(call run_simulation,$@,RESET X PASS,$(call simulate,$(CHECKS_BUILD)/$@/files.f,reset_x_tb,+period_ns=$(RESET_CORE_PERIOD_NS)))

checks-reset-x-netlist: $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) $(CHECK_CELLS)
	@mkdir -p $(CHECKS_BUILD)/$@
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_MODELS) $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) \
	  checks/reset_x_tb.sv > $(CHECKS_BUILD)/$@/files.f
	$(call run_simulation,$@,RESET X PASS,$(call simulate_netlist,$(CHECKS_BUILD)/$@/files.f,reset_x_tb,+period_ns=$(RESET_CORE_PERIOD_NS)))

# Cases that must fail
# Each passes only when the check fails, and fails on the broken part.
SCAN_CASE_DIR := $(BUILD)/checks/case_skip_flop
checks-scan-shift-case: $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST)
	@mkdir -p $(SCAN_CASE_DIR)
	python3 tests/cases/scan_shift/skip_flop.py $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS) \
	  --chain 3 --position 100 --out $(SCAN_CASE_DIR)/flim_partition.v
	@if $(MAKE) --no-print-directory checks-scan-shift-flim_partition CHECKS_BUILD=$(SCAN_CASE_DIR) \
	  SCAN_PARTITION_NETLIST=$(SCAN_CASE_DIR)/flim_partition.v; then \
	  echo "scan shift passed a chain with a flop skipped"; exit 1; fi
	@grep -q '^SCAN FAIL chain 3:' $(SCAN_CASE_DIR)/checks-scan-shift-flim_partition/run.log \
	  || { echo "scan shift failed, but not on chain 3"; exit 1; }
	@if $(MAKE) --no-print-directory checks-scan-shift-flim_top CHECKS_BUILD=$(SCAN_CASE_DIR) \
	  SCAN_PARTITION_NETLIST=$(SCAN_CASE_DIR)/flim_partition.v; then \
	  echo "top scan shift passed partitions with a flop skipped"; exit 1; fi
	@grep -q '^SCAN FAIL chain 3 at u_part0:' $(SCAN_CASE_DIR)/checks-scan-shift-flim_top/run.log \
	  || { echo "top scan shift failed, but not inside u_part0"; exit 1; }
	@echo "scan shift caught the skipped flop on chain 3 in the partition and in u_part0 of the top"

RESET_CASE_DIR := $(BUILD)/checks/case_frame_active
checks-reset-x-case: $(DESIGN_FILES_flim_top)
	@rm -rf $(RESET_CASE_DIR) && mkdir -p $(RESET_CASE_DIR)
	cp --parents $(DESIGN_FILES_flim_top) $(RESET_CASE_DIR)
	patch -s -p1 -d $(RESET_CASE_DIR) < tests/cases/reset_x/frame_active_no_reset.patch
	@if $(MAKE) --no-print-directory checks-reset-x-rtl CHECKS_BUILD=$(RESET_CASE_DIR) \
	  RESET_RTL_FILES='$(addprefix $(RESET_CASE_DIR)/,$(DESIGN_FILES_flim_top))'; then \
	  echo "reset check passed frame_active without its reset"; exit 1; fi
	@grep -q '^RESET X FAIL frm_busy' $(RESET_CASE_DIR)/checks-reset-x-rtl/run.log \
	  || { echo "reset check failed, but not on frm_busy"; exit 1; }
	@echo "reset check caught frm_busy unknown behind frame_active"
