# Hold repair after the final stage

# The stage reads the router's database, which the final stage hands off
# unchanged, and writes the level's final files again. Everything that reads
# those files waits for it. It is kept out of flow.mk because that file is
# an input of every stage's stamp.
ECO_LEVELS := flim_top
ECO_HOLD_MARGIN := 12

# Extra hold uncertainty, in ps, on the flops that capture a level's input
# ports (flow/eco_hold.tcl). The top's strip flops take the clock some 25 ps
# before the mean arrival that its port budgets count from. A level with
# none named here gets none.
ECO_PORT_HOLD_EXTRA_flim_top := 25

define eco_stage
STAMP_FILES_$(1).eco = $$(STAMP_FILES_$(1).final) flow/eco_hold.tcl flow/eco.mk
STAMP_SETTINGS_$(1).eco = $$(call route_settings,$(1)) $(ECO_HOLD_MARGIN) $(ECO_PORT_HOLD_EXTRA_$(1))
$(STAMPS)/$(1).eco.sha: $(BUILD)/$(1)/route/7_route.odb

# The summary is written last, so a final stage that runs again leaves the
# final DEF newer than it and brings the repair back.
$(BUILD)/$(1)/eco/eco_hold.txt: $(STAMPS)/$(1).eco.sha $(BUILD)/$(1)/final/$(1).def
	@mkdir -p $(BUILD)/$(1)/eco/reports
	@echo "$(1): eco_hold"
	@start=$$$$(date +%s); \
	$$(call route_env,$(1)) OUT=$(BUILD)/$(1)/eco ROUTED=$(BUILD)/$(1)/route ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_PORT_HOLD_EXTRA=$(or $(ECO_PORT_HOLD_EXTRA_$(1)),0) $(PNR) -exit flow/eco_hold.tcl > $(BUILD)/$(1)/eco/eco_hold.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/eco/eco_hold.log; exit 1; }; \
	echo "$(1): eco_hold took $$$$(( $$$$(date +%s) - start )) s"
	@grep -v '^cell ' $$@

$(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef: $(BUILD)/$(1)/eco/eco_hold.txt
$(STAMPS)/$(1).gds.sha $(BUILD)/$(1)/final/routed.png check-eco-routing-$(1): $(BUILD)/$(1)/eco/eco_hold.txt

.PHONY: eco-$(1)
eco-$(1): $(BUILD)/$(1)/eco/eco_hold.txt
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_stage,$(level))))

$(STAMPS)/top.views.sha: $(BUILD)/flim_top/eco/eco_hold.txt
signoff-flim_top: $(BUILD)/flim_top/eco/eco_hold.txt

# A partition with the stage (the register-file derivative's) writes its
# views from the repaired database.
ifneq ($(filter flim_partition,$(ECO_LEVELS)),)
$(STAMPS)/partition.views.sha: $(BUILD)/flim_partition/eco/eco_hold.txt
signoff-flim_partition: $(BUILD)/flim_partition/eco/eco_hold.txt
endif

# The top's GDS merges the partition's, which a parallel build must finish
# first. The line stays here so that no stage's stamp moves.
$(STAMPS)/flim_top.gds.sha: $(GDS_FILES_flim_top)
