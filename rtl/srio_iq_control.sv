// Inbound queue pointers, descriptors and read scheduling

module srio_iq_control
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  // words from the receive unit
  input  logic        iq_wr_valid,
  input  logic [3:0]  iq_wr_bytes,
  input  logic        iq_wr_first,
  input  logic [1:0]  iq_wr_prio,
  input  logic        iq_commit,
  input  logic        iq_abort,
  output logic [3:0]  iq_room,
  // read commit and rewind from the inbound FIFO
  input  logic        iq_read_commit,
  input  logic        iq_read_rewind,
  // bank commands
  output logic        write_phase,
  output logic [3:0]  bank_wr_valid,
  output logic [8:0]  bank_wr_half,
  output logic [3:0]  bank_wr_cancel,
  output logic [3:0]  bank_rd_issue,
  output logic [7:0]  bank_rd_line,
  // halves returned from the banks
  input  logic [3:0]  buffer_count,
  output logic        push_valid,
  output logic [1:0]  push_queue,
  output logic [1:0]  push_half,
  output logic [1:0]  push_last,
  output logic [3:0]  push_low_bytes,
  output logic [3:0]  push_high_bytes,
  output logic        flush,
  output logic        busy
);

  localparam int QUEUES = 4;
  localparam int DESC_DEPTH = 16;
  // Room is sampled at a packet's first data symbol, and a commit reaches room_q
  // five or six cycles after the packet's delimiter. Minimum packets end every
  // two cycles, so up to three earlier packets are not yet counted.
  localparam int DESC_RESERVE = 4;
  localparam int HALF_LINES = 512;
  localparam int MAX_HALVES = MAX_PACKET_BYTES / 8;
  // room for a maximum packet and the words still on their way from the receive unit
  localparam int ROOM_HALVES = MAX_HALVES + 6;
  localparam int ORDER_DEPTH = 32;
  localparam int BUFFER_DEPTH = 8;

  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [1:0] half;
    logic [1:0] last;
    logic [3:0] low_bytes;
    logic [3:0] high_bytes;
  } read_tag_t;

  // write side
  logic [1:0]  open_queue_q;
  logic [8:0]  open_bytes_q;
  logic [9:0]  wr_ptr_q [QUEUES];
  logic [9:0]  wr_commit_q [QUEUES];
  logic [8:0]  desc_bytes_q [QUEUES][DESC_DEPTH];
  logic [4:0]  desc_wr_q [QUEUES];

  // read side
  logic [9:0]  fetch_ptr_q [QUEUES];
  logic [9:0]  rd_commit_q [QUEUES];
  logic [4:0]  desc_fetch_q [QUEUES];
  logic [4:0]  desc_commit_q [QUEUES];
  logic [1:0]  order_q [ORDER_DEPTH];
  logic [5:0]  order_wr_q;
  logic [5:0]  order_fetch_q;
  logic [5:0]  order_commit_q;
  logic        phase_q;
  logic        active_q;
  logic [1:0]  cur_queue_q;
  logic [5:0]  cur_remain_q;
  logic [3:0]  cur_last_bytes_q;
  logic        plan_valid_q;
  logic        plan_active_q;
  logic [1:0]  plan_queue_q;
  logic [5:0]  plan_remain_q;
  logic [3:0]  plan_last_bytes_q;
  logic [9:0]  plan_half_q;
  logic [7:0]  plan_line_q;
  logic [1:0]  plan_desc_steps_q;
  logic [1:0]  plan_order_pushes_q;
  logic        plan_replay_start_q;
  read_tag_t   plan_tag_q;
  logic [3:0]  room_q;
  logic        moved_q;
  read_tag_t   tag_a_q;
  read_tag_t   tag_b_q;
  read_tag_t   tag_c_q;
  bit          reset_seen_q;

  logic [1:0]  wr_queue;
  logic [1:0]  close_queue;
  logic [8:0]  close_bytes;

  logic [3:0]  avail;
  logic [3:0]  avail_two;
  logic [1:0]  pick;
  logic        replay;
  logic        order_room;
  logic [2:0]  inflight;
  logic        credit;
  logic        plan;
  logic        issue;
  logic        start;
  logic        piggyback;
  logic [1:0]  read_queue;
  logic [5:0]  remain;
  logic [3:0]  last_bytes;
  logic [9:0]  half;
  logic [8:0]  start_bytes;
  logic [8:0]  next_bytes;
  logic [3:0]  higher;
  read_tag_t   tag;
  logic [1:0]  order_pushes;
  logic [1:0]  desc_steps;

  logic [1:0]  commit_queue;
  logic [8:0]  commit_bytes;

  // half-lines of a packet and the bytes in its last half-line
  function automatic logic [5:0] halves_of(input logic [8:0] bytes);
    return bytes[8:3] + {5'd0, bytes[2:0] != 3'd0};
  endfunction

  function automatic logic [3:0] tail_bytes(input logic [2:0] bytes);
    return (bytes == 3'd0) ? 4'd8 : {1'b0, bytes};
  endfunction

  // route words to the queue of the open packet
  assign wr_queue = iq_wr_first ? iq_wr_prio : open_queue_q;
  assign close_queue = iq_wr_valid ? wr_queue : open_queue_q;
  assign close_bytes = (iq_wr_valid & iq_wr_first) ? {5'b0, iq_wr_bytes}
                     : iq_wr_valid ? open_bytes_q + {5'b0, iq_wr_bytes}
                     : open_bytes_q;
  assign bank_wr_half = wr_ptr_q[wr_queue][8:0];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      bank_wr_valid[q] = iq_wr_valid & (wr_queue == 2'(q));
      bank_wr_cancel[q] = iq_abort & (close_queue == 2'(q));
    end
  end

  // room for a maximum packet and the descriptors of packets in flight, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= '0;
      moved_q <= 1'b0;
    end else begin
      moved_q <= iq_wr_valid | iq_commit | iq_abort | iq_read_commit;
      for (int q = 0; q < QUEUES; q++) begin
        room_q[q] <= ((wr_ptr_q[q] - rd_commit_q[q]) <= 10'(HALF_LINES - ROOM_HALVES))
                     & ((desc_wr_q[q] - desc_commit_q[q]) <= 5'(DESC_DEPTH - DESC_RESERVE));
      end
    end
  end

  assign iq_room = room_q;

  // complete packets not yet read
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      avail[q] = desc_wr_q[q] != desc_fetch_q[q];
      avail_two[q] = (desc_wr_q[q] - desc_fetch_q[q]) >= 5'd2;
    end
    pick = 2'd0;
    for (int q = 0; q < QUEUES; q++) begin
      if (avail[q]) begin
        pick = 2'(q);
      end
    end
  end

  assign replay = order_fetch_q != order_wr_q;
  assign order_room = (order_wr_q - order_commit_q) <= 6'(ORDER_DEPTH - 2);
  assign inflight = {2'b0, tag_a_q.valid} + {2'b0, tag_b_q.valid} + {2'b0, tag_c_q.valid};
  assign credit = ({1'b0, buffer_count} + {1'b0, inflight, 1'b0} + 5'd2) <= 5'(BUFFER_DEPTH);
  // plan a read in the write slot, issue it in the read slot
  assign plan = ~phase_q & credit & ~iq_read_rewind
                & (active_q | replay | ((|avail) & order_room));
  assign issue = phase_q & plan_valid_q & ~iq_read_rewind;

  // choose the packet and the halves of this read
  always_comb begin
    start = ~active_q;
    read_queue = active_q ? cur_queue_q : (replay ? order_q[order_fetch_q[4:0]] : pick);
    start_bytes = desc_bytes_q[read_queue][desc_fetch_q[read_queue][3:0]];
    next_bytes = desc_bytes_q[read_queue][4'(desc_fetch_q[read_queue][3:0] + {3'b0, start})];
    remain = start ? halves_of(start_bytes) : cur_remain_q;
    last_bytes = start ? tail_bytes(start_bytes[2:0]) : cur_last_bytes_q;
    half = fetch_ptr_q[read_queue];
    for (int q = 0; q < QUEUES; q++) begin
      higher[q] = (2'(q) > read_queue) & avail[q];
    end
    order_pushes = (start & ~replay) ? 2'd1 : 2'd0;
    desc_steps = start ? 2'd1 : 2'd0;
    piggyback = 1'b0;

    tag = '0;
    tag.valid = 1'b1;
    tag.bank = read_queue;
    tag.low_bytes = 4'd8;
    tag.high_bytes = 4'd8;
    if (half[0]) begin
      tag.half = 2'b10;
      tag.last[1] = remain == 6'd1;
      tag.high_bytes = (remain == 6'd1) ? last_bytes : 4'd8;
      remain = remain - 6'd1;
      half = half + 10'd1;
    end else if (remain >= 6'd2) begin
      tag.half = 2'b11;
      tag.last[1] = remain == 6'd2;
      tag.high_bytes = (remain == 6'd2) ? last_bytes : 4'd8;
      remain = remain - 6'd2;
      half = half + 10'd2;
    end else begin
      tag.half = 2'b01;
      tag.last[0] = 1'b1;
      tag.low_bytes = last_bytes;
      remain = '0;
      half = half + 10'd1;
      // Take the next packet of this queue from the same line while the read
      // order has room. A chain of such reads would otherwise never recheck it.
      piggyback = ~replay & ~(|higher) & order_room
                  & (start ? avail_two[read_queue] : avail[read_queue]);
      if (piggyback) begin
        remain = halves_of(next_bytes) - 6'd1;
        last_bytes = tail_bytes(next_bytes[2:0]);
        tag.half = 2'b11;
        tag.last[1] = remain == '0;
        tag.high_bytes = (remain == '0) ? last_bytes : 4'd8;
        half = half + 10'd1;
        order_pushes = order_pushes + 2'd1;
        desc_steps = desc_steps + 2'd1;
      end
    end
  end

  // route reads to the planned bank
  assign write_phase = ~phase_q;
  assign bank_rd_line = plan_line_q;
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      bank_rd_issue[q] = issue & (plan_queue_q == 2'(q));
    end
  end

  // the packet the fabric took last
  assign commit_queue = order_q[order_commit_q[4:0]];
  assign commit_bytes = desc_bytes_q[commit_queue][desc_commit_q[commit_queue][3:0]];

  // write pointers and descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      open_queue_q <= '0;
      open_bytes_q <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        wr_ptr_q[q] <= '0;
        wr_commit_q[q] <= '0;
        desc_wr_q[q] <= '0;
      end
    end else begin
      if (iq_wr_valid) begin
        open_queue_q <= wr_queue;
        open_bytes_q <= close_bytes;
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (bank_wr_cancel[q]) begin
          wr_ptr_q[q] <= wr_commit_q[q];
        end else if (bank_wr_valid[q]) begin
          wr_ptr_q[q] <= wr_ptr_q[q] + 10'd1;
        end
        if (iq_commit & (close_queue == 2'(q))) begin
          wr_commit_q[q] <= wr_ptr_q[q] + {9'd0, bank_wr_valid[q]};
          desc_wr_q[q] <= desc_wr_q[q] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iq_commit) begin
      desc_bytes_q[close_queue][desc_wr_q[close_queue][3:0]] <= close_bytes;
    end
  end

  // read pointers, order of reads, commit and rewind
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      plan_valid_q <= 1'b0;
      plan_active_q <= 1'b0;
      plan_queue_q <= '0;
      plan_remain_q <= '0;
      plan_last_bytes_q <= '0;
      plan_half_q <= '0;
      plan_line_q <= '0;
      plan_desc_steps_q <= '0;
      plan_order_pushes_q <= '0;
      plan_replay_start_q <= 1'b0;
      plan_tag_q <= '0;
      active_q <= 1'b0;
      cur_queue_q <= '0;
      cur_remain_q <= '0;
      cur_last_bytes_q <= '0;
      order_wr_q <= '0;
      order_fetch_q <= '0;
      order_commit_q <= '0;
      tag_a_q <= '0;
      tag_b_q <= '0;
      tag_c_q <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        fetch_ptr_q[q] <= '0;
        rd_commit_q[q] <= '0;
        desc_fetch_q[q] <= '0;
        desc_commit_q[q] <= '0;
      end
    end else begin
      phase_q <= ~phase_q;

      if (~phase_q) begin
        plan_valid_q <= plan;
        plan_active_q <= remain != '0;
        plan_queue_q <= read_queue;
        plan_remain_q <= remain;
        plan_last_bytes_q <= last_bytes;
        plan_half_q <= half;
        plan_line_q <= fetch_ptr_q[read_queue][8:1];
        plan_desc_steps_q <= desc_steps;
        plan_order_pushes_q <= order_pushes;
        plan_replay_start_q <= start & replay;
        plan_tag_q <= tag;
      end

      if (issue) begin
        active_q <= plan_active_q;
        cur_queue_q <= plan_queue_q;
        cur_remain_q <= plan_remain_q;
        cur_last_bytes_q <= plan_last_bytes_q;
        fetch_ptr_q[plan_queue_q] <= plan_half_q;
        desc_fetch_q[plan_queue_q] <= desc_fetch_q[plan_queue_q] + {3'b0, plan_desc_steps_q};
        order_fetch_q <= order_fetch_q + {4'b0, plan_order_pushes_q} + {5'b0, plan_replay_start_q};
        order_wr_q <= order_wr_q + {4'b0, plan_order_pushes_q};
      end

      tag_a_q <= issue ? plan_tag_q : '0;
      tag_b_q <= tag_a_q;
      tag_c_q <= tag_b_q;

      if (iq_read_commit) begin
        rd_commit_q[commit_queue] <= rd_commit_q[commit_queue] + {4'b0, halves_of(commit_bytes)};
        desc_commit_q[commit_queue] <= desc_commit_q[commit_queue] + 5'd1;
        order_commit_q <= order_commit_q + 6'd1;
      end

      // undo every read since the last commit
      if (iq_read_rewind) begin
        plan_valid_q <= 1'b0;
        active_q <= 1'b0;
        tag_a_q <= '0;
        tag_b_q <= '0;
        tag_c_q <= '0;
        order_fetch_q <= order_commit_q + {5'b0, iq_read_commit};
        for (int q = 0; q < QUEUES; q++) begin
          fetch_ptr_q[q] <= rd_commit_q[q];
          desc_fetch_q[q] <= desc_commit_q[q];
        end
        if (iq_read_commit) begin
          fetch_ptr_q[commit_queue] <= rd_commit_q[commit_queue] + {4'b0, halves_of(commit_bytes)};
          desc_fetch_q[commit_queue] <= desc_commit_q[commit_queue] + 5'd1;
        end
      end
    end
  end

  // record the read_queue of each packet read, in read order
  always_ff @(posedge clk) begin
    if (issue & (plan_order_pushes_q != '0)) begin
      order_q[order_wr_q[4:0]] <= plan_queue_q;
    end
    if (issue & (plan_order_pushes_q == 2'd2)) begin
      order_q[5'(order_wr_q[4:0] + 5'd1)] <= plan_queue_q;
    end
  end

  // Check that writes and reads never overrun the committed reads, from the first reset on.
  // The flag is a two-state variable, so it starts at zero whatever the power-up state of
  // the logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end else if (reset_seen_q) begin
      for (int q = 0; q < QUEUES; q++) begin
        assert ((wr_ptr_q[q] - rd_commit_q[q]) <= 10'(HALF_LINES));
        assert ((desc_wr_q[q] - desc_commit_q[q]) <= 5'(DESC_DEPTH));
      end
      assert ((order_wr_q - order_commit_q) <= 6'(ORDER_DEPTH));
    end
  end

  assign push_valid = tag_c_q.valid;
  assign push_queue = tag_c_q.bank;
  assign push_half = tag_c_q.half;
  assign push_last = tag_c_q.last;
  assign push_low_bytes = tag_c_q.low_bytes;
  assign push_high_bytes = tag_c_q.high_bytes;
  assign flush = iq_read_rewind;

  // keep the clock one cycle after a pointer moved, so the room flags follow
  assign busy = iq_wr_valid | iq_commit | iq_abort | moved_q | active_q | plan_valid_q
                | tag_a_q.valid | tag_b_q.valid | tag_c_q.valid
                | replay | ((|avail) & order_room);

endmodule
