# Revision B: the patched copy, and change 1 (merged detections counted into the new frame) on the partition

ECO_DIR := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_DIR)/revision_b
ECO_MERGE_DIR := $(ECO_DIR)/merge
ECO_FILES_flim_partition = $(addprefix $(ECO_RTL_DIR)/,$(DESIGN_FILES_flim_partition))
ECO_INVERTER = INVx1_ASAP7_75t_$(or $(SPARE_VT),L)

.PHONY: eco-rtl eco-merge-netlist eco-merge-proof eco-merge-proof-case \
  eco-merge-case-revision-a eco-merge-case-unwired eco-rewire-case

# Patched copy of the RTL and the testbench
# Every revision B patch applies in name order and with no fuzz, so that a
# later edit of the frozen RTL or bench stops here rather than patching the
# wrong line. Patches of both changes may touch one file, which is why they
# go in one copy.
ECO_PATCHES = $(sort $(wildcard eco/revision_b_*.patch))
STAMP_FILES_eco_rtl = $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv)
STAMP_SETTINGS_eco_rtl = $(ECO_PATCHES)
$(ECO_RTL_DIR)/.patched: $(STAMPS)/eco_rtl.sha
	@rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	@cp -r rtl tb $(ECO_RTL_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(ECO_RTL_DIR) < $$patch || exit 1; \
	done
	@touch $@

eco-rtl: $(ECO_RTL_DIR)/.patched

# Rewired partition netlist
$(ECO_MERGE_DIR)/synth.v: $(BUILD)/flim_partition/synth/synth.v eco/rewire_merge.py
	@mkdir -p $(@D)
	$(PYTHON) eco/rewire_merge.py $< -o $@ --inverter $(ECO_INVERTER) > $(@D)/rewire.log || { cat $(@D)/rewire.log; exit 1; }
	@tail -1 $(@D)/rewire.log

eco-merge-netlist: $(ECO_MERGE_DIR)/synth.v

# Equivalence with the patched RTL
eco-merge-proof eco-merge-case-revision-a eco-merge-case-unwired: EQUIV_TOP = flim_partition
eco-merge-proof eco-merge-case-revision-a eco-merge-case-unwired: EQUIV_LIBS = $(LIBS_SS) $(SRAM_LIB)
eco-merge-proof eco-merge-case-revision-a eco-merge-case-unwired: EQUIV_CLOCKS = core_clk
eco-merge-proof eco-merge-case-revision-a eco-merge-case-unwired: EQUIV_HINTS = $(BUILD)/flim_partition/synth/stages

eco-merge-proof: EQUIV_FILES = $(ECO_FILES_flim_partition)
eco-merge-proof: EQUIV_NETLIST = $(ECO_MERGE_DIR)/synth.v
eco-merge-proof: $(ECO_RTL_DIR)/.patched $(ECO_MERGE_DIR)/synth.v
	$(call run_equivalence,$(ECO_MERGE_DIR)/equivalence)

# Cases that must fail
# Each passes only when the checker proves a difference. The rewired netlist
# against the frozen RTL shows that the rewire changes behaviour, and the
# netlist as synthesized against the patched RTL shows that synthesis has not
# already made the merge count.
eco-merge-case-revision-a: EQUIV_FILES = $(DESIGN_FILES_flim_partition)
eco-merge-case-revision-a: EQUIV_NETLIST = $(ECO_MERGE_DIR)/synth.v
eco-merge-case-revision-a: EQUIV_EXPECTED_STATUS = 1
eco-merge-case-revision-a: $(ECO_MERGE_DIR)/synth.v
	$(call run_equivalence,$(ECO_MERGE_DIR)/case_revision_a)

eco-merge-case-unwired: EQUIV_FILES = $(ECO_FILES_flim_partition)
eco-merge-case-unwired: EQUIV_NETLIST = $(BUILD)/flim_partition/synth/synth.v
eco-merge-case-unwired: EQUIV_EXPECTED_STATUS = 1
eco-merge-case-unwired: $(ECO_RTL_DIR)/.patched $(BUILD)/flim_partition/synth/synth.v
	$(call run_equivalence,$(ECO_MERGE_DIR)/case_unwired)

eco-merge-proof-case: eco-merge-case-revision-a eco-merge-case-unwired
	@echo "eco merge cases: both differences found"

# The rewire must stop when a bank's enable is no longer a port of the kept
# module, as after a flattening. The case drops the pin from bank 3.
eco-rewire-case: $(BUILD)/flim_partition/synth/synth.v eco/rewire_merge.py
	@mkdir -p $(ECO_MERGE_DIR)/case_rewire
	@sed '/g_bank\[3\]\.u_bank\.u_incr /,/);/s/\.incr_enable(/.enable_flattened(/' $< > $(ECO_MERGE_DIR)/case_rewire/synth.v
	@if $(PYTHON) eco/rewire_merge.py $(ECO_MERGE_DIR)/case_rewire/synth.v -o $(ECO_MERGE_DIR)/case_rewire/rewired.v; then \
	  echo "rewire passed a bank without its enable port"; exit 1; fi
	@echo "rewire stopped at the bank without its enable port"

# Testbench of revision B
# The patched bench on the patched RTL runs every run of revision B's bench,
# as its design files list them for sign-off, and then each directed case
# alone. Revision B's directed cases ride on two of the twelve runs
# (+then=merge after banks, +then=low_counts after queues), which
# eco/bench_runs.py checks. The case runs the merge case, alone and on its
# run, on revision B's RTL with revision A's bank (change 1 undone, change 2
# kept), so that only the merge can fail it, and each must fail there; a
# design file whose runs lack the merge case must stop the run list.
ECO_BENCH := $(ECO_DIR)/bench
REVB_DESIGN_FILES := designs/flim_partition_revb.json designs/flim_top_revb.json
ECO_CASE_RUNS := test=merge test=banks,then=merge

.PHONY: bench-revb bench-revb-case

$(ECO_BENCH)/revision_b/files.f: $(ECO_RTL_DIR)/.patched $(BENCH_FILELIST)
	@mkdir -p $(@D)
	sed 's|^|$(ECO_RTL_DIR)/|' $(BENCH_FILELIST) > $@
$(ECO_BENCH)/without_change_1/files.f: $(ECO_RTL_DIR)/.patched $(BENCH_FILELIST) rtl/flim_bank.sv
	@mkdir -p $(@D)
	sed -e 's|^|$(ECO_RTL_DIR)/|' -e 's|^$(ECO_RTL_DIR)/rtl/flim_bank.sv$$|rtl/flim_bank.sv|' $(BENCH_FILELIST) > $@
	grep -qx 'rtl/flim_bank.sv' $@

$(ECO_BENCH)/%/obj/Vflim_tb: $(ECO_BENCH)/%/files.f
	$(BENCH_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_THREADS) --top-module flim_tb -f $< -Mdir $(@D) \
	  > $(ECO_BENCH)/$*/build.log 2>&1 || { tail -30 $(ECO_BENCH)/$*/build.log; exit 1; }

# $(1) revision, $(2) runs; counts the runs that pass as bench.mk does
define eco_bench_runs
	@passed=0; failed=0; \
	for run in $(2); do \
	  log=$(ECO_BENCH)/$(1)/$$run.log; \
	  $(ECO_BENCH)/$(1)/obj/Vflim_tb $$(echo "+$$run" | sed 's/,/ +/g') +rev=B +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run"; grep -m 5 'BENCH FAIL\|%Error' $$log; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

bench-revb: $(ECO_BENCH)/revision_b/obj/Vflim_tb
	$(PYTHON) eco/bench_runs.py $(REVB_DESIGN_FILES) > $(ECO_BENCH)/revision_b/runs.txt
	$(call eco_bench_runs,revision_b,$$(cat $(ECO_BENCH)/revision_b/runs.txt) test=merge test=low_counts test=status_reset)

bench-revb-case: $(ECO_BENCH)/without_change_1/obj/Vflim_tb
	@for run in $(ECO_CASE_RUNS); do \
	  if $(MAKE) --no-print-directory eco-bench-runs-without-change-1 ECO_CASE_RUN=$$run; then \
	    echo "revision B bench passed $$run without change 1"; exit 1; fi; \
	  grep -q 'detections lost\|expected early' "$(ECO_BENCH)/without_change_1/$$run.log" \
	    || { echo "revision B bench failed $$run without change 1 for another reason"; exit 1; }; \
	done
	@echo "revision B bench caught the merged detection lost without change 1, alone and on its run"
	@sed 's/ +then=merge//' designs/flim_partition_revb.json > $(ECO_BENCH)/no_merge_case.json
	@if $(PYTHON) eco/bench_runs.py $(ECO_BENCH)/no_merge_case.json > /dev/null 2>&1; then \
	  echo "bench run list passed a design file without the merge case"; exit 1; fi
	@echo "bench run list stopped a design file without the merge case"
.PHONY: eco-bench-runs-without-change-1
eco-bench-runs-without-change-1:
	$(call eco_bench_runs,without_change_1,$(ECO_CASE_RUN))

# Metal-only partition
# The stage rewires spares on revision A's final database and routes only the
# touched nets. The module and GDS cell keep revision A's name, so the top
# reads revision B as the same macro.
PARTITION_REVB := $(BUILD)/flim_partition_revb
PARTITION_REVB_FINAL := $(PARTITION_REVB)/final
PARTITION_REVB_VIEWS := $(PARTITION_REVB)/views
PARTITION_REVB_START := $(BUILD)/flim_partition/final
PARTITION_REVB_BANKS := 8
PARTITION_REVB_GATE_LIMIT := 30

.PHONY: eco-partition-revb gds-partition-revb views-partition-revb check-eco-routing-revb \
  check-base-layers-revb check-base-layers-revb-case \
  eco-revb-proof eco-revb-case-revision-a eco-revb-checks

STAMP_FILES_partition_revb.eco = $(PARTITION_REVB_START)/flim_partition.odb $(PARTITION_REVB_START)/flim_partition.spef \
  $(FLOW_SDC_flim_partition) flow/setup.tcl eco/partition_revb.tcl eco/eco.mk
STAMP_SETTINGS_partition_revb.eco = $(call route_settings,flim_partition) $(PARTITION_REVB_BANKS) $(PARTITION_REVB_GATE_LIMIT)
$(STAMPS)/partition_revb.eco.sha: $(PARTITION_REVB_START)/flim_partition.def

# The report is written last, so it stands for the whole stage.
$(PARTITION_REVB)/eco/partition_revb.txt: $(STAMPS)/partition_revb.eco.sha
	@mkdir -p $(@D)/reports
	@echo "flim_partition_revb: eco"
	@start=$$(date +%s); \
	$(call route_env,flim_partition) START=$(PARTITION_REVB_START) OUT=$(@D) FINAL=$(PARTITION_REVB_FINAL) \
	  BANKS=$(PARTITION_REVB_BANKS) GATE_LIMIT=$(PARTITION_REVB_GATE_LIMIT) \
	  $(PNR) -exit eco/partition_revb.tcl > $(@D)/partition_revb.log 2>&1 \
	  || { tail -30 $(@D)/partition_revb.log; exit 1; }; \
	echo "flim_partition_revb: eco took $$(( $$(date +%s) - start )) s"
	@grep -v '^net ' $@
$(PARTITION_REVB_FINAL)/flim_partition.odb $(PARTITION_REVB_FINAL)/flim_partition.def $(PARTITION_REVB_FINAL)/flim_partition.v \
  $(PARTITION_REVB_FINAL)/flim_partition.spef: $(PARTITION_REVB)/eco/partition_revb.txt

eco-partition-revb: $(PARTITION_REVB)/eco/partition_revb.txt

# GDS, as revision A's
STAMP_FILES_partition_revb.gds = $(PARTITION_REVB_FINAL)/flim_partition.def flow/gds.py
STAMP_SETTINGS_partition_revb.gds = $(STAMP_SETTINGS_flim_partition.gds)
$(STAMPS)/partition_revb.gds.sha: $(PARTITION_REVB_FINAL)/flim_partition.def
$(PARTITION_REVB_FINAL)/flim_partition.gds: $(STAMPS)/partition_revb.gds.sha
	$(PYTHON) flow/gds.py --def $(PARTITION_REVB_FINAL)/flim_partition.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_LEFS_flim_partition) --cells $(KIT_GDS) --allow-empty '$(GDS_EMPTY_CELLS)' --out $@

gds-partition-revb: $(PARTITION_REVB_FINAL)/flim_partition.gds

# Views for the top, one corner a session, as revision A's
STAMP_FILES_partition_revb.views = $(PARTITION_REVB_FINAL)/flim_partition.def $(PARTITION_REVB_FINAL)/flim_partition.spef \
  $(FLOW_SDC_flim_partition) flow/setup.tcl flow/views.tcl
STAMP_SETTINGS_partition_revb.views = $(STAMP_SETTINGS_partition.views)
$(STAMPS)/partition_revb.views.sha: $(PARTITION_REVB_FINAL)/flim_partition.def
$(PARTITION_REVB_VIEWS)/flim_partition_SS.lib: $(STAMPS)/partition_revb.views.sha
	@mkdir -p $(PARTITION_REVB_VIEWS)
	sed '/set_driving_cell/d' $(FLOW_SDC_flim_partition) > $(PARTITION_REVB_VIEWS)/views.sdc
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs='$(LIBS_SS)';; TT) libs='$(LIBS_TT)';; FF) libs='$(LIBS_FF)';; esac; \
	  $(call flow_env,flim_partition) FLOW_LIBS="$$libs $(SRAM_LIB)" SDC=$(PARTITION_REVB_VIEWS)/views.sdc \
	    CORNER=$$corner VIEWS=$(PARTITION_REVB_VIEWS) FINAL=$(PARTITION_REVB_FINAL) $(PNR) -exit flow/views.tcl \
	    > $(PARTITION_REVB_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(PARTITION_REVB_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(PARTITION_REVB_FINAL)/flim_partition.v $(PARTITION_REVB_FINAL)/flim_partition.spef $(PARTITION_REVB_VIEWS)/
$(PARTITION_REVB_VIEWS)/flim_partition.lef $(PARTITION_REVB_VIEWS)/flim_partition_TT.lib $(PARTITION_REVB_VIEWS)/flim_partition_FF.lib: \
  $(PARTITION_REVB_VIEWS)/flim_partition_SS.lib

views-partition-revb: $(PARTITION_REVB_VIEWS)/flim_partition_SS.lib

# Checks of the rewired layout
# No M1 wire on the spare, tie and enable nets, and the routed netlist proved
# equal to the patched RTL. The case holds the same netlist to the frozen RTL
# and passes only on a proven difference.
check-eco-routing-revb: $(PARTITION_REVB_FINAL)/flim_partition.def
	$(PYTHON) flow/check_eco_routing.py $< --incr-enables $(PARTITION_REVB_BANKS) --min-spare-nets 100

eco-revb-proof eco-revb-case-revision-a: EQUIV_TOP = flim_partition
eco-revb-proof eco-revb-case-revision-a: EQUIV_LIBS = $(LIBS_SS) $(SRAM_LIB)
eco-revb-proof eco-revb-case-revision-a: EQUIV_CLOCKS = core_clk
# Revision A's synthesis stages lead the search astray on the rewired
# enables (32 points left open), so both run without hints.
eco-revb-proof eco-revb-case-revision-a: EQUIV_HINTS =
eco-revb-proof eco-revb-case-revision-a: EQUIV_NETLIST = $(PARTITION_REVB_FINAL)/flim_partition.v

eco-revb-proof: EQUIV_FILES = $(ECO_FILES_flim_partition)
eco-revb-proof: $(ECO_RTL_DIR)/.patched $(PARTITION_REVB_FINAL)/flim_partition.v
	$(call run_equivalence,$(PARTITION_REVB)/equivalence)

eco-revb-case-revision-a: EQUIV_FILES = $(DESIGN_FILES_flim_partition)
eco-revb-case-revision-a: EQUIV_EXPECTED_STATUS = 1
eco-revb-case-revision-a: $(PARTITION_REVB_FINAL)/flim_partition.v
	$(call run_equivalence,$(PARTITION_REVB)/case_revision_a)

# Every GDS layer below V1 as a mask, against revision A's. A via pad that
# lies inside a cell pin is no change here, while the sign-off M1 item counts
# each moved VIA12. The case takes V1 in too and must find it changed.
check-base-layers-revb: $(PARTITION_REVB_FINAL)/flim_partition.gds $(BUILD)/flim_partition/final/flim_partition.gds
	$(PYTHON) eco/compare_base_layers.py $(BUILD)/flim_partition/final/flim_partition.gds $<

check-base-layers-revb-case: $(PARTITION_REVB_FINAL)/flim_partition.gds $(BUILD)/flim_partition/final/flim_partition.gds
	@if $(PYTHON) eco/compare_base_layers.py $(BUILD)/flim_partition/final/flim_partition.gds $< --also 21; then \
	  echo "base layer comparison passed a changed V1"; exit 1; fi
	@echo "base layer comparison caught the changed V1"

eco-revb-checks: check-eco-routing-revb check-base-layers-revb check-base-layers-revb-case \
  eco-revb-proof eco-revb-case-revision-a
	@echo "revision B partition: routing, proof and case passed"

# Sign-off of the rewired partition
signoff-flim_partition_revb: $(PARTITION_REVB_FINAL)/flim_partition.gds $(ECO_RTL_DIR)/.patched $(ECO_MERGE_DIR)/synth.v \
  $(SRAM_LIB_SIGNOFF)
	$(SIGNOFF) run signoff/flim_partition_revb.toml $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff_partition_revb
.PHONY: signoff-flim_partition_revb
