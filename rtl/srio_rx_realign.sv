// Receive data realignment into queue words

module srio_rx_realign
  import srio_pkg::*;
(
  input  logic        clk_rx,
  input  logic        rst,
  // packet data from the checks
  input  logic [1:0]  path_count,
  input  logic [31:0] path_data0,
  input  logic [31:0] path_data1,
  input  logic        path_first,
  input  logic [1:0]  path_prio,
  input  logic        path_icrc0,
  input  logic        path_icrc1,
  input  logic        path_end,
  input  logic        path_end_after_data,
  input  logic        path_end_drop,
  input  logic        path_end_commit,
  // queue words
  output logic        iq_wr_valid,
  output logic [63:0] iq_wr_data,
  output logic [3:0]  iq_wr_bytes,
  output logic        iq_wr_first,
  output logic [1:0]  iq_wr_prio,
  output logic        iq_commit,
  output logic        iq_abort
);

  localparam int MAX_WORDS = MAX_PACKET_BYTES / 8;

  // held-back symbol, accumulator and tail word
  logic        held_valid_q;
  logic [31:0] held_q;
  logic        held_icrc_q;
  logic [15:0] acc_q [3];
  logic [1:0]  acc_units_q;
  logic [5:0]  words_q;
  logic        first_word_q;
  logic [1:0]  prio_q;
  logic        tail_valid_q;
  logic [15:0] tail_q [2];
  logic [1:0]  tail_units_q;
  logic        tail_commit_q;

  logic [15:0] units [4];
  logic [2:0]  unit_count;
  logic [15:0] packed_units [7];
  logic [2:0]  packed_count;
  logic        finish;
  logic        drop;
  logic        emit;
  logic        emit_tail;
  logic        new_packet;
  logic        keep_data;
  logic        capped;
  logic [15:0] next_acc [3];
  logic [1:0]  next_acc_units;
  logic        next_held_valid;
  logic [31:0] next_held;
  logic        next_held_icrc;

  // two-byte units of a symbol, first line byte in the low half
  function automatic logic [15:0] swap(input logic [15:0] half);
    return {half[7:0], half[15:8]};
  endfunction

  assign finish = path_end & ~path_end_drop;
  assign drop = path_end & path_end_drop;
  assign new_packet = (path_count != '0) & path_first;
  assign keep_data = ~(path_end & path_end_after_data);
  assign capped = words_q == 6'(MAX_WORDS);

  // collect the units released this cycle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      units[i] = '0;
    end
    unit_count = '0;

    if (path_end & ~path_end_after_data) begin
      // packet ended before this cycle's data: the held symbol is its last
      if (held_q[15:0] != '0) begin
        units[0] = swap(held_q[31:16]);
        unit_count = 3'd1;
      end
    end else if (path_end) begin
      // packet ends after data0: held symbol, then data0 as the last
      if (held_icrc_q) begin
        units[0] = swap(held_q[15:0]);
        unit_count = 3'd1;
      end else begin
        units[0] = swap(held_q[31:16]);
        units[1] = swap(held_q[15:0]);
        unit_count = 3'd2;
      end
      if (path_data0[15:0] != '0) begin
        units[unit_count[1:0]] = swap(path_data0[31:16]);
        unit_count = unit_count + 3'd1;
      end
    end else begin
      // stream: release the held symbol and all but the newest data symbol
      if (held_valid_q & (path_count != '0)) begin
        if (held_icrc_q) begin
          units[0] = swap(held_q[15:0]);
          unit_count = 3'd1;
        end else begin
          units[0] = swap(held_q[31:16]);
          units[1] = swap(held_q[15:0]);
          unit_count = 3'd2;
        end
      end
      if (path_count == 2'd2) begin
        if (path_icrc0) begin
          units[unit_count[1:0]] = swap(path_data0[15:0]);
          unit_count = unit_count + 3'd1;
        end else begin
          units[unit_count[1:0]] = swap(path_data0[31:16]);
          units[unit_count[1:0] + 2'd1] = swap(path_data0[15:0]);
          unit_count = unit_count + 3'd2;
        end
      end
    end
  end

  // append the units to the accumulator
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      packed_units[i] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < acc_units_q) begin
        packed_units[i] = acc_q[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < unit_count) begin
        packed_units[3'(i) + {1'b0, acc_units_q}] = units[i];
      end
    end
    packed_count = {1'b0, acc_units_q} + unit_count;
  end

  // emit a full word, or the final word of a finishing packet
  assign emit = ~tail_valid_q & ~capped & ~drop & ((packed_count >= 3'd4) | (finish & (packed_count != '0)));
  assign emit_tail = tail_valid_q;

  // next accumulator, held symbol
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      next_acc[i] = packed_units[i + 4];
    end
    next_acc_units = (packed_count >= 3'd4) ? 2'(packed_count - 3'd4) : packed_count[1:0];
    if (packed_count < 3'd4) begin
      for (int i = 0; i < 3; i++) begin
        next_acc[i] = packed_units[i];
      end
    end
    next_held_valid = held_valid_q;
    next_held = held_q;
    next_held_icrc = held_icrc_q;

    if (path_end) begin
      next_acc_units = '0;
      next_held_valid = 1'b0;
    end

    // start a new packet after the end, or continue the current one
    if (keep_data & (path_count != '0)) begin
      next_held_valid = 1'b1;
      next_held = (path_count == 2'd2) ? path_data1 : path_data0;
      next_held_icrc = (path_count == 2'd2) ? path_icrc1 : path_icrc0;
      if (new_packet) begin
        next_acc_units = '0;
        if (path_count == 2'd2) begin
          next_acc[0] = swap(path_data0[31:16]);
          next_acc[1] = swap(path_data0[15:0]);
          next_acc_units = 2'd2;
        end
      end
    end
  end

  // register packing state
  always_ff @(posedge clk_rx) begin
    if (rst) begin
      held_valid_q <= 1'b0;
      acc_units_q <= '0;
      words_q <= '0;
      first_word_q <= 1'b0;
      tail_valid_q <= 1'b0;
      tail_units_q <= '0;
      tail_commit_q <= 1'b0;
    end else begin
      held_valid_q <= next_held_valid;
      acc_units_q <= next_acc_units;
      if (new_packet & keep_data) begin
        words_q <= '0;
        first_word_q <= 1'b1;
      end else if (emit) begin
        words_q <= words_q + 6'd1;
        first_word_q <= 1'b0;
      end
      tail_valid_q <= finish & emit & (packed_count > 3'd4);
      tail_units_q <= 2'(packed_count - 3'd4);
      tail_commit_q <= path_end_commit;
    end
  end

  always_ff @(posedge clk_rx) begin
    held_q <= next_held;
    held_icrc_q <= next_held_icrc;
    for (int i = 0; i < 3; i++) begin
      acc_q[i] <= next_acc[i];
    end
    for (int i = 0; i < 2; i++) begin
      tail_q[i] <= packed_units[i + 4];
    end
    if (new_packet & keep_data) begin
      prio_q <= path_prio;
    end
  end

  // register queue words
  always_ff @(posedge clk_rx) begin
    if (rst) begin
      iq_wr_valid <= 1'b0;
      iq_commit <= 1'b0;
      iq_abort <= 1'b0;
    end else if (emit_tail) begin
      iq_wr_valid <= 1'b1;
      iq_commit <= tail_commit_q;
      iq_abort <= ~tail_commit_q;
    end else begin
      iq_wr_valid <= emit;
      iq_commit <= finish & path_end_commit & ~(emit & (packed_count > 3'd4));
      iq_abort <= finish & ~path_end_commit & ~(emit & (packed_count > 3'd4));
    end
  end

  always_ff @(posedge clk_rx) begin
    if (emit_tail) begin
      iq_wr_data <= {32'h0, tail_q[1], tail_q[0]};
      iq_wr_bytes <= {1'b0, tail_units_q, 1'b0};
      iq_wr_first <= 1'b0;
    end else begin
      iq_wr_data <= {packed_units[3], packed_units[2], packed_units[1], packed_units[0]};
      iq_wr_bytes <= (packed_count >= 3'd4) ? 4'd8 : {packed_count, 1'b0};
      iq_wr_first <= first_word_q;
    end
    iq_wr_prio <= prio_q;
  end

endmodule
