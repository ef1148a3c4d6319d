// Packet sender: replay reads, ackID, CRC-16 and pad

module srio_tx_sender
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cut,
  input  logic        send_enable,
  input  logic        write_phase,

  input  logic        choice_valid,
  input  logic [4:0]  choice_index,
  input  logic [9:0]  choice_start,
  input  logic [7:0]  choice_halfwords,
  input  logic [4:0]  next_ackid,
  output logic        send_req,
  output logic [4:0]  send_index,
  input  logic        send_grant,

  output logic [1:0]  rd_valid,
  output logic [9:0]  rd_addr,
  output logic [12:0] rd_tag,
  input  logic [1:0]  rdata_valid,
  input  logic [63:0] rdata0,
  input  logic [63:0] rdata1,
  input  logic [12:0] rdata_tag,

  output logic        stream_valid,
  output logic [63:0] stream_data,
  output logic        stream_double,
  output logic [1:0]  stream_last,
  input  logic        stream_ready,
  output logic        busy
);

  localparam int BUFFER_DEPTH = 8;
  localparam logic [8:0] INTERMEDIATE_HALFWORDS = 9'(INTERMEDIATE_CRC_AFTER / 2);
  localparam logic [5:0] INTERMEDIATE_CYCLE = 6'(INTERMEDIATE_CRC_AFTER / 8);

  function automatic logic [15:0] crc16_halfword(input logic [15:0] crc, input logic [15:0] data);
    return crc16_byte(crc16_byte(crc, data[15:8]), data[7:0]);
  endfunction

  function automatic logic [5:0] words_of(input logic [7:0] halfwords);
    return 6'((halfwords + 8'd3) >> 2);
  endfunction

  // take the window's choice as the next packet
  logic       read_active_q;
  logic [9:0] read_addr_q;
  logic [5:0] read_left_q;
  logic       next_valid_q;
  logic [9:0] next_start_q;
  logic [7:0] next_halfwords_q;
  logic [4:0] next_ackid_q;
  logic       load_read;

  // Ask for the next packet only near the end of the current read, so that its
  // stamp and its priority choice stay close to its transmission.
  assign send_req = send_enable && choice_valid && !next_valid_q && !cut
                    && (!read_active_q || read_left_q <= 6'd4);
  assign send_index = choice_index;

  always_ff @(posedge clk) begin
    if (rst || cut) begin
      next_valid_q <= 1'b0;
    end else if (send_grant) begin
      next_valid_q <= 1'b1;
    end else if (load_read) begin
      next_valid_q <= 1'b0;
    end
    if (send_grant) begin
      next_start_q <= choice_start;
      next_halfwords_q <= choice_halfwords;
      next_ackid_q <= next_ackid;
    end
  end

  // read two words in each read slot while the buffer has room
  logic [4:0] read_ackid_q;
  logic [7:0] read_halfwords_q;
  logic [3:0] inflight_q;
  logic       issue;
  logic       read_done;
  logic [1:0] issued;
  logic       consume;

  assign issue = !write_phase && read_active_q && !cut && inflight_q <= 4'(BUFFER_DEPTH - 2);
  assign read_done = issue && read_left_q <= 6'd2;
  assign load_read = next_valid_q && (!read_active_q || read_done);
  assign issued = issue ? ((read_left_q >= 6'd2) ? 2'd2 : 2'd1) : 2'd0;
  assign rd_valid = issue ? {read_left_q >= 6'd2, 1'b1} : 2'b00;
  assign rd_addr = read_addr_q;
  assign rd_tag = {read_ackid_q, read_halfwords_q};

  always_ff @(posedge clk) begin
    if (rst || cut) begin
      read_active_q <= 1'b0;
      inflight_q <= '0;
    end else begin
      inflight_q <= inflight_q + {2'b00, issued} - {3'b000, consume};
      if (load_read) begin
        read_active_q <= 1'b1;
      end else if (read_done) begin
        read_active_q <= 1'b0;
      end
    end
    if (load_read) begin
      read_addr_q <= next_start_q;
      read_left_q <= words_of(next_halfwords_q);
      read_ackid_q <= next_ackid_q;
      read_halfwords_q <= next_halfwords_q;
    end else if (issue) begin
      read_addr_q <= read_addr_q + 10'd2;
      read_left_q <= read_left_q - {4'd0, issued};
    end
  end

  // buffer returned words, head in entry 0
  logic [63:0] buffer_data_q [BUFFER_DEPTH];
  logic [12:0] buffer_tag_q [BUFFER_DEPTH];
  logic [3:0]  buffer_count_q;
  logic [3:0]  buffer_kept;

  assign buffer_kept = buffer_count_q - {3'b000, consume};

  always_ff @(posedge clk) begin
    if (rst || cut) begin
      buffer_count_q <= '0;
    end else begin
      buffer_count_q <= buffer_kept + {3'b000, rdata_valid[0]} + {3'b000, rdata_valid[1]};
    end
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (consume && i < BUFFER_DEPTH - 1) begin
        buffer_data_q[i] <= buffer_data_q[i + 1];
        buffer_tag_q[i] <= buffer_tag_q[i + 1];
      end
      if (rdata_valid[0] && buffer_kept == 4'(i)) begin
        buffer_data_q[i] <= rdata0;
        buffer_tag_q[i] <= rdata_tag;
      end
      if (rdata_valid[1] && buffer_kept + {3'b000, rdata_valid[0]} == 4'(i)) begin
        buffer_data_q[i] <= rdata1;
        buffer_tag_q[i] <= rdata_tag;
      end
    end
  end

  // lay out the packet on the line, four half-words a cycle
  logic        line_active_q;
  logic [5:0]  line_cycle_q;
  logic [5:0]  line_words_q;
  logic [5:0]  line_last_q;
  logic [8:0]  line_final_q;
  logic [8:0]  line_total_q;
  logic        line_intermediate_q;
  logic        shifted_q;
  logic        intermediate_here_q;
  logic [15:0] crc_q;
  logic [15:0] carry_q;

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_double_q;
  logic [1:0]  out_last_q;

  logic [63:0] head_data;
  logic        head_valid;
  logic [7:0]  head_halfwords;
  logic [4:0]  head_ackid;
  logic [5:0]  step;
  logic        need_word;
  logic        advance;
  logic        last_step;

  assign head_data = buffer_data_q[0];
  assign head_valid = buffer_count_q != 4'd0;
  assign head_halfwords = buffer_tag_q[0][7:0];
  assign head_ackid = buffer_tag_q[0][12:8];
  assign step = line_active_q ? line_cycle_q : 6'd0;
  assign need_word = !line_active_q || line_cycle_q < line_words_q;
  assign advance = (line_active_q || head_valid) && !cut && (!out_valid_q || stream_ready)
                   && (!need_word || head_valid);
  assign consume = advance && need_word;
  assign last_step = line_active_q && line_cycle_q == line_last_q;

  // size up a starting packet for the cycles after its first
  logic       head_intermediate;
  logic [8:0] head_final;
  logic [8:0] head_total;

  assign head_intermediate = {1'b0, head_halfwords} > INTERMEDIATE_HALFWORDS;
  assign head_final = {1'b0, head_halfwords} + {8'd0, head_intermediate};
  assign head_total = (head_final + 9'd2) & 9'h1FE;

  // select data half-words, first byte of each in the upper half
  logic [15:0] word_halfword [4];
  logic [15:0] data_halfword [4];
  logic [15:0] crc_halfword [4];
  logic [15:0] partial_crc [5];
  logic [15:0] out_halfword [4];
  logic [8:0]  position [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_halfword[j] = {head_data[16*j +: 8], head_data[16*j+8 +: 8]};
    end
    data_halfword[0] = shifted_q ? carry_q : word_halfword[0];
    for (int j = 1; j < 4; j++) begin
      data_halfword[j] = shifted_q ? word_halfword[j-1] : word_halfword[j];
    end
    for (int j = 0; j < 4; j++) begin
      crc_halfword[j] = data_halfword[j];
      position[j] = {1'b0, step, 2'(j)};
    end

    // insert the ackID, and leave it and the reserved bit out of the CRC
    if (!line_active_q) begin
      data_halfword[0] = {head_ackid, data_halfword[0][10:0]};
      crc_halfword[0] = {6'd0, data_halfword[0][9:0]};
    end

    // continue from zero after the intermediate CRC, which checks itself
    partial_crc[0] = line_active_q ? crc_q : 16'hFFFF;
    partial_crc[1] = intermediate_here_q ? 16'h0000 : crc16_halfword(partial_crc[0], crc_halfword[0]);
    for (int j = 1; j < 4; j++) begin
      partial_crc[j+1] = crc16_halfword(partial_crc[j], crc_halfword[j]);
    end

    for (int j = 0; j < 4; j++) begin
      if (intermediate_here_q && j == 0) begin
        out_halfword[j] = partial_crc[0];
      end else if (line_active_q && position[j] == line_final_q) begin
        out_halfword[j] = partial_crc[j];
      end else if (line_active_q && position[j] > line_final_q) begin
        out_halfword[j] = 16'h0000;
      end else begin
        out_halfword[j] = data_halfword[j];
      end
    end
  end

  // step the generator and load the output register
  logic out_double;

  assign out_double = !line_active_q || position[2] < line_total_q;

  always_ff @(posedge clk) begin
    if (rst || cut) begin
      line_active_q <= 1'b0;
      shifted_q <= 1'b0;
      intermediate_here_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else if (advance) begin
      line_active_q <= !last_step;

      // Register the shift and intermediate-CRC flags a cycle ahead, to keep
      // the cycle-number decode out of the CRC-16 path.
      shifted_q <= line_active_q && !last_step && line_intermediate_q
                   && line_cycle_q >= INTERMEDIATE_CYCLE - 6'd1;
      intermediate_here_q <= line_active_q && !last_step && line_intermediate_q
                             && line_cycle_q == INTERMEDIATE_CYCLE - 6'd1;
      out_valid_q <= 1'b1;
    end else if (stream_ready) begin
      out_valid_q <= 1'b0;
    end
    if (advance) begin
      line_cycle_q <= step + 6'd1;
      crc_q <= partial_crc[4];
      if (shifted_q) begin
        carry_q <= word_halfword[3];
      end
      out_data_q <= {out_halfword[2], out_halfword[3], out_halfword[0], out_halfword[1]};
      out_double_q <= out_double;
      out_last_q <= last_step ? (out_double ? 2'b10 : 2'b01) : 2'b00;
    end
    if (advance && !line_active_q) begin
      line_words_q <= words_of(head_halfwords);
      line_last_q <= 6'((head_total - 9'd1) >> 2);
      line_final_q <= head_final;
      line_total_q <= head_total;
      line_intermediate_q <= head_intermediate;
    end
  end

  assign stream_valid = out_valid_q;
  assign stream_data = out_data_q;
  assign stream_double = out_double_q;
  assign stream_last = out_last_q;
  assign busy = next_valid_q || read_active_q || inflight_q != 4'd0 || line_active_q
                || out_valid_q || send_req;

endmodule
