# Murphi models of the exchange rules and of the context pipeline

BUILD := ../build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16

# A checker that runs longer than this counts as a failure
LIMIT := 300

# The merge runs get their own limit, thread count and address-space cap (KB). A checker
# that runs out of memory crashes, which fails the run.
MERGE_LIMIT := 3600
MERGE_THREADS := 2
MERGE_MEMORY := 8000000

# adopted: the tracker and context rules with the direction key, the first-frame restart and the
# idle takeover
# original: the rules as first specified
RULES ?= adopted

ifeq ($(RULES),adopted)
EXCHANGE_RULES := KEY_DIRECTION=1,FIRST_FRAME_RESTART=1,IDLE_CLOSE=1
PIPELINE_RULES := FIRST_FRAME_RESTART=1,IDLE_TAKEOVER=1
else ifeq ($(RULES),original)
EXCHANGE_RULES := KEY_DIRECTION=0,FIRST_FRAME_RESTART=0,IDLE_CLOSE=0
PIPELINE_RULES := FIRST_FRAME_RESTART=0,IDLE_TAKEOVER=0
else
$(error RULES must be adopted or original)
endif

# run name:model:constants
RUNS := \
  exchange_pair:exchange:SCENARIO=0,$(EXCHANGE_RULES) \
  exchange_reuse:exchange:SCENARIO=1,$(EXCHANGE_RULES) \
  pipeline_context:pipeline:CONTEXT_PATH=1,TRACKER_PATH=0,HEADERS=6,SEED_WRITES=0,$(PIPELINE_RULES) \
  pipeline_scrub:pipeline:CONTEXT_PATH=1,TRACKER_PATH=0,HEADERS=4,SEED_WRITES=2,$(PIPELINE_RULES) \
  pipeline_tracker:pipeline:CONTEXT_PATH=0,TRACKER_PATH=1,HEADERS=5,SEED_WRITES=0,$(PIPELINE_RULES)

# The merge as the RTL has it, taking pseudo-headers while a header is held. merge_only is
# the merge and scrubber alone, under any number of headers and seed writes.
MERGE_RUNS := \
  merge_only:merge:HOLD_LIMIT=4,SCRUB_HOLD_LIMIT=5 \
  merge_scrub:pipeline:CONTEXT_PATH=1,TRACKER_PATH=0,HEADERS=4,SEED_WRITES=2,SCRUB_WHILE_HELD=1 \
  merge_burst:pipeline:CONTEXT_PATH=1,TRACKER_PATH=0,HEADERS=5,SEED_WRITES=1,SCRUB_WHILE_HELD=1

# each hold bound one cycle short, so each run must fail on it
MERGE_MUTANTS := \
  mutant_merge_only_hold_3:merge:HOLD_LIMIT=3 \
  mutant_merge_only_scrub_hold_4:merge:SCRUB_HOLD_LIMIT=4 \
  mutant_merge_burst_hold_3:pipeline:CONTEXT_PATH=1,TRACKER_PATH=0,HEADERS=5,SEED_WRITES=0,SCRUB_WHILE_HELD=1,HOLD_LIMIT=3 \
  mutant_merge_burst_scrub_hold_4:pipeline:CONTEXT_PATH=1,TRACKER_PATH=0,HEADERS=5,SEED_WRITES=1,SCRUB_WHILE_HELD=1,SCRUB_HOLD_LIMIT=4

# each removes one mechanism, so its run must fail
MUTANTS := \
  mutant_sorted_key:exchange:BREAK=1 \
  mutant_no_tag:exchange:BREAK=2 \
  mutant_no_collision:exchange:BREAK=3 \
  mutant_no_key_direction:exchange:SCENARIO=1,KEY_DIRECTION=0 \
  mutant_no_first_frame_restart:exchange:FIRST_FRAME_RESTART=0 \
  mutant_no_idle_close:exchange:IDLE_CLOSE=0 \
  mutant_no_stage9_to_stage8:pipeline:BREAK=1,HEADERS=4 \
  mutant_no_stage9_source:pipeline:BREAK=2,HEADERS=4 \
  mutant_no_writeback1:pipeline:BREAK=3,HEADERS=4 \
  mutant_no_writeback2:pipeline:BREAK=4,HEADERS=4 \
  mutant_no_bank_rule:pipeline:BREAK=5,HEADERS=4 \
  mutant_select_ignores_write:pipeline:BREAK=6,HEADERS=4 \
  mutant_epoch_at_update:pipeline:BREAK=7,HEADERS=3,SEED_WRITES=2 \
  mutant_seed_during_scrub:pipeline:BREAK=8,HEADERS=3,SEED_WRITES=2 \
  mutant_no_tracker_stage7:pipeline:BREAK=9,CONTEXT_PATH=0,TRACKER_PATH=1,HEADERS=5 \
  mutant_no_tracker_stage6:pipeline:BREAK=10,CONTEXT_PATH=0,TRACKER_PATH=1,HEADERS=5 \
  mutant_no_tracker_ended:pipeline:BREAK=11,CONTEXT_PATH=0,TRACKER_PATH=1,HEADERS=5 \
  mutant_no_tracker_age:pipeline:BREAK=12,CONTEXT_PATH=0,TRACKER_PATH=1,HEADERS=5

# Shell steps: set the constants of one run, generate, compile and check.
# A run passes when the checker exits 0 within the limit and reports no error. A constant
# that the model does not declare stops the run, since sed would skip it silently.
define run_checker
name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; constants=$${rest#*:}; \
: > $(BUILD)/$$name.sed; \
for c in $$(echo $$constants | tr , ' '); do \
  echo "s/^  $${c%%=*}: .*;/  $${c%%=*}: $${c#*=};/" >> $(BUILD)/$$name.sed; \
done; \
status=1; states=""; error=""; start=0; end=0; \
rm -f $(BUILD)/$$name $(BUILD)/$$name.c $(BUILD)/$$name.log; \
if [ -f $$source.m ] && sed -f $(BUILD)/$$name.sed $$source.m > $(BUILD)/$$name.m; then \
  for c in $$(echo $$constants | tr , ' '); do \
    grep -q "^  $${c%%=*}: $${c#*=};" $(BUILD)/$$name.m || { echo "$$name: $$source.m has no constant $${c%%=*}"; status=2; }; \
  done; \
else \
  echo "$$name: no model $$source.m"; status=2; \
fi; \
if [ $$status = 1 ] && \
   $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m && \
   $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; then \
  start=$$(date +%s); \
  ( $(if $(MEMORY),ulimit -v $(MEMORY);) timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 ); status=$$?; \
  end=$$(date +%s); \
  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$$name.log | tail -1); \
  error=$$(grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
  if [ $$status = 124 ]; then \
    error=""; \
    echo "$$name: no result within $(LIMIT) s, last progress: $$(grep -o '[0-9]* states explored.*queue' $(BUILD)/$$name.log | tail -1)"; \
  fi; \
fi; \
passed=no; \
if [ "$$status" = 0 ] && grep -q 'No error found' $(BUILD)/$$name.log; then passed=yes; fi
endef

.PHONY: model model-merge model-mutant clean

model-merge: LIMIT := $(MERGE_LIMIT)
model-merge: MEMORY := $(MERGE_MEMORY)
model-merge: RUMUR_FLAGS := --threads $(MERGE_THREADS) --deadlock-detection stuck

model:
	@mkdir -p $(BUILD)
	@failed=""; \
	for run in $(RUNS); do \
	  $(run_checker); \
	  if [ $$passed = yes ]; then \
	    echo "pass $$name: $$states, $$((end - start)) s"; \
	  else \
	    echo "FAIL $$name: $$error"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed with RULES=$(RULES):$$failed"; exit 1; fi

model-merge:
	@mkdir -p $(BUILD)
	@failed=""; \
	for run in $(MERGE_RUNS); do \
	  $(run_checker); \
	  if [ $$passed = yes ]; then \
	    echo "pass $$name: $$states, $$((end - start)) s, $(MERGE_THREADS) threads"; \
	  else \
	    echo "FAIL $$name: $$error, $$states, $$((end - start)) s, exit $$status"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	for run in $(MERGE_MUTANTS); do \
	  $(run_checker); \
	  if [ $$passed = no ] && echo "$$error" | grep -q 'header held longer than the bank rule allows'; then \
	    echo "caught $$name: $$error, $$states, $$((end - start)) s"; \
	  else \
	    echo "MISSED $$name"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

model-mutant:
	@mkdir -p $(BUILD)
	@missed=""; \
	for run in $(MUTANTS); do \
	  $(run_checker); \
	  if [ $$passed = no ] && [ -n "$$error" ]; then \
	    echo "caught $$name: $$error"; \
	  else \
	    echo "MISSED $$name"; \
	    missed="$$missed $$name"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "mutants not caught:$$missed"; exit 1; fi

clean:
	rm -rf $(BUILD)
