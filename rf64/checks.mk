# Floorplan and scan targets of the register-file derivative

# The derivative's make runs the flow's check on each placed level, which it
# brings up to date first. The check takes the SRAM columns and the
# partition's outline shape from that make's settings, which reach it
# through the environment.
RF64_TARGET_CASES := $(sort $(wildcard tests/cases/check_targets_rf64/*.json))

.PHONY: check-targets-rf64 check-targets-rf64-case check-targets-rf64-partition check-targets-rf64-partition-case
check-targets-rf64: rf64-rtl
	$(rf64_make) $(addprefix check-targets-,$(RF64_LEVELS))

# Each case names its level as the check knows it, and passes only when the
# check fails on exactly the checks that it lists. The cases run one after
# another, since each starts the derivative's make on the same build folder.
check-targets-rf64-case: rf64-rtl
	@test -n "$(RF64_TARGET_CASES)" || { echo "rf64: no cases under tests/cases/check_targets_rf64"; exit 1; }
	@for case in $(RF64_TARGET_CASES); do \
	  level=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["design"].removesuffix("_rf64"))' $$case) \
	    || exit 1; \
	  echo "rf64: $$case on $$level"; \
	  $(rf64_make) check-targets-$$level CHECK_CASE="--case $$case" || exit 1; \
	done

# The partition's check and its cases alone, for the landing tests, which
# place the derivative's partition but not its top
check-targets-rf64-partition: rf64-rtl
	$(rf64_make) check-targets-flim_partition
check-targets-rf64-partition-case:
	$(MAKE) --no-print-directory check-targets-rf64-case \
	  RF64_TARGET_CASES='$(filter tests/cases/check_targets_rf64/flim_partition_rf64_%,$(RF64_TARGET_CASES))'
