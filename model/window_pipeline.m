-- Transmit window pipeline, cycle level

const
  WINDOW_DEPTH : 3;
  SLOTS : 3;
  ACKID_MODULUS : 4;

  -- Fabric credits a priority may hold, and the fewest cycles from one grant
  -- to the next
  CREDITS : 2;
  GRANT_INTERVAL : 3;

  -- Stamp values never steer the tables, so progress is proved with the
  -- stamp clock stopped and the stamp checks are run with it going.
  STAMP_CLOCK : true;
  CHECK_PROGRESS : false;

  -- With a count above 0, the partner retries every priority-0 packet until
  -- it has accepted that many priority-1 packets.
  RESPONSES_NEEDED : 0;

  -- Timeouts and packet-not-accepted, with the recovery by link-request
  -- that follows them
  LINK_ERRORS : true;

  -- Times that pcs_link_up may fall, with the link-request and link-response
  -- that initialize the link again. Neither port is reset by it.
  LINK_DROPS : 0;

  -- The link-response at initialization releases the packets before its
  -- ackID when that ackID lies in the window (release 1.3). Set to false
  -- for release 1.2, which numbers every packet again from the ackID.
  INITIAL_RESPONSE_RELEASES : true;

  -- HOLD_INIT may hold the initialization's link-request after a drop for
  -- as many cycles as the checker chooses (release 1.5).
  HOLD_INIT_STEPS : true;

  -- Rule switches. The shipped values are the specification, and make model
  -- flips each one to show the counterexample it guards against.
  CANCEL_ON_STOP : true;
  ACK_HOLDS_TIMEOUT : true;
  RESTAMP_HOLDS_TIMEOUT : true;
  DROP_STALE_ACK : true;
  SELECTION_MOVES_IN_COMPACTION : true;
  CREDIT_RETURNS : true;

  -- Either of these keeps a slot for priority 1, and make model turns off
  -- both to show the hang. The shipped design has both.
  RESERVATION : true;
  GRANT_HIGHEST_FIRST : true;

  -- Set to false for the earlier rule, in which a compaction drops the
  -- selection. It is slower but also safe, and make model keeps it passing.
  COMPACTION_KEEPS_SELECTION : true;

type
  ackid_t : 0..ACKID_MODULUS-1;
  entry_t : 0..WINDOW_DEPTH-1;
  count_t : 0..WINDOW_DEPTH;
  slot_count_t : 0..SLOTS;
  prio_t : 0..1;
  stamp_t : 0..1;
  need_t : 0..RESPONSES_NEEDED;
  credit_t : 0..CREDITS;
  wait_t : 0..GRANT_INTERVAL-1;
  drop_t : 0..LINK_DROPS;

  -- Slot numbers are only compared, so the checker folds states that differ
  -- only in them.
  slot_t : scalarset(SLOTS);

  entry_state_t : enum { FREE, UNSENT, SENT };

  -- The arrival field is not in the hardware. It is the entry's rank among
  -- the unreleased entries in arrival order, kept only to check the order
  -- that the positions carry.
  descriptor_t : record
    state : entry_state_t;
    prio : prio_t;
    slot : slot_t;
    ackid : ackid_t;
    stamp : stamp_t;
    arrival : entry_t;
  end;

  stage_t : record
    valid : boolean;
    stomp : boolean;
    slot : slot_t;
    ackid : ackid_t;
    prio : prio_t;
  end;

  pending_t : record
    valid : boolean;
    ackid : ackid_t;
  end;

  slot_return_t : record
    valid : boolean;
    slot : slot_t;
  end;

  output_t : enum {
    OUT_NORMAL, OUT_RETRY_STOPPED, OUT_ERROR_STOPPED, OUT_ERROR_WAIT,
    OUT_INITIAL, OUT_INITIAL_WAIT
  };
  partner_t : enum { PARTNER_NORMAL, PARTNER_RETRY_STOPPED, PARTNER_ERROR_STOPPED };

  -- Partner symbols: slot 0 may carry an acknowledgement, slot 1 the rest
  ack_choice_t : 0..WINDOW_DEPTH;
  symbol_t : enum { NO_SYMBOL, RETRY, REPEATED_RETRY, NOT_ACCEPTED, LINK_RESPONSE };
  verdict_t : enum { ACCEPT, REFUSE_RETRY, REFUSE_ERROR };

  event_t : enum {
    EVENT_NONE, EVENT_LINK_RESPONSE, EVENT_INITIAL, EVENT_RETRY, EVENT_ACK,
    EVENT_SEND, EVENT_ASSEMBLY, EVENT_RESTAMP, EVENT_COMPACTION
  };

var
  -- descriptor table, in arrival order from entry 0
  desc : array [entry_t] of descriptor_t;
  entries : count_t;

  -- window registers
  next_ackid : ackid_t;
  oldest_ackid : ackid_t;
  outstanding : count_t;
  timer_valid : boolean;
  timer_stamp : stamp_t;
  timer_expired : boolean;
  restamp_pending : boolean;
  now : stamp_t;
  choice_valid : boolean;
  choice : entry_t;
  slot_return : slot_return_t;

  -- event registers
  ack_pending : pending_t;
  retry_pending : pending_t;
  link_response_pending : pending_t;
  initial_pending : pending_t;
  assembly_pending : boolean;
  assembly_prio : prio_t;
  assembly_slot : slot_t;

  -- assembler slot map and credits
  slot_free : array [slot_t] of boolean;
  free_count : slot_count_t;
  credits : array [prio_t] of credit_t;
  grant_wait : wait_t;

  -- link-maintenance controller
  output_state : output_t;
  drops_left : drop_t;
  held : boolean;

  -- transmitter: selected, first symbol, last symbol
  selected : stage_t;
  first : stage_t;
  last : stage_t;

  -- partner
  partner_state : partner_t;
  partner_expected : ackid_t;
  partner_acked : ackid_t;
  retry_due : boolean;
  not_accepted_due : boolean;
  link_response_due : boolean;
  responses_taken : need_t;

function offset(base : ackid_t; ackid : ackid_t) : ackid_t;
begin
  return (ackid + ACKID_MODULUS - base) % ACKID_MODULUS;
end;

function ackid_add(base : ackid_t; count : count_t) : ackid_t;
begin
  return (base + count) % ACKID_MODULUS;
end;

function is_outstanding(ackid : ackid_t) : boolean;
begin
  return offset(oldest_ackid, ackid) < outstanding;
end;

function count_in(state : entry_state_t) : count_t;
var total : count_t;
begin
  total := 0;
  for e : entry_t do
    if e < entries & desc[e].state = state then
      total := total + 1;
    end;
  end;
  return total;
end;

function has_hole() : boolean;
begin
  return count_in(FREE) > 0;
end;

function holds(e : entry_t; ackid : ackid_t) : boolean;
begin
  return desc[e].state = SENT & desc[e].ackid = ackid;
end;

function holder(ackid : ackid_t) : entry_t;
var found : entry_t;
begin
  undefine found;
  for e : entry_t do
    if holds(e, ackid) then
      found := e;
    end;
  end;
  return found;
end;

function slots_held() : 0..WINDOW_DEPTH+2;
var total : 0..WINDOW_DEPTH+2;
begin
  total := entries;
  if slot_return.valid then
    total := total + 1;
  end;
  if assembly_pending then
    total := total + 1;
  end;
  return total;
end;

function reserved() : 0..2*CREDITS;
begin
  return credits[0] + credits[1];
end;

-- Slots and credits that priority 0 holds
function priority_0_share() : 0..SLOTS+CREDITS;
var total : 0..SLOTS+CREDITS;
begin
  total := credits[0];
  for e : entry_t do
    if e < entries & desc[e].state != FREE & desc[e].prio = 0 then
      total := total + 1;
    end;
  end;
  if assembly_pending & assembly_prio = 0 then
    total := total + 1;
  end;
  return total;
end;

-- A grant leaves one unreserved free slot for each higher priority that has
-- no credit
function grant_allowed(p : prio_t) : boolean;
var keep : 0..1;
begin
  keep := 0;
  if RESERVATION & p = 0 & credits[1] = 0 then
    keep := 1;
  end;
  return credits[p] < CREDITS & free_count >= reserved() + 1 + keep;
end;

function slots_in_map() : slot_count_t;
var total : slot_count_t;
begin
  total := 0;
  for s : slot_t do
    if slot_free[s] then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
  stage.stomp := false;
end;

-- Mark a descriptor free in place. It keeps its slot until compaction.
procedure release_entry(e : entry_t);
begin
  for f : entry_t do
    if desc[f].state != FREE & desc[f].arrival > desc[e].arrival then
      desc[f].arrival := desc[f].arrival - 1;
    end;
  end;
  desc[e].state := FREE;
  undefine desc[e].prio;
  undefine desc[e].ackid;
  undefine desc[e].stamp;
  undefine desc[e].arrival;
end;

-- Find the first free entry in use
function first_hole() : entry_t;
var hole : entry_t;
var found : boolean;
begin
  found := false;
  undefine hole;
  for e : entry_t do
    if !found & e < entries & desc[e].state = FREE then
      hole := e;
      found := true;
    end;
  end;
  return hole;
end;

-- Remove the first free entry and hand its slot back
procedure compact();
var hole : entry_t;
begin
  hole := first_hole();
  slot_return.valid := true;
  slot_return.slot := desc[hole].slot;
  for e : entry_t do
    if e >= hole & e < WINDOW_DEPTH - 1 then
      desc[e] := desc[e + 1];
    end;
  end;
  undefine desc[WINDOW_DEPTH - 1];
  desc[WINDOW_DEPTH - 1].state := FREE;
  entries := entries - 1;
end;

-- Select the highest priority, then the lowest entry
function send_choice() : entry_t;
var best : entry_t;
var found : boolean;
begin
  found := false;
  undefine best;
  for e : entry_t do
    if desc[e].state = UNSENT then
      if !found then
        best := e;
        found := true;
      elsif desc[e].prio > desc[best].prio then
        best := e;
      end;
    end;
  end;
  return best;
end;

-- Apply table events
procedure release_through(ackid : ackid_t);
var count : count_t;
begin
  count := offset(oldest_ackid, ackid) + 1;
  assert offset(oldest_ackid, ackid) < offset(oldest_ackid, partner_expected)
    "descriptor released before the partner accepted its packet";
  for e : entry_t do
    if desc[e].state = SENT then
      if offset(oldest_ackid, desc[e].ackid) < count then
        release_entry(e);
      end;
    end;
  end;
  oldest_ackid := ackid_add(ackid, 1);
  outstanding := outstanding - count;
  if outstanding = 0 then
    timer_valid := false;
    undefine timer_stamp;
    restamp_pending := false;
  else
    restamp_pending := true;
  end;
end;

-- A packet that the partner accepted must never be sent again
procedure make_unsent(e : entry_t);
begin
  assert offset(oldest_ackid, desc[e].ackid) >= offset(oldest_ackid, partner_expected)
    "packet made unsent after the partner accepted it";
  desc[e].state := UNSENT;
end;

procedure rewind_to(ackid : ackid_t);
var keep : count_t;
begin
  keep := offset(oldest_ackid, ackid);
  for e : entry_t do
    if desc[e].state = SENT then
      if offset(oldest_ackid, desc[e].ackid) >= keep then
        make_unsent(e);
        undefine desc[e].ackid;
        undefine desc[e].stamp;
      end;
    end;
  end;
  outstanding := keep;
  next_ackid := ackid;
  if keep = 0 then
    timer_valid := false;
    undefine timer_stamp;
    restamp_pending := false;
  end;
end;

-- Number every packet again from an ackID outside the window
procedure renumber_all(ackid : ackid_t);
begin
  for e : entry_t do
    if desc[e].state = SENT then
      make_unsent(e);
      undefine desc[e].ackid;
      undefine desc[e].stamp;
    end;
  end;
  oldest_ackid := ackid;
  next_ackid := ackid;
  outstanding := 0;
  timer_valid := false;
  undefine timer_stamp;
  restamp_pending := false;
end;

function send_ready() : boolean;
begin
  return output_state = OUT_NORMAL & !retry_pending.valid & !link_response_pending.valid
         & !initial_pending.valid & choice_valid & !selected.valid;
end;

function choose_event() : event_t;
begin
  if link_response_pending.valid then
    return EVENT_LINK_RESPONSE;
  elsif initial_pending.valid then
    return EVENT_INITIAL;
  elsif retry_pending.valid then
    return EVENT_RETRY;
  elsif ack_pending.valid then
    return EVENT_ACK;
  elsif send_ready() then
    return EVENT_SEND;
  elsif assembly_pending then
    return EVENT_ASSEMBLY;
  elsif restamp_pending then
    return EVENT_RESTAMP;
  elsif has_hole() then
    return EVENT_COMPACTION;
  else
    return EVENT_NONE;
  end;
end;

-- Environment limits per cycle. The partner acknowledges in order and may
-- skip some acknowledgements, as when they are lost. Without link errors it
-- sends the last one before a packet-retry, because only a timeout could
-- release those packets otherwise.
function ack_possible(ack : ack_choice_t) : boolean;
begin
  return ack = 0 | ack <= offset(partner_acked, partner_expected);
end;

function symbol_possible(symbol : symbol_t) : boolean;
begin
  switch symbol
  case NO_SYMBOL:
    return true;
  case RETRY:
    return retry_due;
  case REPEATED_RETRY:
    return partner_state = PARTNER_RETRY_STOPPED & !retry_due & output_state = OUT_RETRY_STOPPED;
  case NOT_ACCEPTED:
    return LINK_ERRORS & (not_accepted_due | partner_state != PARTNER_ERROR_STOPPED);
  case LINK_RESPONSE:
    return link_response_due & !retry_due & !not_accepted_due;
  end;
end;

function verdict_possible(verdict : verdict_t) : boolean;
begin
  if !(last.valid & !last.stomp & partner_state = PARTNER_NORMAL) then
    return verdict = ACCEPT;
  elsif last.prio = 0 & responses_taken < RESPONSES_NEEDED then
    return verdict = REFUSE_RETRY;
  else
    return LINK_ERRORS | verdict != REFUSE_ERROR;
  end;
end;

procedure cycle(ack_choice : ack_choice_t; symbol : symbol_t; verdict : verdict_t);
var timeout : boolean;
var event : event_t;
var cancel : boolean;
var ack_arrives : boolean;
var arriving_ackid : ackid_t;
var next_output : output_t;
var next_choice : entry_t;
var any_unsent : boolean;
var hole : entry_t;
var grant : boolean;
var grant_prio : prio_t;
begin
  undefine arriving_ackid;
  ack_arrives := ack_choice > 0;
  if ack_arrives then
    arriving_ackid := ackid_add(partner_acked, ack_choice - 1);
  end;

  -- Choose a credit to grant, highest priority first
  grant := false;
  undefine grant_prio;
  if grant_wait = 0 then
    for p : prio_t do
      if grant_allowed(p) & (GRANT_HIGHEST_FIRST | !grant) then
        grant := true;
        grant_prio := p;
      end;
    end;
  end;

  -- Return the slot that the last compaction removed
  if slot_return.valid then
    slot_free[slot_return.slot] := true;
    free_count := free_count + 1;
    slot_return.valid := false;
    undefine slot_return.slot;
  end;

  -- Take the timer's expiry unless an acknowledgement or a restamp holds it
  timeout := timer_expired & output_state = OUT_NORMAL & timer_valid
             & (!ACK_HOLDS_TIMEOUT | (!ack_pending.valid & !ack_arrives))
             & (!RESTAMP_HOLDS_TIMEOUT | !restamp_pending);
  timer_expired := false;
  if timeout then
    assert !ack_pending.valid & !ack_arrives "timeout taken for a packet whose packet-accepted had arrived";
    assert exists e : entry_t do holds(e, oldest_ackid) & desc[e].stamp = timer_stamp end
      "timeout compared a stamp other than the oldest outstanding one";
  end;

  -- Take the last symbol of a packet at the partner
  if last.valid & partner_state = PARTNER_NORMAL then
    if last.stomp then
      partner_state := PARTNER_RETRY_STOPPED;
      retry_due := true;
    else
      assert last.ackid = partner_expected "packet reached the partner out of ackID order";
      switch verdict
      case ACCEPT:
        partner_expected := ackid_add(partner_expected, 1);
        if last.prio = 1 & responses_taken < RESPONSES_NEEDED then
          responses_taken := responses_taken + 1;
        end;
      case REFUSE_RETRY:
        partner_state := PARTNER_RETRY_STOPPED;
        retry_due := true;
      case REFUSE_ERROR:
        partner_state := PARTNER_ERROR_STOPPED;
        not_accepted_due := true;
      end;
    end;
  end;

  -- Select from the table as it stands before this cycle's event
  any_unsent := count_in(UNSENT) > 0;
  undefine next_choice;
  if any_unsent then
    next_choice := send_choice();
  end;
  undefine hole;
  if has_hole() then
    hole := first_hole();
  end;

  -- Serve one table event
  next_output := output_state;
  event := choose_event();
  assert !held | event = EVENT_ASSEMBLY | event = EVENT_RESTAMP | event = EVENT_COMPACTION
         | event = EVENT_NONE "window event while the initialization is held";
  switch event
  case EVENT_LINK_RESPONSE:
    if link_response_pending.ackid != oldest_ackid then
      release_through((link_response_pending.ackid + ACKID_MODULUS - 1) % ACKID_MODULUS);
    end;
    rewind_to(link_response_pending.ackid);
    link_response_pending.valid := false;
    undefine link_response_pending.ackid;
    next_output := OUT_NORMAL;
  case EVENT_INITIAL:
    if INITIAL_RESPONSE_RELEASES & offset(oldest_ackid, initial_pending.ackid) <= outstanding then
      if initial_pending.ackid != oldest_ackid then
        release_through((initial_pending.ackid + ACKID_MODULUS - 1) % ACKID_MODULUS);
      end;
      rewind_to(initial_pending.ackid);
    else
      renumber_all(initial_pending.ackid);
    end;
    initial_pending.valid := false;
    undefine initial_pending.ackid;
    next_output := OUT_NORMAL;
  case EVENT_RETRY:
    rewind_to(retry_pending.ackid);
    retry_pending.valid := false;
    undefine retry_pending.ackid;
  case EVENT_ACK:
    if is_outstanding(ack_pending.ackid) then
      release_through(ack_pending.ackid);
    elsif !DROP_STALE_ACK then
      error "pending packet-accepted no longer outstanding";
    end;
    ack_pending.valid := false;
    undefine ack_pending.ackid;
  case EVENT_SEND:
    assert desc[choice].state = UNSENT & choice = send_choice()
      "send from a selection that the table no longer gives";
    desc[choice].state := SENT;
    desc[choice].ackid := next_ackid;
    desc[choice].stamp := now;
    if outstanding = 0 then
      timer_valid := true;
      timer_stamp := now;
    end;
    outstanding := outstanding + 1;
  case EVENT_ASSEMBLY:
    assert entries < WINDOW_DEPTH "no descriptor entry for a packet that holds a slot";
    desc[entries].state := UNSENT;
    desc[entries].prio := assembly_prio;
    desc[entries].slot := assembly_slot;
    desc[entries].arrival := count_in(UNSENT) + count_in(SENT);
    entries := entries + 1;
    assembly_pending := false;
    undefine assembly_prio;
    undefine assembly_slot;
  case EVENT_RESTAMP:
    timer_stamp := desc[holder(oldest_ackid)].stamp;
    restamp_pending := false;
  case EVENT_COMPACTION:
    compact();
  case EVENT_NONE:
  end;

  -- Latch arriving symbols and move the output state
  if ack_arrives then
    assert is_outstanding(arriving_ackid) "packet-accepted for an ackID that is not outstanding";
    if ack_pending.valid then
      if offset(oldest_ackid, arriving_ackid) > offset(oldest_ackid, ack_pending.ackid) then
        ack_pending.ackid := arriving_ackid;
      end;
    else
      ack_pending.valid := true;
      ack_pending.ackid := arriving_ackid;
    end;
    partner_acked := ackid_add(arriving_ackid, 1);
  end;

  switch symbol
  case RETRY:
    if next_output = OUT_NORMAL then
      assert is_outstanding(partner_expected) "packet-retry for an ackID that is not outstanding";
      next_output := OUT_RETRY_STOPPED;
      retry_pending.valid := true;
      retry_pending.ackid := partner_expected;
    end;
    retry_due := false;
    partner_acked := partner_expected;
  case REPEATED_RETRY:
    -- ignored while retry-stopped
  case NOT_ACCEPTED:
    if next_output = OUT_NORMAL | next_output = OUT_RETRY_STOPPED then
      next_output := OUT_ERROR_STOPPED;
    end;
    partner_state := PARTNER_ERROR_STOPPED;
    not_accepted_due := false;
    partner_acked := partner_expected;
  case LINK_RESPONSE:
    if next_output = OUT_INITIAL_WAIT then
      initial_pending.valid := true;
      initial_pending.ackid := partner_expected;
    else
      assert next_output = OUT_ERROR_WAIT "link-response without a link-request";
      link_response_pending.valid := true;
      link_response_pending.ackid := partner_expected;
    end;
    link_response_due := false;
    partner_state := PARTNER_NORMAL;
    partner_acked := partner_expected;
  case NO_SYMBOL:
  end;

  if timeout & next_output = OUT_NORMAL then
    next_output := OUT_ERROR_STOPPED;
  end;

  -- Send restart-from-retry or link-request once the line is clear
  if output_state = OUT_RETRY_STOPPED & next_output = OUT_RETRY_STOPPED
     & !retry_pending.valid & event != EVENT_RETRY & !first.valid & !last.valid then
    next_output := OUT_NORMAL;
    if partner_state = PARTNER_RETRY_STOPPED then
      partner_state := PARTNER_NORMAL;
    end;
  end;
  if output_state = OUT_ERROR_STOPPED & next_output = OUT_ERROR_STOPPED
     & !first.valid & !last.valid then
    next_output := OUT_ERROR_WAIT;
    link_response_due := true;
  end;
  if output_state = OUT_INITIAL & next_output = OUT_INITIAL & !held then
    next_output := OUT_INITIAL_WAIT;
    link_response_due := true;
  end;

  -- Move the transmitter pipeline. Whatever is in flight when the output
  -- stops is cancelled, because a selection could otherwise reach the line
  -- after the link-request. Cancelling only in the rewind cycle is too late.
  if CANCEL_ON_STOP then
    cancel := next_output != OUT_NORMAL;
  else
    cancel := event = EVENT_RETRY | event = EVENT_LINK_RESPONSE;
  end;
  if first.valid & cancel then
    clear_stage(last);
    last.valid := true;
    last.stomp := true;
  else
    last := first;
  end;
  if selected.valid & !cancel then
    first := selected;
  else
    clear_stage(first);
  end;
  if event = EVENT_SEND then
    selected.valid := true;
    selected.stomp := false;
    selected.slot := desc[choice].slot;
    selected.ackid := next_ackid;
    selected.prio := desc[choice].prio;
    next_ackid := ackid_add(next_ackid, 1);
  else
    clear_stage(selected);
  end;
  output_state := next_output;

  -- Keep the selection after a cycle without a table event or with a
  -- compaction. The selection is made on the table before the compaction,
  -- so it moves down with its entry when that entry lies above the hole.
  if (event = EVENT_NONE | (event = EVENT_COMPACTION & COMPACTION_KEEPS_SELECTION)) & any_unsent then
    choice_valid := true;
    choice := next_choice;
    if event = EVENT_COMPACTION & SELECTION_MOVES_IN_COMPACTION & next_choice > hole then
      choice := next_choice - 1;
    end;
  else
    choice_valid := false;
    undefine choice;
  end;

  -- Grant the credit. The slots only grow during a cycle, so the choice
  -- made at its start still holds.
  if grant then
    credits[grant_prio] := credits[grant_prio] + 1;
    grant_wait := GRANT_INTERVAL - 1;
  elsif grant_wait > 0 then
    grant_wait := grant_wait - 1;
  end;

  if STAMP_CLOCK then
    now := 1 - now;
  end;
end;

startstate
begin
  for e : entry_t do
    undefine desc[e];
    desc[e].state := FREE;
  end;
  entries := 0;
  next_ackid := 0;
  oldest_ackid := 0;
  outstanding := 0;
  timer_valid := false;
  undefine timer_stamp;
  timer_expired := false;
  restamp_pending := false;
  now := 0;
  choice_valid := false;
  undefine choice;
  undefine slot_return;
  slot_return.valid := false;

  undefine ack_pending;
  ack_pending.valid := false;
  undefine retry_pending;
  retry_pending.valid := false;
  undefine link_response_pending;
  link_response_pending.valid := false;
  undefine initial_pending;
  initial_pending.valid := false;
  assembly_pending := false;
  undefine assembly_prio;
  undefine assembly_slot;

  for s : slot_t do
    slot_free[s] := true;
  end;
  free_count := SLOTS;
  for p : prio_t do
    credits[p] := 0;
  end;
  grant_wait := 0;

  output_state := OUT_NORMAL;
  drops_left := LINK_DROPS;
  held := false;
  clear_stage(selected);
  clear_stage(first);
  clear_stage(last);

  partner_state := PARTNER_NORMAL;
  partner_expected := 0;
  partner_acked := 0;
  retry_due := false;
  not_accepted_due := false;
  link_response_due := false;
  responses_taken := 0;
end;

-- The assembler's request and the timer comparator's output are registers,
-- so they are set between cycles and taken in the next one. A packet starts
-- only on a credit of its priority, takes a free slot when it is complete,
-- and its credit returns then.
ruleset prio : prio_t; s : slot_t do
  rule "assembler takes a packet"
    !assembly_pending & slot_free[s] & credits[prio] > 0
  ==>
  begin
    slot_free[s] := false;
    free_count := free_count - 1;
    if CREDIT_RETURNS then
      credits[prio] := credits[prio] - 1;
    end;
    assembly_pending := true;
    assembly_prio := prio;
    assembly_slot := s;
  end;
end;

-- A credited packet that breaks a length rule is dropped, and its credit
-- returns without a slot
ruleset prio : prio_t do
  rule "assembler drops a packet"
    credits[prio] > 0
  ==>
  begin
    credits[prio] := credits[prio] - 1;
  end;
end;

rule "timer expires"
  LINK_ERRORS & !timer_expired & timer_valid & output_state = OUT_NORMAL
==>
begin
  timer_expired := true;
end;

-- Drop the link between two cycles. The transmitter is cut, the symbols on
-- the lines and those waiting in the event registers are lost, and neither
-- port is reset: the window keeps its table and the partner its expected
-- ackID and input state. The link-request goes out in the next cycle.
rule "link drops"
  drops_left > 0
==>
begin
  drops_left := drops_left - 1;
  undefine ack_pending;
  ack_pending.valid := false;
  undefine retry_pending;
  retry_pending.valid := false;
  undefine link_response_pending;
  link_response_pending.valid := false;
  undefine initial_pending;
  initial_pending.valid := false;
  clear_stage(selected);
  clear_stage(first);
  clear_stage(last);
  timer_expired := false;
  output_state := OUT_INITIAL;
  held := HOLD_INIT_STEPS;

  partner_acked := partner_expected;
  retry_due := false;
  not_accepted_due := false;
  link_response_due := false;
end;

-- Clear HOLD_INIT, or write LINK_REQUEST, between two cycles
rule "hold released"
  held
==>
begin
  held := false;
end;

ruleset ack_choice : ack_choice_t; symbol : symbol_t; verdict : verdict_t do
  rule "cycle"
    verdict_possible(verdict) & ack_possible(ack_choice) & symbol_possible(symbol)
    & (LINK_ERRORS | symbol != RETRY | ack_choice = offset(partner_acked, partner_expected))
  ==>
  begin
    cycle(ack_choice, symbol, verdict);
  end;
end;

-- Check ownership, data, order and progress
-- The pair checks test the first entry before they loop over the second,
-- because the verifier checks every invariant on every successor it makes.
invariant "no ackID held by two descriptors"
  forall e : entry_t do
    desc[e].state = SENT
    -> forall f : entry_t do
         (e < f & desc[f].state = SENT) -> desc[e].ackid != desc[f].ackid
       end
  end;

invariant "every sent descriptor holds one outstanding ackID"
  count_in(SENT) = outstanding
  & forall e : entry_t do
      desc[e].state = SENT -> is_outstanding(desc[e].ackid)
    end
  & offset(oldest_ackid, next_ackid) = outstanding;

invariant "only sent descriptors are in the transmitter"
  (selected.valid
   -> is_outstanding(selected.ackid)
      & exists e : entry_t do holds(e, selected.ackid) & desc[e].slot = selected.slot end)
  & (first.valid
     -> is_outstanding(first.ackid)
        & exists e : entry_t do holds(e, first.ackid) & desc[e].slot = first.slot end)
  & (last.valid & !last.stomp
     -> is_outstanding(last.ackid)
        & exists e : entry_t do holds(e, last.ackid) & desc[e].slot = last.slot end);

invariant "entries stand in arrival order"
  forall e : entry_t do
    (e >= entries -> desc[e].state = FREE)
    & (desc[e].state != FREE
       -> forall f : entry_t do
            (e < f & desc[f].state != FREE) -> desc[e].arrival < desc[f].arrival
          end)
  end;

invariant "each priority sent in arrival order"
  forall e : entry_t do
    desc[e].state = SENT
    -> forall f : entry_t do
         (desc[f].state != FREE & desc[e].prio = desc[f].prio
          & (desc[f].state = UNSENT | offset(oldest_ackid, desc[e].ackid) < offset(oldest_ackid, desc[f].ackid)))
         -> desc[e].arrival < desc[f].arrival
       end
  end;

invariant "slot of a live descriptor is held by nothing else"
  forall e : entry_t do
    desc[e].state != FREE
    -> !slot_free[desc[e].slot]
       & !(slot_return.valid & slot_return.slot = desc[e].slot)
       & !(assembly_pending & assembly_slot = desc[e].slot)
       & forall f : entry_t do
           (f != e & f < entries) -> desc[f].slot != desc[e].slot
         end
  end;

invariant "no slot leaks"
  free_count = slots_in_map() & free_count + slots_held() = SLOTS;

invariant "credits held never exceed the free slots"
  reserved() <= free_count;

-- Priority 0 is granted a credit only while priority 1 holds all of its own
invariant "priority 0 leaves CREDITS slots to priority 1"
  !GRANT_HIGHEST_FIRST | priority_0_share() = 0 | priority_0_share() + CREDITS <= SLOTS;

invariant "timer holds the oldest outstanding stamp"
  (outstanding > 0 -> timer_valid)
  & (timer_valid -> outstanding > 0)
  & (timer_valid & !restamp_pending
     -> exists e : entry_t do holds(e, oldest_ackid) & desc[e].stamp = timer_stamp end);

invariant "partner never ahead of the window"
  offset(oldest_ackid, partner_expected) <= outstanding;

-- Priority 0 starves if the credits of an idle priority 1 can keep every
-- slot
liveness "window drains and priority 0 gets a credit"
  !CHECK_PROGRESS |
  outstanding = 0 & count_in(UNSENT) = 0 & !assembly_pending
  & output_state = OUT_NORMAL & !selected.valid & !first.valid & !last.valid
  & credits[0] > 0;
