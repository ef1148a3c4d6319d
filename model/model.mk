# Link protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
# The partner-reset runs of release 1.5 add about 140 s of verifier time, a
# little over half a minute on four threads.
MODEL_TOTAL_LIMIT ?= 360
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# Each verifier runs on one thread, and MODEL_THREADS runs go side by side.
# One thread also makes the search breadth first and repeatable, so a run
# that must fail shows the same shortest counterexample every time. Unpacked
# states take a little more memory and save about a tenth of the time.
RUMUR_FLAGS = --threads 1 --deadlock-detection stuck --pack-state off

# set a model constant: $(call model_set,NAME,VALUE)
model_set = -e 's/^\( *$(1) :\).*;/\1 $(2);/'

# Each run names its source, its edits and its expected outcome: pass, or
# the text of the property or assertion that must fail.
link_protocol.source := link_protocol
link_protocol.edits :=
link_protocol.expect := pass

link_protocol_wide.source := link_protocol
# A partner reset in the wide run took 3.2 million states and 156 s, so it
# is left to the smallest size.
no_partner_reset := $(call model_set,PARTNER_RESETS,0)

link_protocol_wide.edits := $(call model_set,ACKID_MODULUS,4) $(call model_set,WINDOW,3) $(call model_set,PACKETS,4) \
  $(call model_set,LINK_DROPS,1) $(no_partner_reset)
link_protocol_wide.expect := pass

link_initial_renumbers.source := link_protocol
link_initial_renumbers.edits := $(call model_set,INITIAL_RESPONSE_RELEASES,false) $(no_partner_reset)
link_initial_renumbers.expect := packet delivered out of order, twice or after a loss

# Release 1.5's rules around a link drop and a partner reset
link_partner_reset_unheld.source := link_protocol
link_partner_reset_unheld.edits := $(call model_set,HOLD_PROCEDURE,false)
link_partner_reset_unheld.expect := packet released before the receiver accepted it

link_sender_keeps_queue.source := link_protocol
link_sender_keeps_queue.edits := $(call model_set,SENDER_CLEARS_AT_DROP,false)
link_sender_keeps_queue.expect := packet released before the receiver accepted it

link_acks_before_response.source := link_protocol
link_acks_before_response.edits := $(call model_set,SENDER_CLEARS_AT_DROP,false) \
  $(call model_set,ACKS_WAIT_FOR_INITIAL_RESPONSE,false)
link_acks_before_response.expect := packet released before the receiver accepted it

link_partner_keeps_acks.source := link_protocol
link_partner_keeps_acks.edits := $(call model_set,PARTNER_KEEPS_SYMBOLS,true)
link_partner_keeps_acks.expect := pass

link_partner_keeps_response.source := link_protocol
link_partner_keeps_response.edits := $(call model_set,PARTNER_KEEPS_SYMBOLS,true) \
  $(call model_set,PARTNER_KEEPS_LINK_RESPONSE,true)
link_partner_keeps_response.expect := receiver never ahead of the sender

# These runs show counterexamples that need no link drop, and leave it out
# so that their traces stay as the findings describe them.
no_drops := $(call model_set,LINK_DROPS,0) $(no_partner_reset)

link_fifo_replay.source := link_protocol
link_fifo_replay.edits := $(no_drops) $(call model_set,REPLAY_BY_PRIORITY,false)
link_fifo_replay.expect := every packet is delivered and released

link_no_reservation.source := link_protocol
link_no_reservation.edits := $(no_drops) $(call model_set,RESERVATION,false)
link_no_reservation.expect := every packet is delivered and released

link_ordered_fabric.source := link_protocol
link_ordered_fabric.edits := $(no_drops) $(call model_set,FABRIC_PER_PRIORITY,false)
link_ordered_fabric.expect := every packet is delivered and released

link_short_link_timeout.source := link_protocol
link_short_link_timeout.edits := $(no_drops) $(call model_set,LINK_TIMEOUT_EXCEEDS_ROUND_TRIP,false)
link_short_link_timeout.expect := receiver never ahead of the sender

link_retry_stopped_deaf.source := link_protocol
link_retry_stopped_deaf.edits := $(no_drops) $(call model_set,LINK_REQUEST_IN_RETRY_STOPPED,false)
link_retry_stopped_deaf.expect := every packet is delivered and released

link_window_equals_modulus.source := link_protocol
link_window_equals_modulus.edits := $(no_drops) $(call model_set,ACKID_MODULUS,2)
link_window_equals_modulus.expect := packet delivered out of order, twice or after a loss

link_waits_for_responses.source := link_protocol
link_waits_for_responses.edits := $(call model_set,REQUESTS,1) $(call model_set,RESPONSES_NEEDED,2)
link_waits_for_responses.expect := pass

link_storage_order.source := link_protocol
link_storage_order.edits := $(no_drops) $(call model_set,REQUESTS,1) $(call model_set,RESPONSES_NEEDED,2) $(call model_set,FREE_IN_STORAGE_ORDER,true)
link_storage_order.expect := every packet is delivered and released

# Five slots are the fewest in which priority 1 can hold four credits and
# still leave one slot to priority 0. Both credit counts run at that size,
# without link drops to stay within the time limit.
link_five_slots := $(call model_set,ACKID_MODULUS,6) $(call model_set,WINDOW,5) $(call model_set,PACKETS,4) $(call model_set,RESPONSES_NEEDED,2) \
  $(no_drops)

link_credits_2.source := link_protocol
link_credits_2.edits := $(link_five_slots) $(call model_set,CREDITS,2)
link_credits_2.expect := pass

link_credits_4.source := link_protocol
link_credits_4.edits := $(link_five_slots) $(call model_set,CREDITS,4)
link_credits_4.expect := pass

window_pipeline.source := window_pipeline
window_pipeline.edits :=
window_pipeline.expect := pass

# The progress run adds one link drop. The initialization event leaves no
# packet outstanding, so the stamp checks would gain little from a drop.
window_pipeline_progress.source := window_pipeline
window_pipeline_progress.edits := $(call model_set,LINK_DROPS,1) $(call model_set,STAMP_CLOCK,false) $(call model_set,CHECK_PROGRESS,true)
window_pipeline_progress.expect := pass

window_pipeline_modulus_8.source := window_pipeline
window_pipeline_modulus_8.edits := $(call model_set,ACKID_MODULUS,8)
window_pipeline_modulus_8.expect := pass

window_initial_renumbers.source := window_pipeline
window_initial_renumbers.edits := $(call model_set,LINK_DROPS,1) $(call model_set,INITIAL_RESPONSE_RELEASES,false)
window_initial_renumbers.expect := packet made unsent after the partner accepted it

window_hold_ignored.source := window_pipeline
window_hold_ignored.edits := $(call model_set,LINK_DROPS,1) -e 's/OUT_INITIAL & !held then/OUT_INITIAL then/'
window_hold_ignored.expect := window event while the initialization is held

window_responses := $(call model_set,STAMP_CLOCK,false) $(call model_set,CHECK_PROGRESS,true) $(call model_set,RESPONSES_NEEDED,3)

window_pipeline_responses.source := window_pipeline
window_pipeline_responses.edits := $(window_responses)
window_pipeline_responses.expect := pass

window_cancel_on_rewind.source := window_pipeline
window_cancel_on_rewind.edits := $(call model_set,CANCEL_ON_STOP,false)
window_cancel_on_rewind.expect := packet made unsent after the partner accepted it

window_timeout_beats_ack.source := window_pipeline
window_timeout_beats_ack.edits := $(call model_set,ACK_HOLDS_TIMEOUT,false)
window_timeout_beats_ack.expect := timeout taken for a packet whose packet-accepted had arrived

window_stale_timer.source := window_pipeline
window_stale_timer.edits := $(call model_set,RESTAMP_HOLDS_TIMEOUT,false)
window_stale_timer.expect := timeout compared a stamp other than the oldest outstanding one

window_stale_ack.source := window_pipeline
window_stale_ack.edits := $(call model_set,DROP_STALE_ACK,false)
window_stale_ack.expect := pending packet-accepted no longer outstanding

window_silent_partner.source := window_pipeline
window_silent_partner.edits := $(call model_set,STAMP_CLOCK,false) $(call model_set,CHECK_PROGRESS,true) -e 's/link_response_due := true;/link_response_due := false;/'
window_silent_partner.expect := window drains

window_selection_over_compaction.source := window_pipeline
window_selection_over_compaction.edits := $(call model_set,SELECTION_MOVES_IN_COMPACTION,false)
window_selection_over_compaction.expect := send from a selection that the table no longer gives

window_compaction_drops_selection.source := window_pipeline
window_compaction_drops_selection.edits := $(call model_set,COMPACTION_KEEPS_SELECTION,false)
window_compaction_drops_selection.expect := pass

# The five-slot runs leave out link errors and the spacing of grants, and
# stop the stamp clock, to stay within the time limit.
window_five_slots := $(call model_set,WINDOW_DEPTH,5) $(call model_set,SLOTS,5) $(call model_set,ACKID_MODULUS,6) \
  $(call model_set,GRANT_INTERVAL,1) $(call model_set,LINK_ERRORS,false) $(call model_set,STAMP_CLOCK,false) \
  $(call model_set,CHECK_PROGRESS,true) $(call model_set,RESPONSES_NEEDED,5)

window_credits_2.source := window_pipeline
window_credits_2.edits := $(window_five_slots) $(call model_set,CREDITS,2)
window_credits_2.expect := pass

window_credits_4.source := window_pipeline
window_credits_4.edits := $(window_five_slots) $(call model_set,CREDITS,4)
window_credits_4.expect := pass

window_credits_fill_slots.source := window_pipeline
window_credits_fill_slots.edits := $(call model_set,STAMP_CLOCK,false) $(call model_set,CHECK_PROGRESS,true) $(call model_set,CREDITS,4)
window_credits_fill_slots.expect := window drains and priority 0 gets a credit

window_credit_kept.source := window_pipeline
window_credit_kept.edits := $(call model_set,CREDIT_RETURNS,false)
window_credit_kept.expect := credits held never exceed the free slots

window_no_reservation.source := window_pipeline
window_no_reservation.edits := $(window_responses) $(call model_set,RESERVATION,false)
window_no_reservation.expect := pass

window_grant_lowest_first.source := window_pipeline
window_grant_lowest_first.edits := $(window_responses) $(call model_set,GRANT_HIGHEST_FIRST,false)
window_grant_lowest_first.expect := pass

window_unreserved_lowest_first.source := window_pipeline
window_unreserved_lowest_first.edits := $(window_responses) $(call model_set,RESERVATION,false) $(call model_set,GRANT_HIGHEST_FIRST,false)
window_unreserved_lowest_first.expect := window drains

MODEL_RUNS := \
  link_protocol link_protocol_wide link_initial_renumbers link_fifo_replay \
  link_no_reservation link_ordered_fabric link_short_link_timeout \
  link_retry_stopped_deaf link_window_equals_modulus link_waits_for_responses \
  link_storage_order link_credits_2 link_credits_4 \
  link_partner_reset_unheld link_sender_keeps_queue link_acks_before_response \
  link_partner_keeps_acks link_partner_keeps_response \
  window_pipeline window_pipeline_progress window_pipeline_modulus_8 \
  window_initial_renumbers window_hold_ignored \
  window_pipeline_responses window_cancel_on_rewind window_timeout_beats_ack \
  window_stale_timer window_stale_ack window_silent_partner \
  window_selection_over_compaction window_compaction_drops_selection \
  window_credits_2 window_credits_4 window_credits_fill_slots window_credit_kept \
  window_no_reservation window_grant_lowest_first window_unreserved_lowest_first

# Start the longest runs first, so that the short ones fill the other threads
MODEL_LONG_RUNS := \
  window_credits_2 link_credits_4 link_credits_2 window_pipeline_modulus_8 \
  window_credits_4 link_waits_for_responses link_partner_keeps_acks link_protocol_wide \
  window_pipeline window_compaction_drops_selection link_protocol window_pipeline_progress

MODEL_RESULTS = $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_RUNS)))

.PHONY: model model-runs model-tools

# Run side by side in a make of its own, whatever -j the caller gave, and
# judge the whole time as well as each run's.
model: model-tools
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(MODEL_DIR)/model.mk -j$(MODEL_THREADS) -Oline model-runs || exit 1; \
	seconds=$$(( $$(date +%s) - start )); \
	sed 's/^/model: /' $(MODEL_RESULTS); \
	echo "model: $(words $(MODEL_RUNS)) runs as expected in $$seconds s on $(MODEL_THREADS) threads"; \
	if [ $$seconds -gt $(MODEL_TOTAL_LIMIT) ]; then \
	  echo "model: FAIL, the runs took more than $(MODEL_TOTAL_LIMIT) s in all"; exit 1; \
	fi

model-runs: $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_LONG_RUNS) $(filter-out $(MODEL_LONG_RUNS),$(MODEL_RUNS))))

# Install the model checker when it is missing
model-tools:
	@if ! command -v rumur >/dev/null 2>&1; then \
	  echo "model: installing rumur"; \
	  apt-get update -q && apt-get install -y -q rumur; \
	fi
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not available"; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout is not available"; exit 1; }
	@command -v sha256sum >/dev/null 2>&1 || { echo "model: sha256sum is not available"; exit 1; }

# A verifier is kept under a key of its model text, its name and the
# checker, compiler and flags, and is compiled again only when one of them
# changes. The recipe shell stops at the first failing command, so the
# verifier's status is caught with || before it is judged.
$(MODEL_BUILD)/%.result: $(MODEL_DIR)/link_protocol.m $(MODEL_DIR)/window_pipeline.m $(MODEL_DIR)/model.mk | model-tools
	@mkdir -p $(MODEL_BUILD)/cache
	@rm -f $@
	@echo "model: $* (expect $($*.expect))"
	@sed -e '' $($*.edits) $(MODEL_DIR)/$($*.source).m > $(MODEL_BUILD)/$*.m
	@if [ -n "$(strip $($*.edits))" ] && cmp -s $(MODEL_DIR)/$($*.source).m $(MODEL_BUILD)/$*.m; then \
	  echo "model: $* FAIL, its edits changed nothing"; exit 1; \
	fi
	@key=$$( { echo $*; cat $(MODEL_BUILD)/$*.m; rumur --version; $(MODEL_CC) --version | head -1; \
	  echo '$(RUMUR_FLAGS) $(MODEL_CFLAGS)'; } | sha256sum | cut -c1-16 ); \
	binary=$(MODEL_BUILD)/cache/$*-$$key; \
	if [ ! -x $$binary ]; then \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m > $(MODEL_BUILD)/$*.rumur.log && \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$binary.partial $(MODEL_BUILD)/$*.c -lpthread && \
	  mv $$binary.partial $$binary || { echo "model: $* FAIL, the verifier did not build"; exit 1; }; \
	else \
	  echo "model: $* reuses its verifier $$key"; \
	fi; \
	cp $$binary $(MODEL_BUILD)/$*
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states' $(MODEL_BUILD)/$*.log | tail -1 || true); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAIL, ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ "$($*.expect)" = pass ]; then \
	  if [ $$status -ne 0 ]; then \
	    echo "model: $* FAIL, see $(MODEL_BUILD)/$*.log"; \
	    grep -A2 -E 'error trace for|violated' $(MODEL_BUILD)/$*.log | head -4; exit 1; \
	  fi; \
	elif [ $$status -ne 1 ] || ! grep -qF "$($*.expect)" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* FAIL, the expected counterexample was not found"; exit 1; \
	fi; \
	echo "model: $* ok, $$states in $$seconds s"; \
	echo "$* ok $$states $$seconds s" > $@
