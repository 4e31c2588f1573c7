# Physical flow from the synthesized netlist through placement, both levels

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_MACRO).lef)

PARTITION_VIEWS := $(BUILD)/flim_partition/views
PARTITION_LEF := $(PARTITION_VIEWS)/flim_partition.lef
PARTITION_LIB_SS := $(PARTITION_VIEWS)/flim_partition_SS.lib
PARTITION_LIB_TT := $(PARTITION_VIEWS)/flim_partition_TT.lib
PARTITION_LIB_FF := $(PARTITION_VIEWS)/flim_partition_FF.lib

# Settings by level
FLOW_LEFS_flim_partition := $(KIT_LEFS)
FLOW_LEFS_flim_top := $(KIT_LEFS) $(PARTITION_LEF)
FLOW_LIBS_flim_partition := $(LIBS_SS) $(SRAM_LIB)
FLOW_LIBS_flim_top := $(LIBS_SS) $(SRAM_LIB) $(PARTITION_LIB_SS)
TOP_ROUTING_LAYER_flim_partition := M6
TOP_ROUTING_LAYER_flim_top := M7
PLACE_DENSITY_flim_partition := 0.60
# SRAM columns of the partition, each as edge:orientation:SRAMs from the
# south, and the plan's outline (width and height, um) that the area scales
PARTITION_SHAPE := 72.0 146.0
SRAM_COLUMNS := west:MY:3,2,1,0 east:R0:7,6,5,4
PLACE_DENSITY_flim_top := 0.60
SCAN_FIRST_CHAIN_flim_partition := 0
SCAN_FIRST_CHAIN_flim_top := 8
SCAN_CHAINS := 8
SCAN_FIRST_STAGE := *sync.stage1*
SPARE_REACH := 20
# Spares are sized at first placement. Repair and the clock tree add cells
# later, so we take a tenth more than the 3% that must remain.
SPARE_SHARE := 0.033
SPARE_VT := L
UTILIZATION_TOLERANCE := 3
# The top's partition rows and the edge of its stream pins
PARTITION_ROWS := 1
STREAM_EDGE := south

flow_env = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow DESIGN=$(1) \
  NETLIST=$(BUILD)/$(1)/synth/synth.v SDC=$(FLOW_SDC_$(1)) OUT=$(BUILD)/$(1)/place \
  FLOW_LEFS='$(FLOW_LEFS_$(1))' FLOW_LIBS='$(FLOW_LIBS_$(1))' DONT_USE='$(DONT_USE_CELLS)' \
  TOP_ROUTING_LAYER=$(TOP_ROUTING_LAYER_$(1)) PLACE_DENSITY=$(PLACE_DENSITY_$(1)) \
  SCAN_FIRST_CHAIN=$(SCAN_FIRST_CHAIN_$(1)) SCAN_CHAINS=$(SCAN_CHAINS) \
  SCAN_FIRST_STAGE='$(SCAN_FIRST_STAGE)' SPARE_REACH=$(SPARE_REACH) SPARE_SHARE=$(SPARE_SHARE) SPARE_VT=$(SPARE_VT) \
  SPARE_CLOCK=core_clk PARTITION_LEF=$(PARTITION_LEF) PARTITION_ROWS=$(PARTITION_ROWS) STREAM_EDGE=$(STREAM_EDGE) \
  SRAM_MACRO=$(SRAM_MACRO) SRAM_COLUMNS='$(SRAM_COLUMNS)' PARTITION_SHAPE='$(PARTITION_SHAPE)'

# $(1) level, $(2) script
define run_stage
	@mkdir -p $(BUILD)/$(1)/place
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(flow_env) $(PNR) -exit flow/$(2).tcl > $(BUILD)/$(1)/place/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/place/$(2).log; exit 1; }; \
	echo "$(1): $(2) took $$(( $$(date +%s) - start )) s"
endef

# Stages
# Each stage saves its database and DEF under build/LEVEL/place and is redone
# when the content of its inputs changes.
FLOW_COMMON := flow/flow.mk flow/setup.tcl
FLOOR_FILES_flim_partition := flow/partition_floorplan.tcl flow/partition_pins.tcl flow/partition_grid.tcl flow/pins.tcl
FLOOR_FILES_flim_top := flow/top_floorplan.tcl flow/top_pins.tcl flow/top_grid.tcl flow/pins.tcl $(PARTITION_LEF) $(PARTITION_LIB_SS)
stage_settings = $(FLOW_LEFS_$(1)) $(FLOW_LIBS_$(1)) $(DONT_USE_CELLS) $(THREADS) \
  $(TOP_ROUTING_LAYER_$(1)) $(PLACE_DENSITY_$(1)) $(SCAN_FIRST_CHAIN_$(1)) $(SCAN_CHAINS) \
  $(SCAN_FIRST_STAGE) $(SPARE_REACH) $(SPARE_SHARE) $(SPARE_VT) $(PARTITION_ROWS) $(STREAM_EDGE)

define level_stages
STAMP_FILES_$(1).floorplan = $(BUILD)/$(1)/synth/synth.v $(FLOW_SDC_$(1)) $(FLOW_COMMON) $(FLOOR_FILES_$(1))
STAMP_FILES_$(1).scan = $(BUILD)/$(1)/place/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl flow/scan.tcl
STAMP_FILES_$(1).stitch = $(BUILD)/$(1)/place/2_scan.odb $(FLOW_COMMON) flow/stitch.tcl flow/scan.tcl flow/spares.tcl flow/scan_chains.py
STAMP_FILES_$(1).place = $(BUILD)/$(1)/place/3_stitch.odb $(FLOW_COMMON) flow/place.tcl flow/report.tcl
$(foreach stage,floorplan scan stitch place,
STAMP_SETTINGS_$(1).$(stage) = $$(call stage_settings,$(1)))
STAMP_SETTINGS_$(1).floorplan = $$(call stage_settings,$(1)) $$(SRAM_COLUMNS) $$(PARTITION_SHAPE)

$(STAMPS)/$(1).floorplan.sha: $(BUILD)/$(1)/synth/synth.v
$(STAMPS)/$(1).scan.sha: $(BUILD)/$(1)/place/1_floorplan.odb
$(STAMPS)/$(1).stitch.sha: $(BUILD)/$(1)/place/2_scan.odb
$(STAMPS)/$(1).place.sha: $(BUILD)/$(1)/place/3_stitch.odb

$(BUILD)/$(1)/place/1_floorplan.odb: $(STAMPS)/$(1).floorplan.sha
	$$(call run_stage,$(1),$(if $(filter flim_top,$(1)),top,partition)_floorplan)
$(BUILD)/$(1)/place/2_scan.odb: $(STAMPS)/$(1).scan.sha
	$$(call run_stage,$(1),scan_swap)
$(BUILD)/$(1)/place/3_stitch.odb: $(STAMPS)/$(1).stitch.sha
	$$(call run_stage,$(1),stitch)
$(BUILD)/$(1)/place/4_place.odb: $(STAMPS)/$(1).place.sha
	$$(call run_stage,$(1),place)
	@cat $(BUILD)/$(1)/place/reports/summary.txt
$(BUILD)/$(1)/place/4_place.def $(BUILD)/$(1)/place/4_place.v: $(BUILD)/$(1)/place/4_place.odb

.PHONY: place-$(1) timing-$(1)
place-$(1): $(BUILD)/$(1)/place/4_place.odb
timing-$(1): $(BUILD)/$(1)/place/4_place.odb
	$$(call run_stage,$(1),timing)
	@head -12 $(BUILD)/$(1)/place/reports/worst_paths.tsv
endef
$(foreach design,$(DESIGNS),$(eval $(call level_stages,$(design))))

# Clock tree and routing
# Timing from the clock tree on reads both corners: setup is repaired at SS,
# hold at SS and FF. The margins cover the gap between estimated and
# extracted wires, and the few ps by which hold inside a partition reads
# worse in flat timing of the top.
FLOW_LIBS_FAST_flim_partition := $(LIBS_FF) $(SRAM_LIB)
FLOW_LIBS_FAST_flim_top := $(LIBS_FF) $(SRAM_LIB) $(PARTITION_LIB_FF)
CLOCK_LAYERS_flim_partition := M5-M6
CLOCK_LAYERS_flim_top := M6-M7
CLOCK_TRUNK_flim_top := flow/top_trunk.tcl
# The strip's clock detour, hops of double-width M6 and their length (um)
CLOCK_DETOUR_HOPS := 4
CLOCK_DETOUR_LENGTH := 100.0
CTS_FILES_flim_top := $(CLOCK_TRUNK_flim_top)
CLOCK_MAX_SKEW := 30
# The top gives its trunk a rule of its own, so the tree builder adds none.
CLOCK_NDR_flim_partition := root_only
CLOCK_NDR_flim_top := none
SETUP_MARGIN := 10
HOLD_MARGIN := 10
# Bank increment enables that the clock-tree stage names after the RTL
ECO_ENABLES_flim_partition := 8
ECO_ENABLES_flim_top := 0
KIT_GDS := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
# The kit's register file has no layout. It stays an empty cell in the GDS,
# and sign-off checks its pins and the metal around it.
GDS_EMPTY_CELLS := fakeregfile_.*

route_env = $(call flow_env,$(1)) FLOW_LIBS_FAST='$(FLOW_LIBS_FAST_$(1))' \
  PLACED=$(BUILD)/$(1)/place OUT=$(BUILD)/$(1)/route FINAL=$(BUILD)/$(1)/final \
  CLOCK_LAYERS=$(CLOCK_LAYERS_$(1)) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_NDR=$(CLOCK_NDR_$(1)) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) ECO_ENABLES=$(ECO_ENABLES_$(1)) \
  CLOCK_TRUNK=$(CLOCK_TRUNK_$(1)) CLOCK_DETOUR_HOPS=$(CLOCK_DETOUR_HOPS) CLOCK_DETOUR_LENGTH=$(CLOCK_DETOUR_LENGTH)
route_settings = $(call stage_settings,$(1)) $(FLOW_LIBS_FAST_$(1)) $(CLOCK_LAYERS_$(1)) \
  $(CLOCK_MAX_SKEW) $(CLOCK_NDR_$(1)) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ECO_ENABLES_$(1)) \
  $(CLOCK_DETOUR_HOPS) $(CLOCK_DETOUR_LENGTH)

# $(1) level, $(2) script
define run_route_stage
	@mkdir -p $(BUILD)/$(1)/route/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(route_env) $(PNR) -exit flow/$(2).tcl > $(BUILD)/$(1)/route/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/route/$(2).log; exit 1; }; \
	echo "$(1): $(2) took $$(( $$(date +%s) - start )) s"
endef

define route_stages
STAMP_FILES_$(1).cts = $(BUILD)/$(1)/place/4_place.odb $(BUILD)/$(1)/synth/synth.v $(FLOW_SDC_$(1)) $(FLOW_COMMON) \
  flow/cts.tcl flow/clock_report.tcl flow/report.tcl $(CTS_FILES_$(1))
STAMP_FILES_$(1).groute = $(BUILD)/$(1)/route/5_cts.odb $(FLOW_SDC_$(1)) $(FLOW_COMMON) flow/groute.tcl \
  flow/clock_report.tcl flow/report.tcl
STAMP_FILES_$(1).route = $(BUILD)/$(1)/route/6_groute.odb $(FLOW_SDC_$(1)) $(FLOW_COMMON) flow/route.tcl
STAMP_FILES_$(1).final = $(BUILD)/$(1)/route/7_route.odb $(FLOW_SDC_$(1)) $(FLOW_COMMON) flow/final.tcl \
  flow/clock_report.tcl flow/report.tcl
STAMP_FILES_$(1).gds = $(BUILD)/$(1)/final/$(1).def flow/gds.py $(GDS_FILES_$(1))
$(foreach stage,cts groute route final,
STAMP_SETTINGS_$(1).$(stage) = $$(call route_settings,$(1)))
STAMP_SETTINGS_$(1).gds = $(FLOW_LEFS_$(1)) $(KIT_GDS) $(GDS_EMPTY_CELLS)

$(STAMPS)/$(1).cts.sha: $(BUILD)/$(1)/place/4_place.odb
$(STAMPS)/$(1).groute.sha: $(BUILD)/$(1)/route/5_cts.odb
$(STAMPS)/$(1).route.sha: $(BUILD)/$(1)/route/6_groute.odb
$(STAMPS)/$(1).final.sha: $(BUILD)/$(1)/route/7_route.odb
$(STAMPS)/$(1).gds.sha: $(BUILD)/$(1)/final/$(1).def

$(BUILD)/$(1)/route/5_cts.odb: $(STAMPS)/$(1).cts.sha
	$$(call run_route_stage,$(1),cts)
	@cat $(BUILD)/$(1)/route/reports/corners.txt
$(BUILD)/$(1)/route/6_groute.odb: $(STAMPS)/$(1).groute.sha
	$$(call run_route_stage,$(1),groute)
	@$$(call groute_summary,$(BUILD)/$(1)/route/groute.log)
	@cat $(BUILD)/$(1)/route/reports/corners.txt
$(BUILD)/$(1)/route/7_route.odb: $(STAMPS)/$(1).route.sha
	$$(call run_route_stage,$(1),route)
	@$$(call route_summary,$(BUILD)/$(1)/route/route.log)
$(BUILD)/$(1)/final/$(1).def: $(STAMPS)/$(1).final.sha
	$$(call run_route_stage,$(1),final)
	@cat $(BUILD)/$(1)/route/reports/corners.txt
$(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef: $(BUILD)/$(1)/final/$(1).def
$(BUILD)/$(1)/final/$(1).gds: $(STAMPS)/$(1).gds.sha
	$(PYTHON) flow/gds.py --def $(BUILD)/$(1)/final/$(1).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_LEFS_$(1)) --cells $(KIT_GDS) $(GDS_FILES_$(1)) --allow-empty '$(GDS_EMPTY_CELLS)' --out $$@

.PHONY: cts-$(1) groute-$(1) route-$(1) final-$(1) gds-$(1)
cts-$(1): $(BUILD)/$(1)/route/5_cts.odb
groute-$(1): $(BUILD)/$(1)/route/6_groute.odb
route-$(1): $(BUILD)/$(1)/route/7_route.odb
final-$(1): $(BUILD)/$(1)/final/$(1).def
gds-$(1): $(BUILD)/$(1)/final/$(1).gds
endef
GDS_FILES_flim_top := $(BUILD)/flim_partition/final/flim_partition.gds
$(foreach design,$(DESIGNS),$(eval $(call route_stages,$(design))))

# Partition views for the top
# One corner a session, from the flow constraints without the driving cell,
# so that no arc carries the clock port's driver. The kit has one extraction
# rule set, so the one SPEF of the routed partition serves all three corners.
# A top around a partition that another make built names its views with
# PARTITION_VIEWS_BUILT and builds none here.
ifndef PARTITION_VIEWS_BUILT
STAMP_FILES_partition.views = $(BUILD)/flim_partition/final/flim_partition.def $(FLOW_SDC_flim_partition) \
  $(FLOW_COMMON) flow/views.tcl
STAMP_SETTINGS_partition.views = $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(SRAM_LIB)
$(STAMPS)/partition.views.sha: $(BUILD)/flim_partition/final/flim_partition.def
$(PARTITION_LIB_SS): $(STAMPS)/partition.views.sha
	@mkdir -p $(PARTITION_VIEWS)
	sed '/set_driving_cell/d' $(FLOW_SDC_flim_partition) > $(PARTITION_VIEWS)/views.sdc
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs='$(LIBS_SS)';; TT) libs='$(LIBS_TT)';; FF) libs='$(LIBS_FF)';; esac; \
	  $(call flow_env,flim_partition) FLOW_LIBS="$$libs $(SRAM_LIB)" SDC=$(PARTITION_VIEWS)/views.sdc \
	    CORNER=$$corner VIEWS=$(PARTITION_VIEWS) FINAL=$(BUILD)/flim_partition/final $(PNR) -exit flow/views.tcl \
	    > $(PARTITION_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(PARTITION_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/flim_partition/final/flim_partition.v $(BUILD)/flim_partition/final/flim_partition.spef $(PARTITION_VIEWS)/
$(PARTITION_LEF) $(PARTITION_LIB_TT) $(PARTITION_LIB_FF): $(PARTITION_LIB_SS)
endif
$(STAMPS)/flim_top.floorplan.sha: $(PARTITION_LIB_SS)

.PHONY: partition-views
partition-views: $(PARTITION_LIB_SS)

# Top views for chip integration
# The same as the partition's, with each corner's partition view beside the
# kit's libraries.
TOP_VIEWS := $(BUILD)/flim_top/views
TOP_LIB_SS := $(TOP_VIEWS)/flim_top_SS.lib
STAMP_FILES_top.views = $(BUILD)/flim_top/final/flim_top.def $(FLOW_SDC_flim_top) $(PARTITION_LIB_SS) \
  $(FLOW_COMMON) flow/views.tcl
STAMP_SETTINGS_top.views = $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(SRAM_LIB)
$(STAMPS)/top.views.sha: $(BUILD)/flim_top/final/flim_top.def $(PARTITION_LIB_SS)
$(TOP_LIB_SS): $(STAMPS)/top.views.sha
	@mkdir -p $(TOP_VIEWS)
	sed '/set_driving_cell/d' $(FLOW_SDC_flim_top) > $(TOP_VIEWS)/views.sdc
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs='$(LIBS_SS)';; TT) libs='$(LIBS_TT)';; FF) libs='$(LIBS_FF)';; esac; \
	  $(call flow_env,flim_top) FLOW_LIBS="$$libs $(SRAM_LIB) $(PARTITION_VIEWS)/flim_partition_$$corner.lib" \
	    SDC=$(TOP_VIEWS)/views.sdc CORNER=$$corner VIEWS=$(TOP_VIEWS) FINAL=$(BUILD)/flim_top/final \
	    $(PNR) -exit flow/views.tcl > $(TOP_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	done

# Routing for the metal-only revision
# No net of a spare or tie cell and no bank increment enable may take M1
# wire, so that the revision can rewire every such pin at V1 and above. The
# case holds one M1 wire on a spare net and must fail.
check-eco-routing-%: $(BUILD)/$$*/final/$$*.def
	$(PYTHON) flow/check_eco_routing.py $< --incr-enables $(ECO_ENABLES_$*) --min-spare-nets 100

check-eco-routing-case:
	@if $(PYTHON) flow/check_eco_routing.py tests/cases/eco_routing/m1_spare_wire.def; then \
	  echo "eco routing check passed an M1 wire on a spare net"; exit 1; fi
	@echo "eco routing check caught the M1 wire"

.PHONY: check-eco-routing-case

# Pictures
PICTURE_WIDTH_flim_partition := 360
PICTURE_WIDTH_flim_top := 1400
$(BUILD)/%/place/placed.png: $(BUILD)/%/place/4_place.def flow/picture.tcl
	FLOW_LEFS='$(FLOW_LEFS_$*)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$*) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

doc/images/%_placed.png: $(BUILD)/%/place/placed.png
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/%/final/routed.png: $(BUILD)/$$*/final/$$*.def flow/picture.tcl
	FLOW_LEFS='$(FLOW_LEFS_$*)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$*) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

doc/images/%_routed.png: $(BUILD)/%/final/routed.png
	@mkdir -p $(@D)
	cp $< $@

.PHONY: pictures
pictures: $(foreach design,$(DESIGNS),doc/images/$(design)_placed.png doc/images/$(design)_routed.png)

# Floorplan and scan targets
# Each level's placed DEF against the plan's floorplan and scan targets, and
# one flipped SRAM that must be caught.
# A derivative that lays out a level under its module name names its own
# targets with CHECK_DESIGN_LEVEL.
CHECK_DESIGN_flim_partition ?= flim_partition
CHECK_DESIGN_flim_top ?= flim_top
check-targets-%: $(BUILD)/%/place/4_place.def
	$(PYTHON) flow/check_targets.py --design $(CHECK_DESIGN_$*) --def $< --lef $(FLOW_LEFS_$*) \
	  --chains $(BUILD)/$*/place/scan_chains.tsv --flops $(BUILD)/$*/place/scan_flops.tsv \
	  --limits signoff/$(CHECK_DESIGN_$*).limits.toml --top-layer $(TOP_ROUTING_LAYER_$*) \
	  --utilization-tolerance $(UTILIZATION_TOLERANCE) --spare-reach $(SPARE_REACH) \
	  $(CHECK_CASE)

check-targets-case-%: tests/cases/check_targets/%.json
	$(MAKE) --no-print-directory check-targets-$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["design"])' $<) \
	  CHECK_CASE='--case $<'

.PHONY: check-targets
check-targets: $(foreach design,$(DESIGNS),check-targets-$(design)) \
  $(patsubst tests/cases/check_targets/%.json,check-targets-case-%,$(wildcard tests/cases/check_targets/*.json))

# Hooks for the main Makefile
EARLY_INPUT_flim_partition := $(BUILD)/flim_partition/place/4_place.def
EARLY_INPUT_flim_top := $(BUILD)/flim_top/place/4_place.def
EQUIV_NETLIST_flim_partition := $(BUILD)/flim_partition/place/4_place.v
ALL_FLOW := $(foreach design,$(DESIGNS),place-$(design) gds-$(design) check-eco-routing-$(design)) \
  check-eco-routing-case check-targets pictures handoff

# Sign-off reads each level's routed DEF and GDS, and the top also the
# partition's views.
signoff-flim_partition: $(BUILD)/flim_partition/final/flim_partition.gds
signoff-flim_top: $(BUILD)/flim_top/final/flim_top.gds $(PARTITION_LIB_SS) check-power-sources
CI_FLOW_STEPS := place-flim_partition
CI_FLOW_CHECKS := check-targets-flim_partition check-eco-routing-case \
  $(patsubst tests/cases/check_targets/%.json,check-targets-case-%,$(wildcard tests/cases/check_targets/flim_partition_*.json))

# Bump sources for sign-off
# The sign-off configuration reads the committed copy. check-power-sources
# fails when the floorplan has moved the bumps since it was copied.
POWER_SOURCES := $(BUILD)/flim_top/place/power_sources.toml
POWER_SOURCES_HEADER := 3
POWER_TOML := signoff/flim_top.power.toml
.PHONY: power-sources check-power-sources
power-sources: $(BUILD)/flim_top/place/1_floorplan.odb
	{ head -$(POWER_SOURCES_HEADER) $(POWER_TOML); cat $(POWER_SOURCES); } > $(POWER_TOML).new
	mv $(POWER_TOML).new $(POWER_TOML)
check-power-sources: $(BUILD)/flim_top/place/1_floorplan.odb
	@tail -n +$$(( $(POWER_SOURCES_HEADER) + 1 )) $(POWER_TOML) | cmp -s - $(POWER_SOURCES) \
	  || { echo "power sources: $(POWER_TOML) differs from the floorplan's bumps (make power-sources)"; exit 1; }
	@echo "power sources: $$(grep -c '"M9"' $(POWER_SOURCES)) points match the floorplan"
