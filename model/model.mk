# Protocol models, run outside CI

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

.PHONY: model model-bank-a model-bank-b model-crossing
model: model-bank-a model-bank-b model-crossing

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
	@echo "configuration crossing: passed ($$(grep -h 'states,' $<))"
