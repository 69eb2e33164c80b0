# ============================================================================
# Makefile    Murphi protocol models checked with rumur
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -O2 -mcx16
LIMIT   := 300
BUILD   ?= $(abspath ../../build/model)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run names its model, the constants it overrides and what it must give:
# "pass", or the text of the property that must fail. The two full runs use
# four threads one after the other. Every other run uses one thread, so that
# a counterexample repeats exactly, and four of them run side by side.

# design as specified
messages.model                  := messages
messages.expect                 := pass
messages-r6.model               := messages
messages-r6.set                 := SCENARIO=1
messages-r6.expect              := pass
messages-r5.model               := messages
messages-r5.set                 := SCENARIO=2
messages-r5.expect              := pass
messages-dirty-hit.model        := messages
messages-dirty-hit.set          := SCENARIO=3
messages-dirty-hit.expect       := pass

pipeline.model                  := pipeline
pipeline.expect                 := pass
pipeline-r6.model               := pipeline
pipeline-r6.set                 := SCENARIO=1
pipeline-r6.expect              := pass
pipeline-r6-cycle.model         := pipeline
pipeline-r6-cycle.set           := SCENARIO=2
pipeline-r6-cycle.expect        := pass
pipeline-r5.model               := pipeline
pipeline-r5.set                 := SCENARIO=3
pipeline-r5.expect              := pass
pipeline-dirty-hit.model        := pipeline
pipeline-dirty-hit.set          := SCENARIO=4
pipeline-dirty-hit.expect       := pass
pipeline-arm-issue.model        := pipeline
pipeline-arm-issue.set          := SCENARIO=5
pipeline-arm-issue.expect       := pass

# review sequences with the fix removed
messages-r6-old.model           := messages
messages-r6-old.set             := SCENARIO=1 FILLPEND_DECREMENTS=false
messages-r6-old.expect          := N counts pending bits and snoops in flight
messages-r5-old.model           := messages
messages-r5-old.set             := SCENARIO=2 W_HOLDS_FREE=false
messages-r5-old.expect          := memory holds the newest value when an entry frees
messages-dirty-kept.model       := messages
messages-dirty-kept.set         := SCENARIO=3 D_CLEAR_ON_HIT=false
messages-dirty-kept.expect      := a HIT returns the newest value
pipeline-r6-old.model           := pipeline
pipeline-r6-old.set             := SCENARIO=1 FILLPEND_DECREMENTS=false
pipeline-r6-old.expect          := N counts pending bits and snoops in flight
pipeline-r6-cycle-old.model     := pipeline
pipeline-r6-cycle-old.set       := SCENARIO=2 FILLPEND_DECREMENTS=false
pipeline-r6-cycle-old.expect    := N counts pending bits and snoops in flight
pipeline-r6-cycle-twice.model   := pipeline
pipeline-r6-cycle-twice.set     := SCENARIO=2 ARMS_COUNT_ONCE=false
pipeline-r6-cycle-twice.expect  := N counts pending bits and snoops in flight
pipeline-r5-old.model           := pipeline
pipeline-r5-old.set             := SCENARIO=3 W_HOLDS_FREE=false
pipeline-r5-old.expect          := memory holds the newest value when an entry frees
pipeline-dirty-kept.model       := pipeline
pipeline-dirty-kept.set         := SCENARIO=4 D_CLEAR_ON_HIT=false
pipeline-dirty-kept.expect      := a HIT returns the newest value
pipeline-arm-issue-old.model    := pipeline
pipeline-arm-issue-old.set      := SCENARIO=5 ARM_SEES_ISSUE=false
pipeline-arm-issue-old.expect   := N counts pending bits and snoops in flight

# free exploration with one rule removed
messages-no-fillpend.model      := messages
messages-no-fillpend.set        := FILLPEND_DECREMENTS=false
messages-no-fillpend.expect     := N counts pending bits and snoops in flight
messages-no-w.model             := messages
messages-no-w.set               := W_HOLDS_FREE=false
messages-no-w.expect            := memory holds the newest value when an entry frees
messages-d-kept.model           := messages
messages-d-kept.set             := D_CLEAR_ON_HIT=false
messages-d-kept.expect          := at most one owner
messages-d-alloc.model          := messages
messages-d-alloc.set            := D_CLEAR_ON_ALLOC=false
messages-d-alloc.expect         := at most one owner
messages-mw-order.model         := messages
messages-mw-order.set           := MW_IN_ORDER=false
messages-mw-order.expect        := memory never takes an older value
messages-stall.model            := messages
messages-stall.set              := STALL_ENDS_REQUEST=false
messages-stall.expect           := liveness property "every entry frees" violated

pipeline-no-fillpend.model      := pipeline
pipeline-no-fillpend.set        := FILLPEND_DECREMENTS=false DRAIN_CHECK=false
pipeline-no-fillpend.expect     := N counts pending bits and snoops in flight
pipeline-arms-twice.model       := pipeline
pipeline-arms-twice.set         := ARMS_COUNT_ONCE=false DRAIN_CHECK=false
pipeline-arms-twice.expect      := N counts pending bits and snoops in flight
pipeline-arm-issue-free.model   := pipeline
pipeline-arm-issue-free.set     := ARM_SEES_ISSUE=false DRAIN_CHECK=false
pipeline-arm-issue-free.expect  := N counts pending bits and snoops in flight
pipeline-d-kept.model           := pipeline
pipeline-d-kept.set             := D_CLEAR_ON_HIT=false DRAIN_CHECK=false
pipeline-d-kept.expect          := at most one owner
pipeline-no-w.model             := pipeline
pipeline-no-w.set               := W_HOLDS_FREE=false DRAIN_CHECK=false
pipeline-no-w.expect            := memory holds the newest value when an entry frees
pipeline-final.model            := pipeline
pipeline-final.set              := FINAL_AFTER_ARMS=false DRAIN_CHECK=false
pipeline-final.expect           := at most one owner
pipeline-dirty-bypass.model     := pipeline
pipeline-dirty-bypass.set       := RESOLVE_BEFORE_DIRTY=false DRAIN_CHECK=false
pipeline-dirty-bypass.expect    := one entry read and written in one cycle
pipeline-fillpend-fill.model    := pipeline
pipeline-fillpend-fill.set      := FILLPEND_ON_REQUEST=false DRAIN_CHECK=false
pipeline-fillpend-fill.expect   := every holder is known
pipeline-evict.model            := pipeline
pipeline-evict.set              := EVICT_AFTER_LOOKUPS=false DRAIN_CHECK=false
pipeline-evict.expect           := the LLC holds the line only while the engine does not
pipeline-stall.model            := pipeline
pipeline-stall.set              := STALL_ENDS_REQUEST=false DRAIN_CYCLES=60
pipeline-stall.expect           := the entry frees once traffic stops

FULL_RUNS := messages pipeline

SEQUENCE_RUNS := messages-r6 messages-r5 messages-dirty-hit \
                 pipeline-r6 pipeline-r6-cycle pipeline-r5 \
                 pipeline-dirty-hit pipeline-arm-issue

FAIL_RUNS := messages-r6-old messages-r5-old messages-dirty-kept \
             pipeline-r6-old pipeline-r6-cycle-old pipeline-r6-cycle-twice \
             pipeline-r5-old pipeline-dirty-kept pipeline-arm-issue-old \
             messages-no-fillpend messages-no-w messages-d-kept messages-d-alloc \
             messages-mw-order messages-stall \
             pipeline-no-fillpend pipeline-arms-twice pipeline-arm-issue-free \
             pipeline-d-kept pipeline-no-w pipeline-final pipeline-dirty-bypass \
             pipeline-fillpend-fill pipeline-evict pipeline-stall

CHECK_RUNS := $(SEQUENCE_RUNS) $(FAIL_RUNS)

$(foreach run,$(FULL_RUNS),$(eval $(run).threads := 4))
$(foreach run,$(CHECK_RUNS),$(eval $(run).threads := 1))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all full checks summary clean tools
.SECONDEXPANSION:

all:
	@$(MAKE) --no-print-directory -j1 full
	@$(MAKE) --no-print-directory -j4 checks
	@$(MAKE) --no-print-directory summary

full: $(FULL_RUNS:%=$(BUILD)/%.result)

checks: $(CHECK_RUNS:%=$(BUILD)/%.result)

summary: full checks
	@$(RUMUR) --version
	@printf '%-26s %-8s %12s %9s\n' run verdict states seconds
	@cat $(FULL_RUNS:%=$(BUILD)/%.result) $(CHECK_RUNS:%=$(BUILD)/%.result)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install rumur)" >&2; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found" >&2; exit 1; }

$(BUILD):
	mkdir -p $@

# Copy the model, set its constants, generate and compile the verifier, run
# it under the time limit and hold the output to the expected verdict.
$(BUILD)/%.result: $$($$*.model).m Makefile | tools $(BUILD)
	@set -e; \
	work=$(BUILD)/$*; \
	cp $< $$work.m; \
	for setting in $($*.set); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^ *$$name: " $$work.m || { echo "$*: no constant $$name" >&2; exit 1; }; \
	  sed -i "s/^\( *$$name: *\)[^;]*;/\1$$value;/" $$work.m; \
	done; \
	$(RUMUR) --quiet --threads $($*.threads) --deadlock-detection stuck --output $$work.c $$work.m; \
	$(CC) $(CFLAGS) -o $$work $$work.c -lpthread; \
	start=$$(date +%s.%N); \
	status=0; \
	timeout $(LIMIT) $$work > $$work.log 2>&1 || status=$$?; \
	seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
	if [ $$status -eq 124 ]; then echo "$*: exceeded $(LIMIT) s" >&2; exit 1; fi; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$work.log); \
	if [ -z "$$states" ]; then echo "$*: no state count in $$work.log" >&2; exit 1; fi; \
	if [ '$($*.expect)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$work.log; then \
	    echo "$*: expected to pass, see $$work.log" >&2; exit 1; \
	  fi; \
	  verdict=pass; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $$work.log; then \
	    echo "$*: expected to fail on '$($*.expect)', see $$work.log" >&2; exit 1; \
	  fi; \
	  verdict=fails; \
	fi; \
	printf '%-26s %-8s %12s %9s\n' $* $$verdict $$states $$seconds > $@; \
	cat $@

clean:
	rm -rf $(BUILD)
