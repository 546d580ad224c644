RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../../build/model

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --colour off

PASSING := messages messages_repeat messages_attack messages_outside messages_window pipeline \
           pipeline_early messages_b messages_b_commit messages_b_window pipeline_b
FAILING := messages_deadlock messages_window_no_compare pipeline_no_forwarding \
           messages_b_no_commit_aside messages_b_no_refusal_aside messages_b_no_withdrawal_aside \
           messages_b_own_start_counted

.PHONY: all $(PASSING) $(FAILING)

all: $(PASSING) $(FAILING)

$(BUILD):
	mkdir -p $@

# model variants, each checked for the constant it changes
$(BUILD)/messages.m: mie_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_repeat.m: mie_messages.m | $(BUILD)
	sed -e 's/^  EE_REPEATS: false;/  EE_REPEATS: true;/' \
	    -e 's/^  EE_LINES: 2;/  EE_LINES: 1;/' $< > $@.tmp
	grep -q '^  EE_REPEATS: true;' $@.tmp
	grep -q '^  EE_LINES: 1;' $@.tmp
	mv $@.tmp $@

$(BUILD)/messages_attack.m: mie_messages.m | $(BUILD)
	sed -e 's/^  ATTACKS: false;/  ATTACKS: true;/' \
	    -e 's/^  EE_FAULTS: false;/  EE_FAULTS: true;/' \
	    -e 's/^  EE_LINES: 2;/  EE_LINES: 1;/' $< > $@.tmp
	grep -q '^  ATTACKS: true;' $@.tmp
	grep -q '^  EE_FAULTS: true;' $@.tmp
	grep -q '^  EE_LINES: 1;' $@.tmp
	mv $@.tmp $@

# stale-write runs, with the attacker kept off the sweep window and not, and
# without the window compare, where only the stale-write check is kept so
# that the trace is the one through a second refresh
$(BUILD)/messages_outside.m: mie_messages.m | $(BUILD)
	sed -e 's/^  ATTACKS: false;/  ATTACKS: true;/' \
	    -e 's/^  EE_LINES: 2;/  EE_LINES: 1;/' \
	    -e 's/^  STALE_WRITES_CHECKED: false;/  STALE_WRITES_CHECKED: true;/' \
	    -e 's/^  WINDOW_READS_CHECKED: false;/  WINDOW_READS_CHECKED: true;/' \
	    -e 's/^  WINDOW_ATTACKS: true;/  WINDOW_ATTACKS: false;/' $< > $@.tmp
	grep -q '^  ATTACKS: true;' $@.tmp
	grep -q '^  EE_LINES: 1;' $@.tmp
	grep -q '^  STALE_WRITES_CHECKED: true;' $@.tmp
	grep -q '^  WINDOW_READS_CHECKED: true;' $@.tmp
	grep -q '^  WINDOW_ATTACKS: false;' $@.tmp
	mv $@.tmp $@

$(BUILD)/messages_window.m: mie_messages.m | $(BUILD)
	sed -e 's/^  ATTACKS: false;/  ATTACKS: true;/' \
	    -e 's/^  EE_LINES: 2;/  EE_LINES: 1;/' \
	    -e 's/^  STALE_WRITES_CHECKED: false;/  STALE_WRITES_CHECKED: true;/' \
	    -e 's/^  WINDOW_READS_CHECKED: false;/  WINDOW_READS_CHECKED: true;/' $< > $@.tmp
	grep -q '^  ATTACKS: true;' $@.tmp
	grep -q '^  EE_LINES: 1;' $@.tmp
	grep -q '^  STALE_WRITES_CHECKED: true;' $@.tmp
	grep -q '^  WINDOW_READS_CHECKED: true;' $@.tmp
	mv $@.tmp $@

$(BUILD)/messages_window_no_compare.m: mie_messages.m | $(BUILD)
	sed -e 's/^  ATTACKS: false;/  ATTACKS: true;/' \
	    -e 's/^  EE_LINES: 2;/  EE_LINES: 1;/' \
	    -e 's/^  STALE_WRITES_CHECKED: false;/  STALE_WRITES_CHECKED: true;/' \
	    -e 's/^  WINDOW_COMPARE: true;/  WINDOW_COMPARE: false;/' $< > $@.tmp
	grep -q '^  ATTACKS: true;' $@.tmp
	grep -q '^  EE_LINES: 1;' $@.tmp
	grep -q '^  STALE_WRITES_CHECKED: true;' $@.tmp
	grep -q '^  WINDOW_COMPARE: false;' $@.tmp
	grep -q '^  WINDOW_READS_CHECKED: false;' $@.tmp
	mv $@.tmp $@

# four lines of writes, so that the wait buffer fills before ee_wr stops
$(BUILD)/messages_deadlock.m: mie_messages.m | $(BUILD)
	sed -e 's/^  READS_WAIT_FOR_WRITES: false;/  READS_WAIT_FOR_WRITES: true;/' \
	    -e 's/^  EE_LINES: 2;/  EE_LINES: 4;/' $< > $@.tmp
	grep -q '^  READS_WAIT_FOR_WRITES: true;' $@.tmp
	grep -q '^  EE_LINES: 4;' $@.tmp
	mv $@.tmp $@

# revision B of the sweep start, with commits and ring resets on one line of
# writes, since two lines with them take most of the time limit
$(BUILD)/messages_b.m: mie_messages.m | $(BUILD)
	sed -e 's/^  REVISION_B: false;/  REVISION_B: true;/' $< > $@.tmp
	grep -q '^  REVISION_B: true;' $@.tmp
	mv $@.tmp $@

$(BUILD)/messages_b_commit.m: mie_messages.m | $(BUILD)
	sed -e 's/^  REVISION_B: false;/  REVISION_B: true;/' \
	    -e 's/^  COMMITS: false;/  COMMITS: true;/' \
	    -e 's/^  WITHDRAWALS: false;/  WITHDRAWALS: true;/' \
	    -e 's/^  EE_LINES: 2;/  EE_LINES: 1;/' $< > $@.tmp
	grep -q '^  REVISION_B: true;' $@.tmp
	grep -q '^  COMMITS: true;' $@.tmp
	grep -q '^  WITHDRAWALS: true;' $@.tmp
	grep -q '^  EE_LINES: 1;' $@.tmp
	mv $@.tmp $@

$(BUILD)/messages_b_window.m: mie_messages.m | $(BUILD)
	sed -e 's/^  REVISION_B: false;/  REVISION_B: true;/' \
	    -e 's/^  COMMITS: false;/  COMMITS: true;/' \
	    -e 's/^  WITHDRAWALS: false;/  WITHDRAWALS: true;/' \
	    -e 's/^  ATTACKS: false;/  ATTACKS: true;/' \
	    -e 's/^  EE_LINES: 2;/  EE_LINES: 1;/' \
	    -e 's/^  STALE_WRITES_CHECKED: false;/  STALE_WRITES_CHECKED: true;/' \
	    -e 's/^  WINDOW_READS_CHECKED: false;/  WINDOW_READS_CHECKED: true;/' $< > $@.tmp
	grep -q '^  REVISION_B: true;' $@.tmp
	grep -q '^  COMMITS: true;' $@.tmp
	grep -q '^  WITHDRAWALS: true;' $@.tmp
	grep -q '^  ATTACKS: true;' $@.tmp
	grep -q '^  EE_LINES: 1;' $@.tmp
	grep -q '^  STALE_WRITES_CHECKED: true;' $@.tmp
	grep -q '^  WINDOW_READS_CHECKED: true;' $@.tmp
	mv $@.tmp $@

# each failing run takes out one place where the order rule stands aside
$(BUILD)/messages_b_no_commit_aside.m: $(BUILD)/messages_b_commit.m
	sed -e 's/^  ASIDE_FOR_COMMIT: true;/  ASIDE_FOR_COMMIT: false;/' $< > $@.tmp
	grep -q '^  ASIDE_FOR_COMMIT: false;' $@.tmp
	mv $@.tmp $@

$(BUILD)/messages_b_no_refusal_aside.m: $(BUILD)/messages_b_commit.m
	sed -e 's/^  ASIDE_FOR_REFUSAL: true;/  ASIDE_FOR_REFUSAL: false;/' $< > $@.tmp
	grep -q '^  ASIDE_FOR_REFUSAL: false;' $@.tmp
	mv $@.tmp $@

$(BUILD)/messages_b_no_withdrawal_aside.m: $(BUILD)/messages_b_commit.m
	sed -e 's/^  ASIDE_FOR_WITHDRAWAL: true;/  ASIDE_FOR_WITHDRAWAL: false;/' $< > $@.tmp
	grep -q '^  ASIDE_FOR_WITHDRAWAL: false;' $@.tmp
	mv $@.tmp $@

$(BUILD)/messages_b_own_start_counted.m: $(BUILD)/messages_b_commit.m
	sed -e 's/^  OWN_START_EXCLUDED: true;/  OWN_START_EXCLUDED: false;/' $< > $@.tmp
	grep -q '^  OWN_START_EXCLUDED: false;' $@.tmp
	mv $@.tmp $@

$(BUILD)/pipeline.m: mie_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_early.m: mie_pipeline.m | $(BUILD)
	sed -e 's/^  EARLY_UPDATE: false;/  EARLY_UPDATE: true;/' $< > $@.tmp
	grep -q '^  EARLY_UPDATE: true;' $@.tmp
	mv $@.tmp $@

$(BUILD)/pipeline_no_forwarding.m: mie_pipeline.m | $(BUILD)
	sed -e 's/^  FORWARDING: true;/  FORWARDING: false;/' $< > $@.tmp
	grep -q '^  FORWARDING: false;' $@.tmp
	mv $@.tmp $@

# with the table's own update timing
$(BUILD)/pipeline_b.m: mie_pipeline.m | $(BUILD)
	sed -e 's/^  PRIORITY_STARTS: false;/  PRIORITY_STARTS: true;/' \
	    -e 's/^  EARLY_UPDATE: false;/  EARLY_UPDATE: true;/' $< > $@.tmp
	grep -q '^  PRIORITY_STARTS: true;' $@.tmp
	grep -q '^  EARLY_UPDATE: true;' $@.tmp
	mv $@.tmp $@

# the failing runs use one thread so that the trace is a shortest one, and
# the run without forwarding reports several traces, since the lost write
# is not the first error found
$(BUILD)/messages_deadlock.checker: THREADS = 1
$(BUILD)/messages_window_no_compare.checker: THREADS = 1
$(BUILD)/pipeline_no_forwarding.checker: THREADS = 1
$(BUILD)/messages_b_no_commit_aside.checker: THREADS = 1
$(BUILD)/messages_b_no_refusal_aside.checker: THREADS = 1
$(BUILD)/messages_b_no_withdrawal_aside.checker: THREADS = 1
$(BUILD)/messages_b_own_start_counted.checker: THREADS = 1
$(BUILD)/pipeline_no_forwarding.checker: RUMUR_FLAGS += --max-errors 4

$(BUILD)/%.checker: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $@ $(BUILD)/$*.c -lpthread

# a run passes only with exit status 0 and the checker's own verdict
$(PASSING): %: $(BUILD)/%.checker
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: pass, $$summary"; \
	else \
	  echo "$@: FAIL (exit $$status), see $(BUILD)/$@.log"; exit 1; \
	fi

EXPECTED_messages_deadlock := deadlock
EXPECTED_messages_window_no_compare := write made from a rolled-back read passed a sweep
EXPECTED_pipeline_no_forwarding := invariant "no digest increment lost" failed
EXPECTED_messages_b_no_commit_aside := deadlock
EXPECTED_messages_b_no_refusal_aside := deadlock
EXPECTED_messages_b_no_withdrawal_aside := deadlock
EXPECTED_messages_b_own_start_counted := deadlock

# a failing run must stop with exit status 1 on the error it is there to show
$(FAILING): %: $(BUILD)/%.checker
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qF '$(EXPECTED_$@)' $(BUILD)/$@.log; then \
	  echo '$@: fails as expected ($(EXPECTED_$@)), trace in $(BUILD)/$@.log'; \
	else \
	  echo "$@: FAIL, exit $$status without the expected error, see $(BUILD)/$@.log"; exit 1; \
	fi
