# Link protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck

# set a model constant: $(call model_set,NAME,VALUE)
model_set = -e 's/^\( *$(1) :\).*;/\1 $(2);/'

# Each run names its source, its edits and its expected outcome: pass, or
# the text of the property or assertion that must fail.
link_protocol.source := link_protocol
link_protocol.edits :=
link_protocol.expect := pass

link_protocol_wide.source := link_protocol
link_protocol_wide.edits := $(call model_set,ACKID_MODULUS,4) $(call model_set,WINDOW,3) $(call model_set,PACKETS,4)
link_protocol_wide.expect := pass

link_fifo_replay.source := link_protocol
link_fifo_replay.edits := $(call model_set,REPLAY_BY_PRIORITY,false)
link_fifo_replay.expect := every packet is delivered and released

link_no_reservation.source := link_protocol
link_no_reservation.edits := $(call model_set,RESERVATION,false)
link_no_reservation.expect := every packet is delivered and released

link_ordered_fabric.source := link_protocol
link_ordered_fabric.edits := $(call model_set,FABRIC_PER_PRIORITY,false)
link_ordered_fabric.expect := every packet is delivered and released

link_short_link_timeout.source := link_protocol
link_short_link_timeout.edits := $(call model_set,LINK_TIMEOUT_EXCEEDS_ROUND_TRIP,false)
link_short_link_timeout.expect := receiver never ahead of the sender

link_retry_stopped_deaf.source := link_protocol
link_retry_stopped_deaf.edits := $(call model_set,LINK_REQUEST_IN_RETRY_STOPPED,false)
link_retry_stopped_deaf.expect := every packet is delivered and released

link_window_equals_modulus.source := link_protocol
link_window_equals_modulus.edits := $(call model_set,ACKID_MODULUS,2)
link_window_equals_modulus.expect := packet delivered out of order, twice or after a loss

link_waits_for_responses.source := link_protocol
link_waits_for_responses.edits := $(call model_set,REQUESTS,1) $(call model_set,RESPONSES_NEEDED,2)
link_waits_for_responses.expect := pass

link_storage_order.source := link_protocol
link_storage_order.edits := $(call model_set,REQUESTS,1) $(call model_set,RESPONSES_NEEDED,2) $(call model_set,FREE_IN_STORAGE_ORDER,true)
link_storage_order.expect := every packet is delivered and released

# Five slots are the fewest in which priority 1 can hold four credits and
# still leave one slot to priority 0. Both credit counts run at that size.
link_five_slots := $(call model_set,ACKID_MODULUS,6) $(call model_set,WINDOW,5) $(call model_set,PACKETS,4) $(call model_set,RESPONSES_NEEDED,2)

link_credits_2.source := link_protocol
link_credits_2.edits := $(link_five_slots) $(call model_set,CREDITS,2)
link_credits_2.expect := pass

link_credits_4.source := link_protocol
link_credits_4.edits := $(link_five_slots) $(call model_set,CREDITS,4)
link_credits_4.expect := pass

window_pipeline.source := window_pipeline
window_pipeline.edits :=
window_pipeline.expect := pass

window_pipeline_progress.source := window_pipeline
window_pipeline_progress.edits := $(call model_set,STAMP_CLOCK,false) $(call model_set,CHECK_PROGRESS,true)
window_pipeline_progress.expect := pass

window_pipeline_modulus_8.source := window_pipeline
window_pipeline_modulus_8.edits := $(call model_set,ACKID_MODULUS,8)
window_pipeline_modulus_8.expect := pass

window_responses := $(call model_set,STAMP_CLOCK,false) $(call model_set,CHECK_PROGRESS,true) $(call model_set,RESPONSES_NEEDED,3)

window_pipeline_responses.source := window_pipeline
window_pipeline_responses.edits := $(window_responses)
window_pipeline_responses.expect := pass

window_cancel_on_rewind.source := window_pipeline
window_cancel_on_rewind.edits := $(call model_set,CANCEL_ON_STOP,false)
window_cancel_on_rewind.expect := partner never ahead of the window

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
  link_protocol link_protocol_wide link_fifo_replay link_no_reservation \
  link_ordered_fabric link_short_link_timeout link_retry_stopped_deaf \
  link_window_equals_modulus link_waits_for_responses link_storage_order \
  link_credits_2 link_credits_4 \
  window_pipeline window_pipeline_progress window_pipeline_modulus_8 \
  window_pipeline_responses window_cancel_on_rewind window_timeout_beats_ack \
  window_stale_timer window_stale_ack window_silent_partner \
  window_selection_over_compaction window_compaction_drops_selection \
  window_credits_2 window_credits_4 window_credits_fill_slots window_credit_kept \
  window_no_reservation window_grant_lowest_first window_unreserved_lowest_first

.PHONY: model model-tools

# Runs go one at a time, because each verifier already takes MODEL_THREADS cores
.NOTPARALLEL: model

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_RUNS)))
	@sed 's/^/model: /' $^
	@echo "model: $(words $(MODEL_RUNS)) runs as expected"

# Install the model checker when it is missing
model-tools:
	@if ! command -v rumur >/dev/null 2>&1; then \
	  echo "model: installing rumur"; \
	  apt-get update -q && apt-get install -y -q rumur; \
	fi
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not available"; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout is not available"; exit 1; }

# The recipe shell stops at the first failing command, so the verifier's
# status is caught with || before it is judged.
$(MODEL_BUILD)/%.result: $(MODEL_DIR)/link_protocol.m $(MODEL_DIR)/window_pipeline.m $(MODEL_DIR)/model.mk | model-tools
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	@echo "model: $* (expect $($*.expect))"
	@sed -e '' $($*.edits) $(MODEL_DIR)/$($*.source).m > $(MODEL_BUILD)/$*.m
	@if [ -n "$(strip $($*.edits))" ] && cmp -s $(MODEL_DIR)/$($*.source).m $(MODEL_BUILD)/$*.m; then \
	  echo "model: $* FAIL, its edits changed nothing"; exit 1; \
	fi
	@rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m > $(MODEL_BUILD)/$*.rumur.log
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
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
