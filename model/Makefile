ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build/model

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

# Deadlock is checked by the liveness property of each model. Rumur's own check would also
# flag the allocator holding an alloc with no free left to wait for, which the page-state
# model allows.
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off

MODELS := page_state pipeline

VARIANTS := \
  page_state.CANCEL_QUEUED_FREE \
  page_state.FREE_WAITS_FOR_HOST_COMMANDS \
  page_state.SEPARATE_CREDITS \
  page_state.REGION_CLEAR \
  page_state.REPLAY_AFTER_LINES_LEAVE_FIFO \
  page_state.WAIT_FOR_FIRST_CREDITS \
  pipeline.WAY_VALID_AT_R \
  pipeline.FORWARD_IN_FLIGHT \
  pipeline.RESERVE_FOR_WAITING_REQUESTS \
  pipeline.REPLAY_KEEPS_PLACE

.PHONY: all broken clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD) $(BUILD)/broken:
	mkdir -p $@

# VERIFIERS

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# CHECKS

# The log is kept only for a clean run, so a failed or timed-out check runs again next time.
$(BUILD)/%.log: $(BUILD)/%.verifier
	@echo "check $*"
	@status=0; timeout $(TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	grep -v -e '^	 thread' -e 'further liveness' $@.run | tail -n 5; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  grep -m 1 -E 'Assertion failed|Invariant|violated|deadlock|rror' $@.run; \
	  echo "$*: FAIL (exit $$status), trace in $@.run"; exit 1; \
	fi; \
	mv $@.run $@; echo "$*: PASS"

# Each variant switches one rule of the plan off and must fail its check.
broken: | $(BUILD)/broken
	@for variant in $(VARIANTS); do \
	  model=$${variant%%.*}; rule=$${variant#*.}; \
	  base=$(BUILD)/broken/$$model-$$rule; \
	  sed "s/^  $$rule: 1;/  $$rule: 0;/" $$model.m > $$base.m; \
	  if cmp -s $$model.m $$base.m; then echo "$$model: no constant $$rule"; exit 1; fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  status=0; timeout $(TIME_LIMIT) $$base.verifier > $$base.log 2>&1 || status=$$?; \
	  message=$$(grep -m 1 -E 'Assertion failed|Invariant|violated' $$base.log | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 1 ] && [ -n "$$message" ]; then \
	    echo "$$model without $$rule: fails as expected: $$message"; \
	  else \
	    echo "$$model without $$rule: FAIL, the check did not catch it (exit $$status)"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
