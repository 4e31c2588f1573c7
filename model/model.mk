# Protocol models and the lifetime error, run outside CI

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_BUILD := $(BUILD)/model/murphi
# One thread: the verifier then searches breadth first, so a run repeats
# exactly and the first error it reports is the shortest trace. With four
# threads the order of the search varied from run to run, and revision A
# stopped either at the array invariant (five edges: a detection, the sweep
# of its word merging it, read, modify, write) or, deeper, at the sweep
# assertion of the next sweep of the same word; both are the same loss.
MODEL_THREADS := 1
MODEL_TIME_LIMIT := 300

.PHONY: model model-bank-a model-bank-b model-crossing model-crossing-a model-crossing-a-fabric model-crossing-limits
model: model-bank-a model-bank-b model-crossing model-crossing-a model-crossing-a-fabric model-crossing-limits

$(MODEL_BUILD)/bank_pipeline_a.m: model/murphi/bank_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/bank_pipeline_b.m: model/murphi/bank_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  REVISION_B  : false;/  REVISION_B  : true;/' $< > $@
	grep -q '^  REVISION_B  : true;' $@

$(MODEL_BUILD)/config_crossing.m: model/murphi/config_crossing.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A verifier that runs out of time has not passed.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	{ /usr/bin/time -f 'wall %e s, %M KB' timeout $(MODEL_TIME_LIMIT) ./$< > $@.new 2>&1; echo "exit $$?" >> $@.new; } 2>> $@.new || true
	mv -f $@.new $@

# Revision A must show the merged detection lost, and nothing else.
model-bank-a: $(MODEL_BUILD)/bank_pipeline_a.log
	grep -q 'invariant "array equals counts issued" failed' $<
	grep -q 'issue.detection:true' $<
	! grep -q 'Assertion failed' $<
	@echo "bank pipeline, revision A: merge loss found as expected ($$(grep -h 'states,' $<))"

model-bank-b: $(MODEL_BUILD)/bank_pipeline_b.log
	grep -q 'No error found' $<
	grep -q '^exit 0' $<
	@echo "bank pipeline, revision B: passed ($$(grep -h 'states,' $<))"

model-crossing: $(MODEL_BUILD)/config_crossing.log
	grep -q 'No error found' $<
	grep -q '^exit 0' $<
	@echo "crossings, revision B: passed ($$(grep -h 'states,' $<))"

# Variants of the crossing model, each the constants that differ from
# revision B's. A, A's own: the core reset tears the status snapshot.
# A_FABRIC, A under fabric resets alone: reads show a current snapshot from
# the tenth edge after the release. The others are revision B with one limit
# a step tighter, each of which must fail, so that every limit is the least.
CROSSING_a := REVISION_B=false FABRIC_RESET_MIN=2 QUIET_LIMIT=15
CROSSING_a_fabric := REVISION_B=false CORE_RESETS=false FABRIC_RESET_MIN=2 RELEASE_LIMIT=10
CROSSING_a_release9 := REVISION_B=false CORE_RESETS=false FABRIC_RESET_MIN=2 RELEASE_LIMIT=9
CROSSING_fabric3 := FABRIC_RESET_MIN=3
CROSSING_quiet17 := QUIET_LIMIT=17
CROSSING_status11 := STATUS_LIMIT=11
CROSSING_release4 := RELEASE_LIMIT=4
CROSSING_pending31 := PENDING_LIMIT=31

$(MODEL_BUILD)/crossing_%.m: model/murphi/config_crossing.m
	@mkdir -p $(@D)
	test -n '$(CROSSING_$*)'
	cp $< $@.new
	for setting in $(CROSSING_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: \).*;/\1$$value;/" $@.new; \
	  grep -Eq "^  $$name *: $$value;" $@.new || { echo "crossing $*: no constant $$name"; exit 1; }; \
	done
	mv -f $@.new $@

# $(1) variant, $(2) the failure that its log must show first
define crossing_fails
	grep -q '$(2)' $(MODEL_BUILD)/crossing_$(1).log \
	  || { echo "crossing $(1): expected '$(2)'"; grep -h 'failed\|No error' $(MODEL_BUILD)/crossing_$(1).log; exit 1; }
	@echo "crossing $(1): fails as it must ($(2))"
endef

model-crossing-a: $(MODEL_BUILD)/crossing_a.log
	$(call crossing_fails,a,Assertion failed: .*status taken while its data settles)

model-crossing-a-fabric: $(MODEL_BUILD)/crossing_a_fabric.log $(MODEL_BUILD)/crossing_a_release9.log
	grep -q 'No error found' $<
	grep -q '^exit 0' $<
	@echo "crossings, revision A under fabric resets alone: passed ($$(grep -h 'states,' $<))"
	$(call crossing_fails,a_release9,invariant "reads after a fabric reset show a current snapshot" failed)

model-crossing-limits: $(foreach variant,fabric3 quiet17 status11 release4 pending31,$(MODEL_BUILD)/crossing_$(variant).log)
	$(call crossing_fails,fabric3,Assertion failed: .*status taken while its data settles)
	$(call crossing_fails,quiet17,invariant "copies agree within the configuration bound" failed)
	$(call crossing_fails,status11,invariant "reads in a core reset show its cleared counters within the status bound" failed)
	$(call crossing_fails,release4,invariant "reads after a fabric reset show a current snapshot" failed)
	$(call crossing_fails,pending31,invariant "CFG_PENDING clears within its bound" failed)

# Lifetime code against double precision, on the grid and over every pair of
# counts in the usual range. About three minutes on one core.
.PHONY: lifetime-error
lifetime-error:
	python3 model/lifetime_error.py
