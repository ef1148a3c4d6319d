// Outstanding-packet descriptor window

module srio_tx_window
  import srio_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [21:0] now,

  input  logic        event_ack,
  input  logic        event_retry,
  input  logic        event_response,
  input  logic        event_initial,
  input  logic [4:0]  event_ackid,

  input  logic        send_req,
  input  logic [4:0]  send_index,
  output logic        send_grant,

  input  logic        assembly_req,
  input  logic [9:0]  assembly_start,
  input  logic [7:0]  assembly_halfwords,
  input  logic [1:0]  assembly_prio,
  input  logic [4:0]  assembly_slot,
  output logic        assembly_grant,

  output logic        choice_valid,
  output logic [4:0]  choice_index,
  output logic [9:0]  choice_start,
  output logic [7:0]  choice_halfwords,

  output logic [4:0]  next_ackid,
  output logic [4:0]  oldest_ackid,
  output logic [5:0]  outstanding,
  output logic        timer_valid,
  output logic [21:0] timer_stamp,
  output logic        slot_release,
  output logic [4:0]  slot_released,
  output logic [5:0]  released,
  output logic        busy
);

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_UNSENT = 2'd1;
  localparam logic [1:0] ENTRY_SENT = 2'd2;

  logic [1:0]  state_q [DEPTH];
  logic [9:0]  start_q [DEPTH];
  logic [7:0]  halfwords_q [DEPTH];
  logic [1:0]  prio_q [DEPTH];
  logic [4:0]  slot_q [DEPTH];
  logic [4:0]  ackid_q [DEPTH];
  logic [21:0] stamp_q [DEPTH];

  logic [5:0]  count_q;
  logic        release_q;
  logic [4:0]  release_slot_q;
  logic [4:0]  next_q;
  logic [4:0]  oldest_q;
  logic [5:0]  outstanding_q;

  logic [DEPTH-1:0] choice_q;
  logic             choice_valid_q;
  logic             timer_valid_q;
  logic [21:0]      timer_stamp_q;
  logic             settle_q;

  // arbitrate one table update a cycle
  logic link_event;
  logic any_event;

  assign link_event = event_ack | event_retry | event_response | event_initial;
  assign send_grant = send_req & ~link_event;
  assign assembly_grant = assembly_req & ~link_event & ~send_req;
  assign any_event = link_event | send_req | assembly_req;

  // place the event's ackID relative to the oldest outstanding one
  logic [4:0] event_offset;
  logic       response_in_range;

  assign event_offset = event_ackid - oldest_q;
  assign response_in_range = {1'b0, event_offset} <= outstanding_q;

  always_comb begin
    released = 6'd0;
    if (event_ack) begin
      released = {1'b0, event_offset} + 6'd1;
    end else if (event_response && response_in_range) begin
      released = {1'b0, event_offset};
    end
  end

  // Find the first released descriptor. It is removed in a cycle with no
  // other event, the entries above it move down by one, and its slot goes
  // back to the assembler, so the entries stay in arrival order.
  logic [DEPTH-1:0] hole;
  logic [DEPTH-1:0] from_hole;
  logic [DEPTH-1:0] first_hole;
  logic             compact;
  logic [4:0]       hole_slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hole[i] = state_q[i] == ENTRY_FREE && 6'(i) < count_q;
    end
    from_hole = hole;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      from_hole = from_hole | (from_hole << span);
    end
    first_hole = from_hole & ~(from_hole << 1);
    hole_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (first_hole[i]) begin
        hole_slot = hole_slot | slot_q[i];
      end
    end
  end

  assign compact = hole != '0 && !any_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      release_q <= 1'b0;
    end else begin
      count_q <= count_q + {5'd0, assembly_grant} - {5'd0, compact};
      release_q <= compact;
    end
    release_slot_q <= hole_slot;
  end

  // update descriptors
  logic [4:0] offset [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      offset[i] = ackid_q[i] - oldest_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst) begin
        state_q[i] <= ENTRY_FREE;
      end else if (compact && from_hole[i]) begin
        state_q[i] <= (i == DEPTH - 1) ? ENTRY_FREE : state_q[(i + 1) % DEPTH];
      end else if (state_q[i] == ENTRY_SENT) begin
        if (event_ack && offset[i] <= event_offset) begin
          state_q[i] <= ENTRY_FREE;
        end else if (event_retry && offset[i] >= event_offset) begin
          state_q[i] <= ENTRY_UNSENT;
        end else if (event_response) begin
          state_q[i] <= (response_in_range && offset[i] < event_offset) ? ENTRY_FREE : ENTRY_UNSENT;
        end else if (event_initial) begin
          state_q[i] <= ENTRY_UNSENT;
        end
      end else if (send_grant && send_index == 5'(i)) begin
        state_q[i] <= ENTRY_SENT;
      end else if (assembly_grant && count_q == 6'(i)) begin
        state_q[i] <= ENTRY_UNSENT;
      end
      if (compact && from_hole[i] && i != DEPTH - 1) begin
        ackid_q[i] <= ackid_q[(i + 1) % DEPTH];
        stamp_q[i] <= stamp_q[(i + 1) % DEPTH];
      end else if (send_grant && send_index == 5'(i)) begin
        ackid_q[i] <= next_q;
        stamp_q[i] <= now;
      end
      if (compact && from_hole[i] && i != DEPTH - 1) begin
        start_q[i] <= start_q[(i + 1) % DEPTH];
        halfwords_q[i] <= halfwords_q[(i + 1) % DEPTH];
        prio_q[i] <= prio_q[(i + 1) % DEPTH];
        slot_q[i] <= slot_q[(i + 1) % DEPTH];
      end else if (assembly_grant && count_q == 6'(i)) begin
        start_q[i] <= assembly_start;
        halfwords_q[i] <= assembly_halfwords;
        prio_q[i] <= assembly_prio;
        slot_q[i] <= assembly_slot;
      end
    end
  end

  // keep the ackID counters
  always_ff @(posedge clk) begin
    if (rst) begin
      next_q <= '0;
      oldest_q <= '0;
      outstanding_q <= '0;
    end else if (event_ack) begin
      oldest_q <= event_ackid + 5'd1;
      outstanding_q <= outstanding_q - released;
    end else if (event_retry) begin
      next_q <= event_ackid;
      outstanding_q <= {1'b0, event_offset};
    end else if (event_response || event_initial) begin
      next_q <= event_ackid;
      oldest_q <= event_ackid;
      outstanding_q <= '0;
    end else if (send_grant) begin
      next_q <= next_q + 5'd1;
      outstanding_q <= outstanding_q + 6'd1;
    end
  end

  // choose the next packet, highest priority first and oldest first within it
  logic [DEPTH-1:0] first_candidate [4];
  logic [3:0]       priority_ready;
  logic [DEPTH-1:0] choice_d;

  always_comb begin
    // The entries stand in arrival order, so the first ready one is the
    // oldest. A prefix OR keeps the search a few gates deep.
    for (int p = 0; p < 4; p++) begin
      logic [DEPTH-1:0] ready;
      logic [DEPTH-1:0] earlier;
      for (int i = 0; i < DEPTH; i++) begin
        ready[i] = state_q[i] == ENTRY_UNSENT && prio_q[i] == 2'(p);
      end
      earlier = ready << 1;
      for (int span = 1; span < DEPTH; span = span * 2) begin
        earlier = earlier | (earlier << span);
      end
      first_candidate[p] = ready & ~earlier;
      priority_ready[p] = ready != '0;
    end
    if (priority_ready[3]) begin
      choice_d = first_candidate[3];
    end else if (priority_ready[2]) begin
      choice_d = first_candidate[2];
    end else if (priority_ready[1]) begin
      choice_d = first_candidate[1];
    end else begin
      choice_d = first_candidate[0];
    end
  end

  // find the oldest outstanding packet's stamp
  logic [21:0] oldest_stamp;

  always_comb begin
    oldest_stamp = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (state_q[i] == ENTRY_SENT && ackid_q[i] == oldest_q) begin
        oldest_stamp = oldest_stamp | stamp_q[i];
      end
    end
  end

  // Register the choice and the stamp, and drop both after any event. A
  // compaction keeps the choice and moves it down with its entry, so sends
  // go on while released entries are removed.
  always_ff @(posedge clk) begin
    if (rst) begin
      choice_valid_q <= 1'b0;
      timer_valid_q <= 1'b0;
      settle_q <= 1'b0;
    end else begin
      choice_valid_q <= !any_event && (priority_ready != 4'd0);
      timer_valid_q <= !any_event && outstanding_q != 6'd0;
      settle_q <= any_event || compact;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (compact && from_hole[i]) begin
        choice_q[i] <= (i == DEPTH - 1) ? 1'b0 : choice_d[(i + 1) % DEPTH];
      end else begin
        choice_q[i] <= choice_d[i];
      end
    end
    timer_stamp_q <= oldest_stamp;
  end

  // read out the chosen descriptor
  always_comb begin
    choice_index = '0;
    choice_start = '0;
    choice_halfwords = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (choice_q[i]) begin
        choice_index = choice_index | 5'(i);
        choice_start = choice_start | start_q[i];
        choice_halfwords = choice_halfwords | halfwords_q[i];
      end
    end
  end

  assign choice_valid = choice_valid_q;
  assign next_ackid = next_q;
  assign oldest_ackid = oldest_q;
  assign outstanding = outstanding_q;
  assign timer_valid = timer_valid_q;
  assign timer_stamp = timer_stamp_q;
  assign slot_release = release_q;
  assign slot_released = release_slot_q;
  assign busy = any_event | compact | settle_q;

endmodule
