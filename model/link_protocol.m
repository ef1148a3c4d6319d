-- Link protocol, message level

const
  ACKID_MODULUS : 3;
  WINDOW : 2;
  PACKETS : 3;
  REQUESTS : 2;
  CHANNEL_DEPTH : 3;

  -- Fabric credits a priority may hold. The window must exceed the credits
  -- of the higher priority, or its idle credits can keep every slot.
  CREDITS : 1;

  -- The waiting partner drains its request queue only after it has taken
  -- this many responses.
  RESPONSES_NEEDED : 1;

  -- Rule switches. The shipped values are the specification, and make model
  -- flips each one to show the counterexample it guards against.
  REPLAY_BY_PRIORITY : true;
  RESERVATION : true;
  FABRIC_PER_PRIORITY : true;
  LINK_TIMEOUT_EXCEEDS_ROUND_TRIP : true;
  LINK_REQUEST_IN_RETRY_STOPPED : true;
  FREE_IN_STORAGE_ORDER : false;

  -- Times that pcs_link_up may fall. Neither port is reset by it.
  LINK_DROPS : 2;

  -- The link-response at initialization releases the packets before its
  -- ackID when that ackID lies in the window (release 1.3). Set to false
  -- for release 1.2, which numbers every packet again from the ackID.
  INITIAL_RESPONSE_RELEASES : true;

  -- Times that the partner may be reset, which also drops the link. Its
  -- expected ackID then says nothing about what it accepted before.
  PARTNER_RESETS : 1;

  -- Software holds the initialization's link-request with HOLD_INIT around
  -- a partner reset and sets the partner's inbound ackID to the oldest
  -- outstanding one before it lets the link-request go (release 1.5). Set
  -- to false for release 1.4, where the partner comes back expecting 0.
  HOLD_PROCEDURE : true;

  -- From the drop until the initialization's link-response, the sender
  -- discards every acknowledgement and clears those it had received.
  ACKS_WAIT_FOR_INITIAL_RESPONSE : true;
  SENDER_CLEARS_AT_DROP : true;

  -- A partner that keeps the acknowledgements it had queued at a plain link
  -- drop and sends them after it is initialized again, ahead of its
  -- link-response, and one that keeps a link-response as well.
  PARTNER_KEEPS_SYMBOLS : false;
  PARTNER_KEEPS_LINK_RESPONSE : false;

type
  ackid_t : 0..ACKID_MODULUS-1;
  packet_t : 0..PACKETS-1;
  prio_t : 0..1;
  count_t : 0..WINDOW;
  slot_t : 0..WINDOW-1;
  depth_t : 0..CHANNEL_DEPTH;
  place_t : 0..CHANNEL_DEPTH-1;
  seq_t : 0..PACKETS;
  need_t : 0..RESPONSES_NEEDED;
  credit_t : 0..CREDITS;
  drop_t : 0..LINK_DROPS;

  kind_t : enum {
    PACKET, STOMP, RESTART_FROM_RETRY, LINK_REQUEST, ERROR_SYMBOL,
    PACKET_ACCEPTED, PACKET_RETRY, PACKET_NOT_ACCEPTED, LINK_RESPONSE, STATUS
  };

  port_state_t : enum { PORT_OK, PORT_RETRY_STOPPED, PORT_ERROR_STOPPED };

  message_t : record
    kind : kind_t;
    ackid : ackid_t;
    data : packet_t;
    port_status : port_state_t;
  end;

  channel_t : record
    count : depth_t;
    slot : array [place_t] of message_t;
  end;

  packet_state_t : enum { IN_FABRIC, UNSENT, OUTSTANDING, RELEASED };

  output_t : enum {
    OUT_NORMAL, OUT_RETRY_STOMP, OUT_RETRY_RESTART,
    OUT_ERROR_STOMP, OUT_ERROR_SEND, OUT_ERROR_WAIT,
    OUT_DOWN, OUT_HELD, OUT_INITIAL_SEND, OUT_INITIAL_WAIT
  };

  -- Steps of the partner-reset procedure
  software_t : enum { SW_IDLE, SW_HOLD, SW_PARTNER_RESET, SW_PARTNER_SET };

  input_t : enum { IN_NORMAL, IN_RETRY_STOPPED, IN_ERROR_STOPPED };

var
  -- port A, sender
  packet_state : array [packet_t] of packet_state_t;
  outstanding : array [slot_t] of packet_t;
  outstanding_count : count_t;
  oldest_ackid : ackid_t;
  sending : boolean;
  output_state : output_t;

  -- port A, fabric credits
  credits : array [prio_t] of credit_t;

  -- port A, HOLD_INIT and the software that drives it
  hold : boolean;
  software : software_t;

  -- port A, packets in storage order, kept only when room is freed that way
  stored : array [slot_t] of packet_t;
  stored_count : count_t;

  -- port B, receiver
  receiver_initialized : boolean;
  receiver_ackid_set : boolean;
  input_state : input_t;
  expected_ackid : ackid_t;
  queue_count : array [prio_t] of 0..1;
  accepted : array [prio_t] of seq_t;
  responses_wanted : need_t;

  -- links
  a_to_b : channel_t;
  b_to_a : channel_t;
  link_faulty : boolean;
  drops_left : drop_t;
  partner_resets_left : 0..PARTNER_RESETS;
  partner_reset_unanswered : boolean;

-- Order the packet set: priority-0 requests, then priority-1 responses
function priority_of(data : packet_t) : prio_t;
begin
  if data >= REQUESTS then
    return 1;
  else
    return 0;
  end;
end;

function rank_of(data : packet_t) : seq_t;
begin
  if data >= REQUESTS then
    return data - REQUESTS;
  else
    return data;
  end;
end;

function ackid_offset(base : ackid_t; ackid : ackid_t) : ackid_t;
begin
  return (ackid + ACKID_MODULUS - base) % ACKID_MODULUS;
end;

function ackid_add(base : ackid_t; offset : count_t) : ackid_t;
begin
  return (base + offset) % ACKID_MODULUS;
end;

function is_accepted(data : packet_t) : boolean;
begin
  return rank_of(data) < accepted[priority_of(data)];
end;

-- Queue symbols on a link
procedure push(var channel : channel_t; message : message_t);
begin
  assert channel.count < CHANNEL_DEPTH "push into a full channel";
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop(var channel : channel_t);
begin
  for i : place_t do
    if i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

function has_room(channel : channel_t) : boolean;
begin
  return channel.count < CHANNEL_DEPTH;
end;

function holds(channel : channel_t; kind : kind_t) : boolean;
begin
  return exists i : place_t do i < channel.count & channel.slot[i].kind = kind end;
end;

function error_symbol() : message_t;
var message : message_t;
begin
  undefine message;
  message.kind := ERROR_SYMBOL;
  return message;
end;

procedure send_a(kind : kind_t; ackid : ackid_t; data : packet_t);
var message : message_t;
begin
  undefine message;
  message.kind := kind;
  if kind = PACKET then
    message.ackid := ackid;
    message.data := data;
  end;
  push(a_to_b, message);
end;

procedure send_b(kind : kind_t; ackid : ackid_t; port_status : port_state_t);
var message : message_t;
begin
  undefine message;
  message.kind := kind;
  if kind = PACKET_ACCEPTED | kind = PACKET_RETRY | kind = LINK_RESPONSE | kind = STATUS then
    message.ackid := ackid;
  end;
  if kind = LINK_RESPONSE then
    message.port_status := port_status;
  end;
  push(b_to_a, message);
end;

-- Track the sender window. With room freed in storage order, a packet's
-- room stays held until every packet stored before it has been released.
function occupied() : count_t;
var total : 0..PACKETS;
begin
  if FREE_IN_STORAGE_ORDER then
    return stored_count;
  end;
  total := 0;
  for d : packet_t do
    if packet_state[d] = UNSENT | packet_state[d] = OUTSTANDING then
      total := total + 1;
    end;
  end;
  return total;
end;

function reserved() : 0..2*CREDITS;
begin
  return credits[0] + credits[1];
end;

-- A grant leaves one unreserved slot for each higher priority that has no
-- credit. Grants may come in any order.
function grant_allowed(p : prio_t) : boolean;
var keep : 0..1;
begin
  keep := 0;
  if RESERVATION & p = 0 & credits[1] = 0 then
    keep := 1;
  end;
  return credits[p] < CREDITS & occupied() + reserved() + 1 + keep <= WINDOW;
end;

function admissible(data : packet_t) : boolean;
begin
  if packet_state[data] != IN_FABRIC then
    return false;
  end;

  -- offer the stream head, or each priority's head
  for d : packet_t do
    if d < data & packet_state[d] = IN_FABRIC then
      if !FABRIC_PER_PRIORITY | priority_of(d) = priority_of(data) then
        return false;
      end;
    end;
  end;

  return credits[priority_of(data)] > 0;
end;

function next_to_send() : packet_t;
var best : packet_t;
var found : boolean;
begin
  found := false;
  undefine best;
  for d : packet_t do
    if packet_state[d] = UNSENT then
      if !found then
        best := d;
        found := true;
      elsif REPLAY_BY_PRIORITY & priority_of(d) > priority_of(best) then
        best := d;
      end;
    end;
  end;
  return best;
end;

function any_unsent() : boolean;
begin
  return exists d : packet_t do packet_state[d] = UNSENT end;
end;

-- Free room in storage order
procedure free_stored_room();
begin
  while stored_count > 0 & packet_state[stored[0]] = RELEASED do
    for i : slot_t do
      if i + 1 < stored_count then
        stored[i] := stored[i + 1];
      end;
    end;
    stored_count := stored_count - 1;
    undefine stored[stored_count];
  end;
end;

procedure release_front(count : count_t);
begin
  for i : slot_t do
    if i < count then
      assert is_accepted(outstanding[i]) "packet released before the receiver accepted it";
      packet_state[outstanding[i]] := RELEASED;
    end;
  end;
  for i : slot_t do
    if i + count < outstanding_count then
      outstanding[i] := outstanding[i + count];
    end;
  end;
  for i : slot_t do
    if i >= outstanding_count - count then
      undefine outstanding[i];
    end;
  end;
  outstanding_count := outstanding_count - count;
  oldest_ackid := ackid_add(oldest_ackid, count);
  if FREE_IN_STORAGE_ORDER then
    free_stored_room();
  end;
end;

procedure rewind_from(keep : count_t);
begin
  for i : slot_t do
    if i >= keep & i < outstanding_count then
      packet_state[outstanding[i]] := UNSENT;
      undefine outstanding[i];
    end;
  end;
  outstanding_count := keep;
end;

procedure enter_error_stopped();
begin
  if sending then
    output_state := OUT_ERROR_STOMP;
  else
    output_state := OUT_ERROR_SEND;
  end;
  sending := false;
end;

-- Release every outstanding packet up to the acknowledged one
procedure take_accepted(ackid : ackid_t);
var offset : ackid_t;
begin
  offset := ackid_offset(oldest_ackid, ackid);
  if offset < outstanding_count then
    if sending & offset = outstanding_count - 1 then
      error "packet-accepted for a packet still being sent";
    end;
    release_front(offset + 1);
  elsif output_state = OUT_ERROR_STOMP | output_state = OUT_ERROR_SEND | output_state = OUT_ERROR_WAIT then
    -- recovery under way
  else
    enter_error_stopped();
  end;
end;

procedure take_retry(ackid : ackid_t);
var offset : ackid_t;
begin
  offset := ackid_offset(oldest_ackid, ackid);
  if offset < outstanding_count then
    rewind_from(offset);
    if sending then
      output_state := OUT_RETRY_STOMP;
    else
      output_state := OUT_RETRY_RESTART;
    end;
    sending := false;
  else
    enter_error_stopped();
  end;
end;

procedure take_link_response(ackid : ackid_t);
var offset : ackid_t;
begin
  offset := ackid_offset(oldest_ackid, ackid);
  if offset > outstanding_count then
    error "link-response ackID outside the window";
  end;
  release_front(offset);
  rewind_from(0);
  output_state := OUT_NORMAL;
end;

-- An ackID outside the window renumbers every packet from it. A partner
-- that is not reset never names one.
procedure take_initial_response(ackid : ackid_t);
var offset : ackid_t;
begin
  offset := ackid_offset(oldest_ackid, ackid);
  if INITIAL_RESPONSE_RELEASES & offset <= outstanding_count then
    release_front(offset);
  else
    oldest_ackid := ackid;
  end;
  rewind_from(0);
  output_state := OUT_NORMAL;
  partner_reset_unanswered := false;
end;

procedure a_receive(message : message_t);
begin
  switch output_state
  case OUT_NORMAL:
    switch message.kind
    case PACKET_ACCEPTED:
      take_accepted(message.ackid);
    case PACKET_RETRY:
      take_retry(message.ackid);
    case PACKET_NOT_ACCEPTED:
      enter_error_stopped();
    case LINK_RESPONSE, STATUS:
      -- not requested, or informative only
    else
      error "sender in normal got an unexpected message";
    end;

  case OUT_RETRY_STOMP, OUT_RETRY_RESTART:
    switch message.kind
    case PACKET_ACCEPTED:
      take_accepted(message.ackid);
    case PACKET_RETRY, LINK_RESPONSE, STATUS:
      -- retry already under way, or not requested
    case PACKET_NOT_ACCEPTED:
      enter_error_stopped();
    else
      error "sender in retry-stopped got an unexpected message";
    end;

  case OUT_ERROR_STOMP, OUT_ERROR_SEND:
    switch message.kind
    case PACKET_ACCEPTED:
      take_accepted(message.ackid);
    case PACKET_RETRY, PACKET_NOT_ACCEPTED, STATUS:
      -- recovery under way
    case LINK_RESPONSE:
      -- link-request not yet sent, so this answers an older one
    else
      error "sender in error-stopped got an unexpected message";
    end;

  case OUT_ERROR_WAIT:
    switch message.kind
    case PACKET_ACCEPTED:
      take_accepted(message.ackid);
    case PACKET_RETRY, PACKET_NOT_ACCEPTED, STATUS:
      -- recovery under way
    case LINK_RESPONSE:
      take_link_response(message.ackid);
    else
      error "sender awaiting link-response got an unexpected message";
    end;

  -- From the drop until the initialization's link-response every
  -- acknowledgement is discarded. A partner that keeps its queue across a
  -- drop can still send any of them.
  case OUT_DOWN, OUT_HELD, OUT_INITIAL_SEND, OUT_INITIAL_WAIT:
    switch message.kind
    case PACKET_ACCEPTED:
      if !ACKS_WAIT_FOR_INITIAL_RESPONSE
         & ackid_offset(oldest_ackid, message.ackid) < outstanding_count then
        release_front(ackid_offset(oldest_ackid, message.ackid) + 1);
      end;
    case PACKET_RETRY, PACKET_NOT_ACCEPTED, STATUS:
      -- discarded until initialized
    case LINK_RESPONSE:
      if output_state = OUT_INITIAL_WAIT then
        take_initial_response(message.ackid);
      end;
    else
      error "sender initializing got an unexpected message";
    end;
  end;
end;

-- Answer symbols at the receiver
function port_status() : port_state_t;
begin
  switch input_state
  case IN_NORMAL: return PORT_OK;
  case IN_RETRY_STOPPED: return PORT_RETRY_STOPPED;
  else return PORT_ERROR_STOPPED;
  end;
end;

procedure answer_link_request();
begin
  send_b(LINK_RESPONSE, expected_ackid, port_status());
  input_state := IN_NORMAL;
end;

procedure not_accept();
begin
  send_b(PACKET_NOT_ACCEPTED, 0, PORT_OK);
  input_state := IN_ERROR_STOPPED;
end;

procedure b_receive(message : message_t);
var prio : prio_t;
begin
  -- Until software sets the ackID nothing is answered, and before
  -- initialization only a link-request
  if !receiver_ackid_set then
    return;
  end;
  if !receiver_initialized then
    if message.kind = LINK_REQUEST then
      answer_link_request();
    end;
    return;
  end;

  switch input_state
  case IN_NORMAL:
    switch message.kind
    case PACKET:
      prio := priority_of(message.data);
      if message.ackid != expected_ackid then
        not_accept();
      elsif queue_count[prio] = 1 then
        send_b(PACKET_RETRY, message.ackid, PORT_OK);
        input_state := IN_RETRY_STOPPED;
      else
        assert rank_of(message.data) = accepted[prio] "packet delivered out of order, twice or after a loss";
        accepted[prio] := accepted[prio] + 1;
        queue_count[prio] := 1;
        send_b(PACKET_ACCEPTED, expected_ackid, PORT_OK);
        expected_ackid := ackid_add(expected_ackid, 1);
      end;
    case STOMP:
      send_b(PACKET_RETRY, expected_ackid, PORT_OK);
      input_state := IN_RETRY_STOPPED;
    case LINK_REQUEST:
      answer_link_request();
    case ERROR_SYMBOL:
      not_accept();
    else
      error "receiver in normal got an unexpected symbol";
    end;

  case IN_RETRY_STOPPED:
    switch message.kind
    case PACKET, STOMP:
      -- discarded
    case RESTART_FROM_RETRY:
      input_state := IN_NORMAL;
    case LINK_REQUEST:
      if LINK_REQUEST_IN_RETRY_STOPPED then
        answer_link_request();
      end;
    case ERROR_SYMBOL:
      not_accept();
    else
      error "receiver in retry-stopped got an unexpected symbol";
    end;

  case IN_ERROR_STOPPED:
    switch message.kind
    case PACKET, STOMP, RESTART_FROM_RETRY, ERROR_SYMBOL:
      -- discarded
    case LINK_REQUEST:
      answer_link_request();
    else
      error "receiver in error-stopped got an unexpected symbol";
    end;
  end;
end;

function b_replies(message : message_t) : boolean;
begin
  if !receiver_ackid_set then
    return false;
  end;
  if !receiver_initialized then
    return message.kind = LINK_REQUEST;
  end;
  switch input_state
  case IN_NORMAL:
    return message.kind != RESTART_FROM_RETRY;
  case IN_RETRY_STOPPED:
    return message.kind = ERROR_SYMBOL | (message.kind = LINK_REQUEST & LINK_REQUEST_IN_RETRY_STOPPED);
  else
    return message.kind = LINK_REQUEST;
  end;
end;

startstate "partner queue free"
begin
  for d : packet_t do
    packet_state[d] := IN_FABRIC;
  end;
  undefine outstanding;
  outstanding_count := 0;
  oldest_ackid := 0;
  sending := false;
  output_state := OUT_NORMAL;
  undefine stored;
  stored_count := 0;
  for p : prio_t do
    credits[p] := 0;
  end;
  hold := false;
  software := SW_IDLE;

  receiver_initialized := true;
  receiver_ackid_set := true;
  input_state := IN_NORMAL;
  expected_ackid := 0;
  for p : prio_t do
    queue_count[p] := 0;
    accepted[p] := 0;
  end;
  responses_wanted := 0;

  a_to_b.count := 0;
  undefine a_to_b.slot;
  b_to_a.count := 0;
  undefine b_to_a.slot;
  link_faulty := true;
  drops_left := LINK_DROPS;
  partner_resets_left := PARTNER_RESETS;
  partner_reset_unanswered := false;
end;

-- The partner's priority-0 queue holds an earlier request, and its processor
-- drains it only after it has taken RESPONSES_NEEDED priority-1 responses
-- from this side.
startstate "partner waits for a response"
begin
  for d : packet_t do
    packet_state[d] := IN_FABRIC;
  end;
  undefine outstanding;
  outstanding_count := 0;
  oldest_ackid := 0;
  sending := false;
  output_state := OUT_NORMAL;
  undefine stored;
  stored_count := 0;
  for p : prio_t do
    credits[p] := 0;
  end;
  hold := false;
  software := SW_IDLE;

  receiver_initialized := true;
  receiver_ackid_set := true;
  input_state := IN_NORMAL;
  expected_ackid := 0;
  for p : prio_t do
    accepted[p] := 0;
  end;
  queue_count[0] := 1;
  queue_count[1] := 0;
  responses_wanted := RESPONSES_NEEDED;

  a_to_b.count := 0;
  undefine a_to_b.slot;
  b_to_a.count := 0;
  undefine b_to_a.slot;
  link_faulty := true;
  drops_left := LINK_DROPS;
  partner_resets_left := PARTNER_RESETS;
  partner_reset_unanswered := false;
end;

-- Run the sender. A packet enters on a credit of its priority, which
-- returns as it enters.
ruleset p : prio_t do
  rule "grant credit"
    grant_allowed(p)
  ==>
  begin
    credits[p] := credits[p] + 1;
  end;
end;

ruleset d : packet_t do
  rule "admit packet"
    admissible(d)
  ==>
  begin
    credits[priority_of(d)] := credits[priority_of(d)] - 1;
    packet_state[d] := UNSENT;
    if FREE_IN_STORAGE_ORDER then
      stored[stored_count] := d;
      stored_count := stored_count + 1;
    end;
  end;
end;

rule "start packet"
  output_state = OUT_NORMAL & !sending & any_unsent()
==>
var data : packet_t;
begin
  data := next_to_send();
  packet_state[data] := OUTSTANDING;
  outstanding[outstanding_count] := data;
  outstanding_count := outstanding_count + 1;
  sending := true;
end;

rule "end packet"
  output_state = OUT_NORMAL & sending & has_room(a_to_b)
==>
begin
  send_a(PACKET, ackid_add(oldest_ackid, outstanding_count - 1), outstanding[outstanding_count - 1]);
  sending := false;
end;

rule "packet timeout"
  output_state = OUT_NORMAL & outstanding_count > 0
==>
begin
  enter_error_stopped();
end;

rule "stomp for retry"
  output_state = OUT_RETRY_STOMP & has_room(a_to_b)
==>
begin
  send_a(STOMP, 0, 0);
  output_state := OUT_RETRY_RESTART;
end;

rule "restart from retry"
  output_state = OUT_RETRY_RESTART & has_room(a_to_b)
==>
begin
  send_a(RESTART_FROM_RETRY, 0, 0);
  output_state := OUT_NORMAL;
end;

rule "stomp for error"
  output_state = OUT_ERROR_STOMP & has_room(a_to_b)
==>
begin
  send_a(STOMP, 0, 0);
  output_state := OUT_ERROR_SEND;
end;

rule "link-request"
  output_state = OUT_ERROR_SEND & has_room(a_to_b)
==>
begin
  send_a(LINK_REQUEST, 0, 0);
  output_state := OUT_ERROR_WAIT;
end;

rule "link-request at initialization"
  output_state = OUT_INITIAL_SEND & has_room(a_to_b)
==>
begin
  send_a(LINK_REQUEST, 0, 0);
  output_state := OUT_INITIAL_WAIT;
end;

-- With a timer longer than the round trip, the timeout fires only once the
-- link-request or its response has been lost.
rule "link-request timeout"
  (output_state = OUT_ERROR_WAIT | output_state = OUT_INITIAL_WAIT)
  & (!LINK_TIMEOUT_EXCEEDS_ROUND_TRIP | (!holds(a_to_b, LINK_REQUEST) & !holds(b_to_a, LINK_RESPONSE)))
==>
begin
  if output_state = OUT_ERROR_WAIT then
    output_state := OUT_ERROR_SEND;
  else
    output_state := OUT_INITIAL_SEND;
  end;
end;

rule "sender takes a symbol"
  b_to_a.count > 0
==>
var message : message_t;
begin
  message := b_to_a.slot[0];
  pop(b_to_a);
  a_receive(message);
end;

-- A corrupted symbol toward the sender loses it, because the reverse
-- direction's recovery is not modelled.
rule "symbol to sender lost"
  link_faulty & b_to_a.count > 0
==>
begin
  pop(b_to_a);
end;

-- Run the receiver and its processor
rule "receiver takes a symbol"
  a_to_b.count > 0 & (has_room(b_to_a) | !b_replies(a_to_b.slot[0]))
==>
var message : message_t;
begin
  message := a_to_b.slot[0];
  pop(a_to_b);
  b_receive(message);
end;

rule "symbol to receiver corrupted"
  link_faulty & a_to_b.count > 0 & (has_room(b_to_a) | !b_replies(error_symbol()))
==>
begin
  pop(a_to_b);
  b_receive(error_symbol());
end;

rule "symbol to receiver lost"
  link_faulty & a_to_b.count > 0
==>
begin
  pop(a_to_b);
end;

-- Faults stop for good at some point, so that progress is judged without a
-- fault's help.
rule "link becomes clean"
  link_faulty
==>
begin
  link_faulty := false;
end;

-- Drop the link. Every symbol on the lines or waiting at either end is lost,
-- a packet being sent is cut, and neither port is reset. The sender keeps
-- its window and the receiver its expected ackID and input state.
-- Keep the partner's queued acknowledgements, and its link-responses too
-- where the partner keeps them
procedure keep_acknowledgements();
var kept : channel_t;
begin
  undefine kept;
  kept.count := 0;
  for i : place_t do
    if i < b_to_a.count then
      switch b_to_a.slot[i].kind
      case PACKET_ACCEPTED, PACKET_RETRY, PACKET_NOT_ACCEPTED:
        push(kept, b_to_a.slot[i]);
      case LINK_RESPONSE:
        if PARTNER_KEEPS_LINK_RESPONSE then
          push(kept, b_to_a.slot[i]);
        end;
      else
      end;
    end;
  end;
  b_to_a := kept;
end;

procedure drop_link(partner_keeps : boolean);
begin
  a_to_b.count := 0;
  undefine a_to_b.slot;
  if partner_keeps then
    keep_acknowledgements();
  elsif SENDER_CLEARS_AT_DROP then
    b_to_a.count := 0;
    undefine b_to_a.slot;
  end;
  sending := false;
  output_state := OUT_DOWN;
  receiver_initialized := false;
end;

rule "link drops"
  drops_left > 0
==>
begin
  drops_left := drops_left - 1;
  drop_link(false);
end;

rule "link drops, the partner keeps its symbols"
  PARTNER_KEEPS_SYMBOLS & drops_left > 0
==>
begin
  drops_left := drops_left - 1;
  drop_link(true);
end;

-- The sender initializes on its own count of status symbols. While the
-- copy of HOLD_INIT is set it stays in output state 3 without a link-request.
rule "sender initialized"
  output_state = OUT_DOWN
==>
begin
  if hold then
    output_state := OUT_HELD;
  else
    output_state := OUT_INITIAL_SEND;
  end;
end;

rule "hold released"
  output_state = OUT_HELD & !hold
==>
begin
  output_state := OUT_INITIAL_SEND;
end;

-- Reset the partner. The link drops, the partner forgets its expected
-- ackID and every packet that it had accepted but the sender has not
-- released, as a partner that had delivered none of them would.
rule "partner reset"
  partner_resets_left > 0 & (!HOLD_PROCEDURE | software = SW_HOLD)
==>
var released_count : seq_t;
begin
  partner_resets_left := partner_resets_left - 1;
  drop_link(false);
  for p : prio_t do
    released_count := 0;
    for d : packet_t do
      if priority_of(d) = p & packet_state[d] = RELEASED then
        released_count := released_count + 1;
      end;
    end;
    accepted[p] := released_count;
  end;
  input_state := IN_NORMAL;
  partner_reset_unanswered := true;
  if HOLD_PROCEDURE then
    receiver_ackid_set := false;
    software := SW_PARTNER_RESET;
  else
    expected_ackid := 0;
  end;
end;

-- Software steps of the partner-reset procedure
rule "software sets HOLD_INIT"
  HOLD_PROCEDURE & software = SW_IDLE & partner_resets_left > 0
==>
begin
  hold := true;
  software := SW_HOLD;
end;

rule "software sets the partner's inbound ackID"
  software = SW_PARTNER_RESET & output_state = OUT_HELD
==>
begin
  expected_ackid := oldest_ackid;
  receiver_ackid_set := true;
  software := SW_PARTNER_SET;
end;

rule "software clears HOLD_INIT"
  software = SW_PARTNER_SET
==>
begin
  hold := false;
  software := SW_IDLE;
end;

-- The receiver initializes on its own count of status symbols, so it can
-- come up before or after the sender's link-request arrives.
rule "receiver initialized"
  !receiver_initialized
==>
begin
  receiver_initialized := true;
end;

rule "status"
  b_to_a.count = 0 & receiver_ackid_set
==>
begin
  send_b(STATUS, expected_ackid, PORT_OK);
end;

rule "processor takes a response"
  queue_count[1] = 1
==>
begin
  queue_count[1] := 0;
  if responses_wanted > 0 then
    responses_wanted := responses_wanted - 1;
  end;
end;

rule "processor takes a request"
  queue_count[0] = 1 & responses_wanted = 0
==>
begin
  queue_count[0] := 0;
end;

-- Check ownership, data, order and progress
invariant "packets and credits hold at most WINDOW slots"
  occupied() + reserved() <= WINDOW;

invariant "outstanding list matches the packet states"
  forall d : packet_t do
    packet_state[d] = OUTSTANDING
    -> exists i : slot_t do i < outstanding_count & outstanding[i] = d end
  end;

-- A reset partner's ackID may lie anywhere until the sender has taken the
-- link-response that it gives
invariant "receiver never ahead of the sender"
  receiver_ackid_set & !partner_reset_unanswered
  -> ackid_offset(oldest_ackid, expected_ackid) <= outstanding_count;

liveness "every packet is delivered and released"
  forall d : packet_t do packet_state[d] = RELEASED end;
