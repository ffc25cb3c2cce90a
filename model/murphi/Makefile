BUILD := ../../build/murphi
RUMUR := rumur
CC := gcc
CFLAGS := -O2 -mcx16
LIMIT := 300

checks := messages messages_four retire_pipeline retire_pipeline_credit link_session
counterexamples := plan_flag_data plan_read_data plan_tag_reuse address_hazard \
  reset_without_sync no_reserve reads_in_window free_at_confirm append_from_register \
  no_session session_reset_by_core advance_on_load offered_init_uncounted search_without_session

# contract runs, which must find no error
messages.model := messages
messages_four.model := messages
messages_four.settings := TRANSACTIONS=4
retire_pipeline.model := retire_pipeline
retire_pipeline_credit.model := retire_pipeline
retire_pipeline_credit.settings := CREDIT_STOPS=false
link_session.model := link_session

# earlier plans and rejected choices, which must fail with their counterexample
plan := ACK_RETIRES_ON_SEND=true HAZARD_BY_ADDRESS=true CORE_RESET=false

plan_flag_data.model := messages
plan_flag_data.settings := $(plan) SLOTS=3 FRESH_TAGS=true CHECK_READ_DATA=false CHECK_ORDER=false CHECK_OWNERSHIP=false
plan_flag_data.expect := consumer saw the flag before the data written ahead of it
plan_flag_data.threads := 1

plan_read_data.model := messages
plan_read_data.settings := $(plan) SLOTS=3 FRESH_TAGS=true CHECK_FLAG_DATA=false CHECK_ORDER=false CHECK_OWNERSHIP=false
plan_read_data.expect := read returned data older than a posted write ahead of it
plan_read_data.threads := 1

plan_tag_reuse.model := messages
plan_tag_reuse.settings := $(plan) CHECK_READ_DATA=false CHECK_FLAG_DATA=false CHECK_ORDER=false
plan_tag_reuse.expect := tag reused while the fabric can still answer it
plan_tag_reuse.threads := 1

address_hazard.model := messages
address_hazard.settings := HAZARD_BY_ADDRESS=true CORE_RESET=false
address_hazard.expect := read performed ahead of an older posted write or completion
address_hazard.threads := 1

reset_without_sync.model := messages
reset_without_sync.settings := SYNC_AFTER_RESET=false
reset_without_sync.expect := fab_rsp for a tag with no request outstanding
reset_without_sync.threads := 1

no_reserve.model := retire_pipeline
no_reserve.settings := RESERVE=0
no_reserve.expect := liveness property "posted writes and completions drain" violated

reads_in_window.model := retire_pipeline
reads_in_window.settings := READS_IN_WINDOW=true
reads_in_window.expect := liveness property "posted writes and completions drain" violated
reads_in_window.threads := 1

free_at_confirm.model := retire_pipeline
free_at_confirm.settings := FREE_AT_CONFIRM=true
free_at_confirm.expect := invariant "a free slot is held nowhere" failed
free_at_confirm.threads := 1

append_from_register.model := retire_pipeline
append_from_register.settings := APPEND_FROM_REGISTER=true
append_from_register.expect := invariant "every ordered entry sits once in the window or the list" failed
append_from_register.threads := 1

no_session.model := link_session
no_session.settings := SESSION_CHECK=false SPLIT_AT_RELEASE=false CHECK_EPISODE=false CHECK_CREDITS=false
no_session.expect := transaction arrived at a full ingress queue
no_session.threads := 1

session_reset_by_core.model := link_session
session_reset_by_core.settings := CORE_RESET_CLEARS_SESSION=true SPLIT_AT_RELEASE=false CHECK_EPISODE=false CHECK_CREDITS=false
session_reset_by_core.expect := flit of another session after the marker search
session_reset_by_core.threads := 1

advance_on_load.model := link_session
advance_on_load.settings := ADVANCE_ON_LOAD=true
advance_on_load.expect := port accepted a flit sent before its last reset
advance_on_load.threads := 1

offered_init_uncounted.model := link_session
offered_init_uncounted.settings := RECEIVE_RESET_COUNTS_OFFERED=false CHECK_EPISODE=false CHECK_CREDITS=false
offered_init_uncounted.expect := transaction arrived at a full ingress queue
offered_init_uncounted.threads := 1

search_without_session.model := link_session
search_without_session.settings := SEARCH_BY_SESSION=false
search_without_session.expect := lane groups paired the entries of two flits
search_without_session.threads := 1

# each verifier already runs four threads
.NOTPARALLEL:
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all clean

all: $(checks:%=$(BUILD)/%.done) $(counterexamples:%=$(BUILD)/%.done)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $$($$*.model).m Makefile | $(BUILD)
	cp $< $@.tmp
	for setting in $($*.settings); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name : " $@.tmp || { echo "$*: no constant $$name in $<" >&2; rm -f $@.tmp; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(or $($*.threads),4) --deadlock-detection off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a pass run must end with no error, a counterexample run with its own error
$(BUILD)/%.done: $(BUILD)/%.verifier
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: did not finish within $(LIMIT) s" >&2; exit 1; \
	fi; \
	if [ -z '$($*.expect)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    echo "$*: error found, see $(BUILD)/$*.log" >&2; exit 1; \
	  fi; \
	  outcome="no error"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -qF '$($*.expect)' $(BUILD)/$*.log; then \
	    echo "$*: expected counterexample not found, see $(BUILD)/$*.log" >&2; exit 1; \
	  fi; \
	  outcome="counterexample as expected"; \
	fi; \
	echo "$*: $$outcome, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$*.log)"
	@touch $@

clean:
	rm -rf $(BUILD)
