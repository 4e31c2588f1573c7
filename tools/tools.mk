# Tools of the flow and the recipes that call them

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

THREADS ?= 4

# Synthesis
# $(call run_synthesis,OUT,DESIGN,PARAMETERS) reads the level's settings from
# DESIGN_FILES_x, FLOW_SDC_x, SYNTH_LIBS_x, BLACKBOXES_x and KEEP_MODULES_x.
define run_synthesis
	@rm -rf $(1) && mkdir -p $(1)
	@echo "synthesis of $(2)$(if $(3), with $(3)) into $(1)"
	@SYNTH_TOP='$(2)' SYNTH_OUT='$(1)' SYNTH_FILES='$(DESIGN_FILES_$(2))' \
	SYNTH_SDC='$(FLOW_SDC_$(2))' SYNTH_LIBS='$(SYNTH_LIBS_$(2))' SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
	SYNTH_BLACKBOXES='$(BLACKBOXES_$(2))' SYNTH_KEEP='$(KEEP_MODULES_$(2))' \
	SYNTH_PARAMETERS='$(3)' SYNTH_THREADS='$(THREADS)' \
	$(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-9]|ERROR' $(1)/synth.log || true
endef

# Router summaries
# $(call groute_summary,LOG) prints the global router's overflow and tightest
# area; $(call route_summary,LOG) the detailed router's last violation counts.
groute_summary = grep -h 'GRT-9038\|GRT-9011' $(1) || true
route_summary = grep -h 'DRT-9[0-9]*\].*violation' $(1) | tail -2 || true

# Four-state simulation
# $(call simulate,FILE LIST,TOP,PLUSARGS) compiles and runs in one call and
# exits 1 on $$error or a failed assertion.
simulate = $(SIM) sim -f $(1) --timescale 1ns/1ps --top $(2) --threads $(THREADS) $(3)

# $(call simulate_netlist,FILE LIST,TOP,PLUSARGS,DEFINES) runs a layout
# netlist on the kit's cell models with their specify blocks left out, so
# every cell has zero delay and no timing check.
simulate_netlist = $(call simulate,$(1),$(2),-nospecify $(addprefix +define+,$(4)) $(3))

# Equivalence of a layout netlist with the RTL
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below. Scan outputs
# leave both sides and scan_en is held at 0. A case that must fail sets
# EQUIV_EXPECTED_STATUS to 1, which passes only on a proven difference, never
# on no answer (2) or a refused input (3 to 5).
EQUIV_WALL_S ?= 1800
EQUIV_EXPECTED_STATUS ?= 0
# A level with two clocks turns off the checker's clock-control rule, so
# glitches and crossings are left to the sign-off crossing check.
EQUIV_EXTRA ?=
EQUIV_TWO_CLOCKS := control_rule: off
define run_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL of $(EQUIV_TOP)"
	@$(SYNTH) ref --top $(EQUIV_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --threads $(THREADS) -o $(1)/in/ref.v $(EQUIV_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@python3 tools/drop_ports.py $(EQUIV_TOP) scan_out < $(EQUIV_NETLIST) > $(1)/in/net.v
	@if [ -d '$(EQUIV_HINTS)' ]; then cp -r $(EQUIV_HINTS) $(1)/in/stages; else mkdir -p $(1)/in/stages; fi
	@sed -e 's|@TOP@|$(EQUIV_TOP)|g' \
	  -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),"$(clock)"))|g' \
	  -e 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),"$(lib)"))|g' \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|@EXTRA@|$(EQUIV_EXTRA)|' \
	  tools/equivalence.job > $(1)/job.yaml
	@cd $$(realpath $(1)) && { status=0; \
	  timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h 'Verdict' run.log || tail -5 run.log; echo "equivalence exit $$status"; \
	  test $$status -eq $(EQUIV_EXPECTED_STATUS); }
endef

# Checks of a placed level
# Fails on a constraint that matches nothing, any gap that check_setup finds
# (unconstrained endpoints among them), an illegal placement or macro, and an
# unconnected supply pin or grid.
define run_placed_checks
	@mkdir -p $(dir $(2))
	@echo "placed checks of $(1) against $(CHECK_SDC)"
	@CHECK_DB=$(1) CHECK_LIBS='$(CHECK_LIBS)' CHECK_SDC=$(CHECK_SDC) \
	  $(PNR) -exit tools/placed_checks.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@if grep -E '^\[(WARNING|ERROR) (STA|ODB|DPL|PSM)-|^Warning:|^Error|^FAIL' $(2); then \
	  echo "placed checks: failed, see $(2)"; exit 1; fi
	@grep -q '^checked [0-9]* supply pins' $(2) || { echo "placed checks: did not finish"; exit 1; }
	@echo "placed checks: $$(grep -h '^checked' $(2) | paste -sd',' | sed 's/,/, /'), no faults"
endef

# Target names after the tools
.PHONY: eqcheck-partition
eqcheck-partition: equivalence-partition
