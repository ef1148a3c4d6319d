-- Transmit window pipeline, cycle level

const
  WINDOW_DEPTH : 3;
  ACKID_MODULUS : 4;

  -- Stamp values never steer the tables, so progress is proved with the
  -- stamp clock stopped and the stamp checks are run with it going.
  STAMP_CLOCK : true;
  CHECK_PROGRESS : false;

  -- Rule switches. The shipped values are the specification, and make model
  -- flips each one to show the counterexample it guards against.
  CANCEL_ON_STOP : true;
  ACK_HOLDS_TIMEOUT : true;
  RESTAMP_HOLDS_TIMEOUT : true;
  DROP_STALE_ACK : true;

type
  ackid_t : 0..ACKID_MODULUS-1;
  desc_t : 0..WINDOW_DEPTH-1;
  count_t : 0..WINDOW_DEPTH;
  prio_t : 0..1;
  stamp_t : 0..1;

  desc_state_t : enum { FREE, UNSENT, SENT };

  descriptor_t : record
    state : desc_state_t;
    prio : prio_t;
    stamp : stamp_t;
    age : desc_t;
  end;

  stage_t : record
    valid : boolean;
    stomp : boolean;
    desc : desc_t;
    ackid : ackid_t;
  end;

  pending_t : record
    valid : boolean;
    ackid : ackid_t;
  end;

  output_t : enum { OUT_NORMAL, OUT_RETRY_STOPPED, OUT_ERROR_STOPPED, OUT_ERROR_WAIT };
  partner_t : enum { PARTNER_NORMAL, PARTNER_RETRY_STOPPED, PARTNER_ERROR_STOPPED };

  -- Partner symbols: slot 0 may carry an acknowledgement, slot 1 the rest
  ack_choice_t : 0..WINDOW_DEPTH;
  symbol_t : enum { NO_SYMBOL, RETRY, REPEATED_RETRY, NOT_ACCEPTED, LINK_RESPONSE };
  verdict_t : enum { ACCEPT, REFUSE_RETRY, REFUSE_ERROR };

  event_t : enum {
    EVENT_NONE, EVENT_LINK_RESPONSE, EVENT_RETRY, EVENT_ACK,
    EVENT_SEND, EVENT_ASSEMBLY, EVENT_RESTAMP
  };

var
  -- tables
  desc : array [desc_t] of descriptor_t;
  ackid_map : array [ackid_t] of desc_t;

  -- window registers
  next_ackid : ackid_t;
  oldest_ackid : ackid_t;
  outstanding : count_t;
  timer_valid : boolean;
  timer_stamp : stamp_t;
  timer_expired : boolean;
  restamp_pending : boolean;
  now : stamp_t;

  -- event registers
  ack_pending : pending_t;
  retry_pending : pending_t;
  link_response_pending : pending_t;
  assembly_pending : boolean;
  assembly_prio : prio_t;

  -- link-maintenance controller
  output_state : output_t;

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

function count_in(state : desc_state_t) : count_t;
var total : count_t;
begin
  total := 0;
  for d : desc_t do
    if desc[d].state = state then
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

procedure free_descriptor(d : desc_t);
begin
  for e : desc_t do
    if desc[e].state != FREE & desc[e].age > desc[d].age then
      desc[e].age := desc[e].age - 1;
    end;
  end;
  undefine desc[d];
  desc[d].state := FREE;
end;

-- Select the highest priority, then the oldest assembly
function send_choice() : desc_t;
var best : desc_t;
var found : boolean;
begin
  found := false;
  undefine best;
  for d : desc_t do
    if desc[d].state = UNSENT then
      if !found then
        best := d;
        found := true;
      elsif desc[d].prio > desc[best].prio
            | (desc[d].prio = desc[best].prio & desc[d].age < desc[best].age) then
        best := d;
      end;
    end;
  end;
  return best;
end;

function free_choice() : desc_t;
var choice : desc_t;
begin
  undefine choice;
  for d : desc_t do
    if desc[d].state = FREE & isundefined(choice) then
      choice := d;
    end;
  end;
  return choice;
end;

-- Keep room for one priority-1 packet
function admissible(prio : prio_t) : boolean;
begin
  return count_in(FREE) >= 2 - prio;
end;

-- Apply table events
procedure release_through(ackid : ackid_t);
var count : count_t;
begin
  count := offset(oldest_ackid, ackid) + 1;
  assert offset(oldest_ackid, ackid) < offset(oldest_ackid, partner_expected)
    "descriptor released before the partner accepted its packet";
  for i : desc_t do
    if i < count then
      free_descriptor(ackid_map[ackid_add(oldest_ackid, i)]);
      undefine ackid_map[ackid_add(oldest_ackid, i)];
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

procedure rewind_to(ackid : ackid_t);
var keep : count_t;
begin
  keep := offset(oldest_ackid, ackid);
  for i : desc_t do
    if i >= keep & i < outstanding then
      desc[ackid_map[ackid_add(oldest_ackid, i)]].state := UNSENT;
      undefine desc[ackid_map[ackid_add(oldest_ackid, i)]].stamp;
      undefine ackid_map[ackid_add(oldest_ackid, i)];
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

function send_ready() : boolean;
begin
  return output_state = OUT_NORMAL & !retry_pending.valid & !link_response_pending.valid
         & count_in(UNSENT) > 0 & !selected.valid;
end;

function choose_event() : event_t;
begin
  if link_response_pending.valid then
    return EVENT_LINK_RESPONSE;
  elsif retry_pending.valid then
    return EVENT_RETRY;
  elsif ack_pending.valid then
    return EVENT_ACK;
  elsif send_ready() then
    return EVENT_SEND;
  elsif assembly_pending & admissible(assembly_prio) then
    return EVENT_ASSEMBLY;
  elsif restamp_pending then
    return EVENT_RESTAMP;
  else
    return EVENT_NONE;
  end;
end;

-- Environment limits per cycle. The partner acknowledges in order and may
-- skip some acknowledgements, as when they are lost.
function ack_possible(choice : ack_choice_t) : boolean;
begin
  return choice = 0 | choice <= offset(partner_acked, partner_expected);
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
    return not_accepted_due | partner_state != PARTNER_ERROR_STOPPED;
  case LINK_RESPONSE:
    return link_response_due & !retry_due & !not_accepted_due;
  end;
end;

procedure cycle(ack_choice : ack_choice_t; symbol : symbol_t; verdict : verdict_t);
var timeout : boolean;
var event : event_t;
var cancel : boolean;
var ack_arrives : boolean;
var arriving_ackid : ackid_t;
var next_output : output_t;
var choice : desc_t;
begin
  undefine arriving_ackid;
  ack_arrives := ack_choice > 0;
  if ack_arrives then
    arriving_ackid := ackid_add(partner_acked, ack_choice - 1);
  end;

  -- Take the timer's expiry unless an acknowledgement or a restamp holds it
  timeout := timer_expired & output_state = OUT_NORMAL & timer_valid
             & (!ACK_HOLDS_TIMEOUT | (!ack_pending.valid & !ack_arrives))
             & (!RESTAMP_HOLDS_TIMEOUT | !restamp_pending);
  timer_expired := false;
  if timeout then
    assert !ack_pending.valid & !ack_arrives "timeout taken for a packet whose packet-accepted had arrived";
    assert desc[ackid_map[oldest_ackid]].state = SENT & timer_stamp = desc[ackid_map[oldest_ackid]].stamp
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
      case REFUSE_RETRY:
        partner_state := PARTNER_RETRY_STOPPED;
        retry_due := true;
      case REFUSE_ERROR:
        partner_state := PARTNER_ERROR_STOPPED;
        not_accepted_due := true;
      end;
    end;
  end;

  -- Serve one table event
  next_output := output_state;
  event := choose_event();
  switch event
  case EVENT_LINK_RESPONSE:
    if link_response_pending.ackid != oldest_ackid then
      release_through((link_response_pending.ackid + ACKID_MODULUS - 1) % ACKID_MODULUS);
    end;
    rewind_to(link_response_pending.ackid);
    link_response_pending.valid := false;
    undefine link_response_pending.ackid;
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
    choice := send_choice();
    desc[choice].state := SENT;
    desc[choice].stamp := now;
    ackid_map[next_ackid] := choice;
    if outstanding = 0 then
      timer_valid := true;
      timer_stamp := now;
    end;
    outstanding := outstanding + 1;
  case EVENT_ASSEMBLY:
    choice := free_choice();
    desc[choice].age := WINDOW_DEPTH - count_in(FREE);
    desc[choice].state := UNSENT;
    desc[choice].prio := assembly_prio;
    assembly_pending := false;
    undefine assembly_prio;
  case EVENT_RESTAMP:
    timer_stamp := desc[ackid_map[oldest_ackid]].stamp;
    restamp_pending := false;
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
    assert next_output = OUT_ERROR_WAIT "link-response without a link-request";
    link_response_pending.valid := true;
    link_response_pending.ackid := partner_expected;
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

  -- Move the transmitter pipeline. Whatever is in flight when the output
  -- stops is cancelled, because a selection could otherwise reach the line
  -- after the link-request. Cancelling only in the rewind cycle is too late.
  if CANCEL_ON_STOP then
    cancel := next_output != OUT_NORMAL;
  else
    cancel := event = EVENT_RETRY | event = EVENT_LINK_RESPONSE;
  end;
  if first.valid & cancel then
    last := first;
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
    selected.desc := choice;
    selected.ackid := next_ackid;
    next_ackid := ackid_add(next_ackid, 1);
  else
    clear_stage(selected);
  end;
  output_state := next_output;

  if STAMP_CLOCK then
    now := 1 - now;
  end;
end;

startstate
begin
  for d : desc_t do
    undefine desc[d];
    desc[d].state := FREE;
  end;
  undefine ackid_map;
  next_ackid := 0;
  oldest_ackid := 0;
  outstanding := 0;
  timer_valid := false;
  undefine timer_stamp;
  timer_expired := false;
  restamp_pending := false;
  now := 0;

  undefine ack_pending;
  ack_pending.valid := false;
  undefine retry_pending;
  retry_pending.valid := false;
  undefine link_response_pending;
  link_response_pending.valid := false;
  assembly_pending := false;
  undefine assembly_prio;

  output_state := OUT_NORMAL;
  clear_stage(selected);
  clear_stage(first);
  clear_stage(last);

  partner_state := PARTNER_NORMAL;
  partner_expected := 0;
  partner_acked := 0;
  retry_due := false;
  not_accepted_due := false;
  link_response_due := false;
end;

-- The assembler's request and the timer comparator's output are registers,
-- so they are set between cycles and taken in the next one.
ruleset prio : prio_t do
  rule "assembler offers a packet"
    !assembly_pending
  ==>
  begin
    assembly_pending := true;
    assembly_prio := prio;
  end;
end;

rule "timer expires"
  !timer_expired & timer_valid & output_state = OUT_NORMAL
==>
begin
  timer_expired := true;
end;

ruleset ack_choice : ack_choice_t; symbol : symbol_t; verdict : verdict_t do
  rule "cycle"
    (verdict = ACCEPT | (last.valid & !last.stomp & partner_state = PARTNER_NORMAL))
    & ack_possible(ack_choice) & symbol_possible(symbol)
  ==>
  begin
    cycle(ack_choice, symbol, verdict);
  end;
end;

-- Check ownership, data, order and progress
invariant "no ackID maps to two descriptors"
  forall i : desc_t do forall j : desc_t do
    (i < outstanding & j < outstanding & i != j)
    -> ackid_map[ackid_add(oldest_ackid, i)] != ackid_map[ackid_add(oldest_ackid, j)]
  end end;

invariant "every sent descriptor holds one outstanding ackID"
  count_in(SENT) = outstanding
  & forall i : desc_t do
      i < outstanding -> desc[ackid_map[ackid_add(oldest_ackid, i)]].state = SENT
    end
  & offset(oldest_ackid, next_ackid) = outstanding;

invariant "only sent descriptors are in the transmitter"
  (selected.valid
   -> desc[selected.desc].state = SENT & is_outstanding(selected.ackid)
      & ackid_map[selected.ackid] = selected.desc)
  & (first.valid
     -> desc[first.desc].state = SENT & is_outstanding(first.ackid)
        & ackid_map[first.ackid] = first.desc)
  & (last.valid & !last.stomp
     -> desc[last.desc].state = SENT & is_outstanding(last.ackid)
        & ackid_map[last.ackid] = last.desc);

invariant "each priority sent in assembly order"
  forall i : desc_t do forall j : desc_t do
    (i < j & j < outstanding
     & desc[ackid_map[ackid_add(oldest_ackid, i)]].prio = desc[ackid_map[ackid_add(oldest_ackid, j)]].prio)
    -> desc[ackid_map[ackid_add(oldest_ackid, i)]].age < desc[ackid_map[ackid_add(oldest_ackid, j)]].age
  end end
  & forall s : desc_t do forall u : desc_t do
      (desc[s].state = SENT & desc[u].state = UNSENT & desc[s].prio = desc[u].prio)
      -> desc[s].age < desc[u].age
    end end;

invariant "timer holds the oldest outstanding stamp"
  (outstanding > 0 -> timer_valid)
  & (timer_valid -> outstanding > 0)
  & (timer_valid & !restamp_pending
     -> timer_stamp = desc[ackid_map[oldest_ackid]].stamp);

invariant "partner never ahead of the window"
  offset(oldest_ackid, partner_expected) <= outstanding;

liveness "window drains"
  !CHECK_PROGRESS |
  outstanding = 0 & count_in(UNSENT) = 0 & !assembly_pending
  & output_state = OUT_NORMAL & !selected.valid & !first.valid & !last.valid;
