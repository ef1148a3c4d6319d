// Crossing FIFO, 64 x 128 with sideband

module srio_afifo (
  input  logic         scan_en,

  input  logic         write_clk,
  input  logic         write_gated_clk,
  input  logic         write_rst,
  input  logic         write_other_rst,
  input  logic         write_quiet,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [127:0] write_data,
  input  logic [4:0]   write_bytes,
  input  logic         write_last,
  input  logic [1:0]   write_prio,
  input  logic         write_credited,
  output logic         write_stop,
  output logic         write_initiating,
  output logic         write_flush,
  output logic         write_hold,
  output logic         write_active,

  input  logic         read_clk,
  input  logic         read_gated_clk,
  input  logic         read_rst,
  input  logic         read_other_rst,
  input  logic         read_quiet,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [127:0] read_data,
  output logic [4:0]   read_bytes,
  output logic         read_last,
  output logic [1:0]   read_prio,
  output logic         read_credited,
  output logic         read_stop,
  output logic         read_flush,
  output logic         read_active
);

  localparam int DEPTH = 64;
  localparam int POINTER_BITS = 7;
  localparam int SIDE_BITS = 9;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic write_request;
  logic write_acknowledge;
  logic read_request;
  logic read_acknowledge;
  logic read_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  // The read side's own reset phase has no user here.
  logic read_initiating;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] packet_count_q;
  logic [POINTER_BITS-1:0] packet_count_next;
  logic [POINTER_BITS-1:0] packet_gray_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] read_gray_q;

  logic [SIDE_BITS-1:0] side_q [DEPTH];

  // flush handshake of each side
  srio_flush_handshake u_write_flush (
    .clk              (write_clk),
    .rst              (write_rst),
    .other_rst        (write_other_rst),
    .quiet            (write_quiet),
    .peer_request     (read_request),
    .peer_acknowledge (read_acknowledge),
    .request          (write_request),
    .acknowledge      (write_acknowledge),
    .initiating       (write_initiating),
    .stop             (write_stop),
    .hold             (write_hold),
    .flush            (write_flush)
  );

  srio_flush_handshake u_read_flush (
    .clk              (read_clk),
    .rst              (read_rst),
    .other_rst        (read_other_rst),
    .quiet            (read_quiet),
    .peer_request     (write_request),
    .peer_acknowledge (write_acknowledge),
    .request          (read_request),
    .acknowledge      (read_acknowledge),
    .initiating       (read_initiating),
    .stop             (read_stop),
    .hold             (read_hold),
    .flush            (read_flush)
  );

  // write side

  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer_seen_q;
  logic [POINTER_BITS-1:0] used;
  logic                    ready_q;
  logic                    transfer;
  logic                    stage_valid_q;
  logic [127:0]            stage_data_q;
  logic [4:0]              stage_bytes_q;
  logic                    stage_last_q;
  logic [1:0]              stage_prio_q;
  logic                    stage_credited_q;

  // synchronize the read pointer
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_gray_sync
    srio_sync u_sync (
      .clk (write_clk),
      .rst (write_hold),
      .d   (read_gray_q[i]),
      .q   (read_gray_seen[i])
    );
  end

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      read_pointer_seen_q <= '0;
    end else begin
      read_pointer_seen_q <= from_gray(read_gray_seen);
    end
  end

  // count entries written or staged, and accept while one more fits
  assign used = write_pointer_q - read_pointer_seen_q + POINTER_BITS'(stage_valid_q);
  assign transfer = write_valid & write_ready;

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      ready_q <= 1'b0;
    end else if (transfer) begin
      ready_q <= used < POINTER_BITS'(DEPTH - 1);
    end else begin
      ready_q <= used < POINTER_BITS'(DEPTH);
    end
  end

  assign write_ready = ready_q & ~write_stop;

  // Stage the beat in every cycle, so that tvalid drives no load enable on
  // 136 flops. Only a staged beat marked valid is written.
  always_ff @(posedge write_gated_clk) begin
    stage_data_q <= write_data;
    stage_bytes_q <= write_bytes;
    stage_last_q <= write_last;
    stage_prio_q <= write_prio;
    stage_credited_q <= write_credited;
  end

  // write the entry and publish whole packets
  assign packet_count_next = packet_count_q + POINTER_BITS'(stage_valid_q & stage_last_q);

  always_ff @(posedge write_gated_clk) begin
    if (write_hold) begin
      stage_valid_q <= 1'b0;
      write_pointer_q <= '0;
      packet_count_q <= '0;
      packet_gray_q <= '0;
    end else begin
      stage_valid_q <= transfer;
      write_pointer_q <= write_pointer_q + POINTER_BITS'(stage_valid_q);
      packet_count_q <= packet_count_next;
      packet_gray_q <= to_gray(packet_count_next);
    end
  end

  always_ff @(posedge write_gated_clk) begin
    if (stage_valid_q) begin
      side_q[write_pointer_q[5:0]] <= {stage_last_q, stage_credited_q, stage_bytes_q, stage_prio_q};
    end
  end

  assign write_active = write_hold | stage_valid_q;

  // data macros

  logic         fetch_valid_q;
  logic [5:0]   fetch_address_q;
  logic [63:0]  bank_low_data;
  logic [63:0]  bank_high_data;

  srio_regfile_64x64 u_bank_low (
    .wclk    (write_gated_clk),
    .rclk    (read_gated_clk),
    .scan_en (scan_en),
    .wen     (stage_valid_q),
    .waddr   (write_pointer_q[5:0]),
    .wdata   (stage_data_q[63:0]),
    .ren     (fetch_valid_q),
    .raddr   (fetch_address_q),
    .rdata   (bank_low_data)
  );

  srio_regfile_64x64 u_bank_high (
    .wclk    (write_gated_clk),
    .rclk    (read_gated_clk),
    .scan_en (scan_en),
    .wen     (stage_valid_q),
    .waddr   (write_pointer_q[5:0]),
    .wdata   (stage_data_q[127:64]),
    .ren     (fetch_valid_q),
    .raddr   (fetch_address_q),
    .rdata   (bank_high_data)
  );

  // read side

  logic [POINTER_BITS-1:0] packet_gray_seen;
  logic [POINTER_BITS-1:0] packets_seen_q;
  logic [POINTER_BITS-1:0] packets_view_q;
  logic [POINTER_BITS-1:0] packets_started_q;
  logic                    pending_q;
  logic                    issue_in_packet_q;
  logic [SIDE_BITS-1:0]    side_at_read;
  logic [SIDE_BITS-1:0]    fetch_side_q;
  logic                    macro_valid_q;
  logic [SIDE_BITS-1:0]    macro_side_q;
  logic [1:0]              queue_write_q;
  logic [1:0]              queue_read_q;
  logic [127:0]            queue_data_q [2];
  logic [SIDE_BITS-1:0]    queue_side_q [2];
  logic                    queue_waiting;
  logic                    head_valid_q;
  logic [127:0]            head_data_q;
  logic [SIDE_BITS-1:0]    head_side_q;
  logic                    head_take;
  logic [127:0]            head_next_data;
  logic [SIDE_BITS-1:0]    head_next_side;
  logic [1:0]              occupancy;
  logic                    pop;
  logic                    start_ready;
  logic                    issue;
  logic                    issue_start;
  logic                    issue_wanted;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] packets_started_next;

  // synchronize the published packet count
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_packet_gray_sync
    srio_sync u_sync (
      .clk (read_clk),
      .rst (read_hold),
      .d   (packet_gray_q[i]),
      .q   (packet_gray_seen[i])
    );
  end

  // Take the count through one more register. The peer's cleared count can
  // arrive a cycle before its flush request, and the extra stage lets the
  // request stop new packets first.
  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      packets_seen_q <= '0;
      packets_view_q <= '0;
      pending_q <= 1'b0;
    end else begin
      packets_seen_q <= from_gray(packet_gray_seen);
      packets_view_q <= packets_seen_q;
      pending_q <= packets_view_q != packets_started_q;
    end
  end

  // fetch whole packets, up to three beats ahead of the consumer
  assign side_at_read = side_q[read_pointer_q[5:0]];
  assign occupancy = 2'(fetch_valid_q) + 2'(macro_valid_q) + 2'(head_valid_q) + (queue_write_q - queue_read_q);
  assign pop = read_valid & read_ready;
  assign start_ready = ~read_stop & (packets_view_q != packets_started_q);
  assign issue_wanted = ~read_hold & (issue_in_packet_q | start_ready);
  assign issue = issue_wanted & ((occupancy != 2'd3) | pop);
  assign issue_start = issue & ~issue_in_packet_q;
  assign read_pointer_next = read_pointer_q + POINTER_BITS'(1);
  assign packets_started_next = packets_started_q + POINTER_BITS'(1);

  always_ff @(posedge read_gated_clk) begin
    if (read_hold) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      packets_started_q <= '0;
      issue_in_packet_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      macro_valid_q <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer_q <= read_pointer_next;
        issue_in_packet_q <= ~side_at_read[SIDE_BITS-1];
      end
      if (issue_start) begin
        packets_started_q <= packets_started_next;
      end
      read_gray_q <= to_gray(read_pointer_q);
      fetch_valid_q <= issue;
      macro_valid_q <= fetch_valid_q;
    end
  end

  always_ff @(posedge read_gated_clk) begin
    fetch_address_q <= read_pointer_q[5:0];
    fetch_side_q <= side_at_read;
    macro_side_q <= fetch_side_q;
  end

  // Every beat from the macros enters a two-entry queue, and the head takes
  // the oldest waiting beat, or the arriving one straight away. Only the head
  // depends on pop, which follows tready from the port. The head's sideband
  // is reset, so that tlast, tkeep and tuser are never unknown at the ports.
  assign queue_waiting = queue_write_q != queue_read_q;
  assign head_take = (pop | ~head_valid_q) & (queue_waiting | macro_valid_q);

  always_comb begin
    if (queue_waiting) begin
      head_next_data = queue_data_q[queue_read_q[0]];
      head_next_side = queue_side_q[queue_read_q[0]];
    end else begin
      head_next_data = {bank_high_data, bank_low_data};
      head_next_side = macro_side_q;
    end
  end

  always_ff @(posedge read_gated_clk) begin
    if (read_hold) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      head_valid_q <= 1'b0;
      head_side_q <= '0;
    end else begin
      queue_write_q <= queue_write_q + 2'(macro_valid_q);
      queue_read_q <= queue_read_q + 2'(head_take);
      head_valid_q <= head_take | (head_valid_q & ~pop);
      if (head_take) begin
        head_side_q <= head_next_side;
      end
    end
  end

  always_ff @(posedge read_gated_clk) begin
    if (macro_valid_q) begin
      queue_data_q[queue_write_q[0]] <= {bank_high_data, bank_low_data};
      queue_side_q[queue_write_q[0]] <= macro_side_q;
    end
    if (head_take) begin
      head_data_q <= head_next_data;
    end
  end

  assign read_valid = head_valid_q & ~read_hold;
  assign read_data = head_data_q;
  assign read_prio = head_side_q[1:0];
  assign read_bytes = head_side_q[6:2];
  assign read_credited = head_side_q[7];
  assign read_last = head_side_q[8];

  assign read_active = read_hold | pending_q | issue_in_packet_q | fetch_valid_q | macro_valid_q
                     | head_valid_q;

endmodule
