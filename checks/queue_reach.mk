# Pushes into a bank queue during a pop, by lane, rank and target slot

QUEUE_REACH_BUILD := $(BUILD)/checks/queue_reach
QUEUE_REACH_OUT ?= $(QUEUE_REACH_BUILD)/run
QUEUE_REACH_CROSSBAR ?= rtl/flim_crossbar.sv
QUEUE_REACH_SOURCES := checks/queue_reach/queue_reach.sby checks/queue_reach/queue_reach_core.sv \
  checks/queue_reach/queue_reach.sv rtl/flim_bank_queue.sv

.PHONY: check-queue-reach check-queue-reach-case

# Each bank is covered and proved in its own pair of sby tasks. A cover task
# keeps its solver and its Python driver busy at about 1.2 cores together, so
# three tasks at a time stay within four cores. The run passes only when every
# claim is decided as claimed and every task passed.
QUEUE_REACH_JOBS := 3
check-queue-reach: $(QUEUE_REACH_SOURCES) $(QUEUE_REACH_CROSSBAR)
	@rm -rf $(QUEUE_REACH_OUT) && mkdir -p $(QUEUE_REACH_OUT)
	@cp $^ $(QUEUE_REACH_OUT)/
	@echo "queue reach with $(QUEUE_REACH_CROSSBAR) in $(QUEUE_REACH_OUT)"
	@start=$$(date +%s); status=0; \
	(cd $(QUEUE_REACH_OUT) && sby -j $(QUEUE_REACH_JOBS) queue_reach.sby > sby.log 2>&1) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	sby --statusfmt jsonl --latest $(QUEUE_REACH_OUT)/queue_reach > $(QUEUE_REACH_OUT)/status.jsonl \
	  || { tail -20 $(QUEUE_REACH_OUT)/sby.log; exit 1; }; \
	python3 checks/queue_reach/report.py $(QUEUE_REACH_OUT)/status.jsonl --seconds $$seconds \
	  --report $(QUEUE_REACH_OUT)/report.txt --list $(QUEUE_REACH_OUT)/reachable.tsv; \
	test $$status -eq 0 || { grep -h 'DONE\|ERROR' $(QUEUE_REACH_OUT)/sby.log | tail -20; \
	  echo "queue reach: sby exit $$status"; exit 1; }

# The case grants rank 3 without its fourth free slot, so a rank 3 push
# during a pop reaches slot 15 and must fail the proof on every lane and bank.
QUEUE_REACH_CASE := tests/cases/queue_reach/rank3_without_space.patch
QUEUE_REACH_CASE_DIR := $(QUEUE_REACH_BUILD)/case
check-queue-reach-case: $(QUEUE_REACH_SOURCES) rtl/flim_crossbar.sv $(QUEUE_REACH_CASE)
	@rm -rf $(QUEUE_REACH_CASE_DIR) && mkdir -p $(QUEUE_REACH_CASE_DIR)
	cp --parents rtl/flim_crossbar.sv $(QUEUE_REACH_CASE_DIR)
	patch -s -p1 -d $(QUEUE_REACH_CASE_DIR) < $(QUEUE_REACH_CASE)
	@if $(MAKE) --no-print-directory check-queue-reach QUEUE_REACH_OUT=$(QUEUE_REACH_CASE_DIR)/run \
	  QUEUE_REACH_CROSSBAR=$(QUEUE_REACH_CASE_DIR)/rtl/flim_crossbar.sv; then \
	  echo "queue reach passed a crossbar that grants rank 3 without space"; exit 1; fi
	@report=$(QUEUE_REACH_CASE_DIR)/run/report.txt; \
	test -f $$report || { echo "queue reach failed without a report"; exit 1; }; \
	all=$$(grep -c '^FAIL ' $$report || true); \
	slot15=$$(grep -c '^FAIL bank [0-7] lane [0-3] rank 3 slot 15: claimed unreachable, reached' $$report || true); \
	if [ "$$all" -ne 32 ] || [ "$$slot15" -ne 32 ]; then \
	  echo "queue reach failed on $$all claims, $$slot15 of them rank 3 into slot 15, where 32 and 32 were expected"; \
	  exit 1; fi
	@echo "queue reach caught rank 3 reaching slot 15 on every lane of every bank"
