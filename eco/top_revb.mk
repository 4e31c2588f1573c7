# Revision B, change 2: low-count pixels invalid, at the top

REVB_DIR := $(BUILD)/flim_top_revb
REVB_START ?= $(BUILD)/flim_top/final/flim_top.odb
REVB_RTL_DIR ?= $(ECO_RTL_DIR)
REVB_GATE_LIMIT := 30

# Constraints of revision B's top
# Revision A's with the fabric reset into the core's status transmitter
# appended. They are committed, so that every level that builds or times
# revision B's top (B itself, the dual-edge top and the register-file
# derivative) reads one plain file. make constraints-revb writes them, and
# check-constraints-revb fails where a committed file differs.
REVB_SDC_MODES := flow func
REVB_SDC_FLOW := constraints/flim_top_revb.flow.sdc
REVB_SDC_FUNC := constraints/flim_top_revb.func.sdc
# $(1) output folder
define revb_constraints
	@mkdir -p $(1)
	@for mode in $(REVB_SDC_MODES); do \
	  { echo "# Revision B's top ($$mode): written by make constraints-revb from constraints/flim_top.$$mode.sdc"; \
	    echo "# and constraints/status_reset.sdc. Do not edit."; echo; \
	    cat constraints/flim_top.$$mode.sdc; echo; cat constraints/status_reset.sdc; } > $(1)/flim_top_revb.$$mode.sdc; \
	done
endef

.PHONY: constraints-revb check-constraints-revb
constraints-revb:
	$(call revb_constraints,constraints)

check-constraints-revb:
	$(call revb_constraints,$(BUILD)/constraints)
	@for mode in $(REVB_SDC_MODES); do \
	  cmp constraints/flim_top_revb.$$mode.sdc $(BUILD)/constraints/flim_top_revb.$$mode.sdc \
	    || { echo "constraints/flim_top_revb.$$mode.sdc differs from what make constraints-revb writes"; exit 1; }; \
	done
	@echo "revision B's top constraints: $(REVB_SDC_MODES) as generated"

# Partition B's views
# Until partition B is built, these can be pointed at revision A's views.
REVB_PARTITION_VIEWS ?= $(BUILD)/flim_partition_revb/views
REVB_PARTITION_GDS ?= $(BUILD)/flim_partition_revb/final/flim_partition.gds
REVB_PARTITION_LEF = $(REVB_PARTITION_VIEWS)/flim_partition.lef
REVB_PARTITION_LIB_SS = $(REVB_PARTITION_VIEWS)/flim_partition_SS.lib
REVB_PARTITION_LIB_FF = $(REVB_PARTITION_VIEWS)/flim_partition_FF.lib
REVB_FILES := $(addprefix $(REVB_RTL_DIR)/,$(DESIGN_FILES_flim_top))

.PHONY: eco-top-revb eco-invalid-rtl check-eco-routing-flim_top_revb equivalence-final-flim_top_revb \
  eco-invalid-start-proof eco-invalid-case-revision-a bench-revb-invalid bench-revb-invalid-case gds-flim_top_revb \
  views-flim_top_revb signoff-flim_top_revb-partial signoff-flim_top_revb

# Patched copy
# The copy is made by the revision B rule, which applies every patch of
# revision B. The top's steps stop here if change 2 is missing from it.
eco-invalid-rtl: $(REVB_RTL_DIR)/.patched
	@grep -q "invalid_2   <= invalid_1 || (intensity_1\[15:4\] == '0);" $(REVB_RTL_DIR)/rtl/flim_lifetime_lane.sv \
	  || { echo "revision B copy $(REVB_RTL_DIR) lacks change 2 in the lifetime lane"; exit 1; }
	@grep -q '"low_counts": test_low_counts();' $(REVB_RTL_DIR)/tb/flim_tb.sv \
	  || { echo "revision B copy $(REVB_RTL_DIR) lacks the low-count test"; exit 1; }
	@echo "revision B copy $(REVB_RTL_DIR) holds change 2"

# The abstract in the database is revision A's, and the rewire is routed
# against it, so partition B must keep the same abstract.
define check_partition_abstract
	@cmp -s $(PARTITION_LEF) $(REVB_PARTITION_LEF) \
	  || { echo "partition B's abstract $(REVB_PARTITION_LEF) differs from revision A's $(PARTITION_LEF)"; exit 1; }
endef

# Rewire and routing
REVB_LIBS_SS = $(LIBS_SS) $(SRAM_LIB) $(REVB_PARTITION_LIB_SS)
REVB_LIBS_FF = $(LIBS_FF) $(SRAM_LIB) $(REVB_PARTITION_LIB_FF)
revb_env = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow DESIGN=flim_top \
  SDC=$(REVB_SDC_FLOW) FLOW_LIBS='$(REVB_LIBS_SS)' FLOW_LIBS_FAST='$(REVB_LIBS_FF)' DONT_USE='$(DONT_USE_CELLS)' \
  TOP_ROUTING_LAYER=$(TOP_ROUTING_LAYER_flim_top) CLOCK_LAYERS=$(CLOCK_LAYERS_flim_top) \
  START=$(REVB_START) OUT=$(REVB_DIR)/eco FINAL=$(REVB_DIR)/final GATE_LIMIT=$(REVB_GATE_LIMIT)

STAMP_FILES_flim_top_revb.eco = $(REVB_START) eco/top_revb.tcl eco/top_revb.mk flow/setup.tcl \
  $(REVB_SDC_FLOW) $(REVB_PARTITION_LIB_SS) $(REVB_PARTITION_LIB_FF)
STAMP_SETTINGS_flim_top_revb.eco = $(REVB_LIBS_SS) $(REVB_LIBS_FF) $(DONT_USE_CELLS) $(THREADS) \
  $(TOP_ROUTING_LAYER_flim_top) $(CLOCK_LAYERS_flim_top) $(REVB_GATE_LIMIT)
$(STAMPS)/flim_top_revb.eco.sha: $(REVB_START) $(REVB_PARTITION_LIB_SS)

$(REVB_DIR)/eco/eco_top_revb.txt: $(STAMPS)/flim_top_revb.eco.sha
	$(check_partition_abstract)
	@rm -rf $(REVB_DIR)/eco/reports && mkdir -p $(REVB_DIR)/eco/reports $(REVB_DIR)/final
	@echo "flim_top_revb: eco from $(REVB_START)"
	@start=$$(date +%s); \
	$(revb_env) $(PNR) -exit eco/top_revb.tcl > $(REVB_DIR)/eco/eco_top_revb.log 2>&1 \
	  || { tail -30 $(REVB_DIR)/eco/eco_top_revb.log; exit 1; }; \
	echo "flim_top_revb: eco took $$(( $$(date +%s) - start )) s"
	@grep -v '^net ' $@
$(REVB_DIR)/final/flim_top.odb $(REVB_DIR)/final/flim_top.def $(REVB_DIR)/final/flim_top.v \
  $(REVB_DIR)/final/flim_top.spef: $(REVB_DIR)/eco/eco_top_revb.txt

eco-top-revb: $(REVB_DIR)/eco/eco_top_revb.txt

# GDS with partition B's layout
STAMP_FILES_flim_top_revb.gds = $(REVB_DIR)/final/flim_top.def flow/gds.py $(REVB_PARTITION_GDS) $(REVB_PARTITION_LEF)
STAMP_SETTINGS_flim_top_revb.gds = $(KIT_LEFS) $(KIT_GDS) $(GDS_EMPTY_CELLS)
$(STAMPS)/flim_top_revb.gds.sha: $(REVB_DIR)/final/flim_top.def $(REVB_PARTITION_GDS) $(REVB_PARTITION_LEF)
$(REVB_DIR)/final/flim_top.gds: $(STAMPS)/flim_top_revb.gds.sha
	$(PYTHON) flow/gds.py --def $(REVB_DIR)/final/flim_top.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(REVB_PARTITION_LEF) --cells $(KIT_GDS) $(REVB_PARTITION_GDS) \
	  --allow-empty '$(GDS_EMPTY_CELLS)' --out $@
gds-flim_top_revb: $(REVB_DIR)/final/flim_top.gds

# Views, one corner a session, as for revision A
REVB_VIEWS := $(REVB_DIR)/views
REVB_TOP_LIB_SS := $(REVB_VIEWS)/flim_top_SS.lib
STAMP_FILES_flim_top_revb.views = $(REVB_DIR)/final/flim_top.def $(REVB_SDC_FLOW) $(REVB_PARTITION_LIB_SS) \
  $(FLOW_COMMON) flow/views.tcl
STAMP_SETTINGS_flim_top_revb.views = $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(SRAM_LIB) $(REVB_PARTITION_VIEWS)
$(STAMPS)/flim_top_revb.views.sha: $(REVB_DIR)/final/flim_top.def $(REVB_PARTITION_LIB_SS)
$(REVB_TOP_LIB_SS): $(STAMPS)/flim_top_revb.views.sha
	@mkdir -p $(REVB_VIEWS)
	sed '/set_driving_cell/d' $(REVB_SDC_FLOW) > $(REVB_VIEWS)/views.sdc
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs='$(LIBS_SS)';; TT) libs='$(LIBS_TT)';; FF) libs='$(LIBS_FF)';; esac; \
	  $(call flow_env,flim_top) FLOW_LIBS="$$libs $(SRAM_LIB) $(REVB_PARTITION_VIEWS)/flim_partition_$$corner.lib" \
	    SDC=$(REVB_VIEWS)/views.sdc CORNER=$$corner VIEWS=$(REVB_VIEWS) FINAL=$(REVB_DIR)/final \
	    $(PNR) -exit flow/views.tcl > $(REVB_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(REVB_VIEWS)/views_$$corner.log; exit 1; }; \
	done
views-flim_top_revb: $(REVB_TOP_LIB_SS)

# No M1 wire on spare, tie or rewired nets
check-eco-routing-flim_top_revb: $(REVB_DIR)/final/flim_top.def
	$(PYTHON) flow/check_eco_routing.py $< --min-spare-nets 100

# Synthesis of the patched RTL
# Its netlist is not laid out. Its stages guide the equivalence of the
# rewired netlist, and sign-off proves the final netlist against it.
STAMP_FILES_flim_top_revb.synth = $(REVB_FILES) $(REVB_SDC_FLOW) designs/flim_top.json tools/synth.tcl tools/tools.mk \
  $(REVB_PARTITION_LIB_SS)
STAMP_SETTINGS_flim_top_revb.synth = $(LIBS_SS) $(REVB_PARTITION_LIB_SS) $(DONT_USE_CELLS) \
  $(BLACKBOXES_flim_top) $(KEEP_MODULES_flim_top) $(THREADS)
$(STAMPS)/flim_top_revb.synth.sha: $(REVB_RTL_DIR)/.patched $(REVB_PARTITION_LIB_SS)

$(REVB_DIR)/synth/synth.v: DESIGN_FILES_flim_top = $(REVB_FILES)
$(REVB_DIR)/synth/synth.v: FLOW_SDC_flim_top = $(REVB_SDC_FLOW)
$(REVB_DIR)/synth/synth.v: SYNTH_LIBS_flim_top = $(LIBS_SS) $(REVB_PARTITION_LIB_SS)
$(REVB_DIR)/synth/synth.v: $(STAMPS)/flim_top_revb.synth.sha
	$(call run_synthesis,$(@D),flim_top)

.PHONY: synth-flim_top_revb
synth-flim_top_revb: eco-invalid-rtl $(REVB_DIR)/synth/synth.v
	@sed -n '2,5p' $(REVB_DIR)/synth/synth.rpt

# Every GDS layer below V1 as a mask, against revision A's start. The start's
# GDS is streamed here from its DEF, so that the two come from one layout.
REVB_START_DEF = $(patsubst %.odb,%.def,$(REVB_START))
REVB_START_GDS := $(REVB_DIR)/start_gds/flim_top.gds
REVB_START_PARTITION_GDS ?= $(BUILD)/flim_partition/final/flim_partition.gds
# The start's DEF target does not wait for the top's hold repair, which
# rewrites it, but its database does.
$(REVB_START_GDS): $(REVB_START_DEF) $(REVB_START) $(REVB_START_PARTITION_GDS) flow/gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/gds.py --def $(REVB_START_DEF) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_LEFS_flim_top) --cells $(KIT_GDS) $(REVB_START_PARTITION_GDS) \
	  --allow-empty '$(GDS_EMPTY_CELLS)' --out $@

.PHONY: check-base-layers-flim_top_revb
check-base-layers-flim_top_revb: $(REVB_START_GDS) $(REVB_DIR)/final/flim_top.gds
	$(PYTHON) eco/compare_base_layers.py $(REVB_START_GDS) $(REVB_DIR)/final/flim_top.gds

# Equivalence with the patched RTL, partitions as black boxes
equivalence-final-flim_top_revb eco-invalid-start-proof eco-invalid-case-revision-a: EQUIV_TOP = flim_top
equivalence-final-flim_top_revb: EQUIV_NETLIST = $(REVB_DIR)/equivalence/flim_top.v
eco-invalid-case-revision-a: EQUIV_NETLIST = $(REVB_DIR)/final/flim_top.v
equivalence-final-flim_top_revb: EQUIV_HINTS = $(REVB_DIR)/synth/stages
equivalence-final-flim_top_revb eco-invalid-start-proof eco-invalid-case-revision-a: EQUIV_LIBS = $(LIBS_SS) $(SRAM_LIB) \
  $(shell readlink -f $(REVB_PARTITION_LIB_SS))
equivalence-final-flim_top_revb eco-invalid-start-proof eco-invalid-case-revision-a: EQUIV_CLOCKS = core_clk ahb_hclk
equivalence-final-flim_top_revb eco-invalid-start-proof: EQUIV_EXTRA = $(EQUIV_TWO_CLOCKS)

# The checker reads a copy of the routed netlist in which the two spare flops
# of the status transmitter's reset carry the names of the RTL's synchronizer.
$(REVB_DIR)/equivalence/flim_top.v: $(REVB_DIR)/final/flim_top.v $(REVB_DIR)/eco/eco_top_revb.txt eco/spare_registers.py
	@mkdir -p $(@D)
	$(PYTHON) eco/spare_registers.py $< $(REVB_DIR)/eco/eco_top_revb.txt --expect 2 -o $@

equivalence-final-flim_top_revb: EQUIV_FILES = $(REVB_FILES)
equivalence-final-flim_top_revb: eco-invalid-rtl $(REVB_DIR)/synth/synth.v $(REVB_DIR)/equivalence/flim_top.v
	$(call run_equivalence,$(REVB_DIR)/equivalence_final)

# Must fail: revision B's netlist against revision A's
# Against revision A's RTL the checker finds no relation between the
# registers and gives no answer, so the case goes in two steps. Revision A's
# netlist that the rewire started from is proved equal to revision A's RTL,
# and revision B's netlist, register by register against it, must differ in
# exactly the two lanes' second-stage invalid flags, the status transmitter's
# request and the two spare flops that now synchronize its reset.
REVB_START_NETLIST = $(patsubst %.odb,%.v,$(REVB_START))
eco-invalid-start-proof: EQUIV_FILES = $(DESIGN_FILES_flim_top)
eco-invalid-start-proof: EQUIV_NETLIST = $(REVB_START_NETLIST)
eco-invalid-start-proof: EQUIV_HINTS = $(BUILD)/flim_top/synth/stages
eco-invalid-start-proof: EQUIV_EXPECTED_STATUS = 0
eco-invalid-start-proof: $(REVB_START_NETLIST)
	$(call run_equivalence,$(REVB_DIR)/start_proof)

eco-invalid-case-revision-a: EQUIV_FILES = $(REVB_START_NETLIST)
eco-invalid-case-revision-a: EQUIV_HINTS = none
eco-invalid-case-revision-a: EQUIV_EXTRA = $(EQUIV_TWO_CLOCKS)\nregisters: paired
eco-invalid-case-revision-a: EQUIV_EXPECTED_STATUS = 1
eco-invalid-case-revision-a: eco-invalid-start-proof $(REVB_DIR)/final/flim_top.v
	$(call run_equivalence,$(REVB_DIR)/case_revision_a)
	@$(PYTHON) -c 'import json, sys; \
	  found = sorted(d["candidate"] for d in json.load(open(sys.argv[1]))["comparison"]["differences"]); \
	  spares = [line.split()[2] + ":data" for line in open(sys.argv[2]) if line.startswith("register ")]; \
	  expected = sorted(["g_lane[0].u_lane.invalid_2$$_DFF_P_:data", "g_lane[1].u_lane.invalid_2$$_DFF_P_:data", \
	    "u_core_status.u_status_tx.req$$_DFFE_PP_:data"] + spares); \
	  print("eco invalid case: differences at " + ", ".join(found)); \
	  sys.exit(len(spares) != 2 or found != expected)' \
	  $(REVB_DIR)/case_revision_a/report.json $(REVB_DIR)/eco/eco_top_revb.txt

# Low-count test on the patched bench
# It must pass on revision B's RTL and fail on revision B's RTL with revision
# A's lifetime lane (change 2 undone, change 1 kept), both read against the
# reference with revision B's rule, alone and on the run that carries it in
# sign-off's bench (after queues).
REVB_BENCH := $(REVB_DIR)/bench
$(REVB_BENCH)/%/obj/Vflim_tb: $(REVB_RTL_DIR)/.patched rtl/flim_lifetime_lane.sv
	@mkdir -p $(REVB_BENCH)/$*
	@if [ $* = revision_b ]; then sed 's|^|$(REVB_RTL_DIR)/|' $(REVB_RTL_DIR)/tb/flim_tb.f; \
	else sed -e 's|^|$(REVB_RTL_DIR)/|' -e 's|^$(REVB_RTL_DIR)/rtl/flim_lifetime_lane.sv$$|rtl/flim_lifetime_lane.sv|' \
	  $(REVB_RTL_DIR)/tb/flim_tb.f; fi > $(REVB_BENCH)/$*/files.f
	@[ $* = revision_b ] || grep -qx 'rtl/flim_lifetime_lane.sv' $(REVB_BENCH)/$*/files.f
	$(BENCH_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_THREADS) --top-module flim_tb -f $(REVB_BENCH)/$*/files.f -Mdir $(@D) \
	  > $(REVB_BENCH)/$*/build.log 2>&1 || { tail -30 $(REVB_BENCH)/$*/build.log; exit 1; }

bench-revb-invalid: eco-invalid-rtl $(REVB_BENCH)/revision_b/obj/Vflim_tb
	@$(REVB_BENCH)/revision_b/obj/Vflim_tb +test=low_counts +rev=B +period_ns=$(BENCH_PERIOD_NS) > $(REVB_BENCH)/revision_b/low_counts.log 2>&1 || true
	@grep -E '^FIGURE|^BENCH' $(REVB_BENCH)/revision_b/low_counts.log
	@[ "$$(grep -v '^- ' $(REVB_BENCH)/revision_b/low_counts.log | tail -1)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL\|%Error' $(REVB_BENCH)/revision_b/low_counts.log

bench-revb-invalid-case: eco-invalid-rtl $(REVB_BENCH)/without_change_2/obj/Vflim_tb
	@for run in low_counts queues_then_low_counts; do \
	  args="+test=$$run"; [ $$run = queues_then_low_counts ] && args="+test=queues +then=low_counts"; \
	  $(REVB_BENCH)/without_change_2/obj/Vflim_tb $$args +rev=B +period_ns=$(BENCH_PERIOD_NS) \
	    > $(REVB_BENCH)/without_change_2/$$run.log 2>&1 || true; \
	  grep -m 3 'BENCH FAIL.*code [0-9]' $(REVB_BENCH)/without_change_2/$$run.log \
	    || { echo "low-count test ($$args) passed without change 2, or failed for another reason"; exit 1; }; \
	done
	@echo "low-count test fails without change 2, alone and on its run, as it must"

# Sign-off of the top of revision B
signoff-flim_top_revb-partial: $(REVB_DIR)/final/flim_top.def eco-invalid-rtl
	$(SIGNOFF) run signoff/flim_top_revb.toml --only logic,timing --out $(ECO_DIR)/signoff_top_revb_partial

# The configuration's synthesized netlist comes from the patched RTL, which
# only the checks built before; sign-off reads it for its size, equivalence
# and gate-level items.
signoff-flim_top_revb: $(REVB_DIR)/final/flim_top.gds $(REVB_TOP_LIB_SS) $(REVB_DIR)/synth/synth.v eco-invalid-rtl \
  $(SRAM_LIB_SIGNOFF)
	$(SIGNOFF) run signoff/flim_top_revb.toml $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff_top_revb
