// Outbound packet assembler

module srio_tx_assembler
  import srio_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         ofifo_rd_valid,
  output logic         ofifo_rd_ready,
  input  logic [127:0] ofifo_rd_data,
  input  logic [4:0]   ofifo_rd_bytes,
  input  logic         ofifo_rd_last,
  input  logic [1:0]   ofifo_rd_prio,
  input  logic         ofifo_rd_credited,
  input  logic         ofifo_flush,

  input  logic         write_phase,
  output logic [1:0]   wr_valid,
  output logic [9:0]   wr_addr0,
  output logic [9:0]   wr_addr1,
  output logic [63:0]  wr_data0,
  output logic [63:0]  wr_data1,

  input  logic         slot_release,
  input  logic [4:0]   slot_released,
  output logic         assembly_req,
  output logic [9:0]   assembly_start,
  output logic [7:0]   assembly_halfwords,
  output logic [1:0]   assembly_prio,
  output logic [4:0]   assembly_slot,
  input  logic         assembly_grant,

  input  logic         credit_clear,
  output logic [11:0]  credit_gray,

  output logic         drop,
  output logic         busy
);

  localparam int STAGE_DEPTH = 4;
  localparam int SLOTS = WINDOW_DEPTH;
  localparam int SLOT_WORDS = MAX_PACKET_BYTES / 8;
  localparam logic [2:0] CREDITS = 3'd4;

  logic         in_packet_q;
  logic         dropping_q;
  logic [9:0]   start_q;
  logic [4:0]   slot_q;
  logic [9:0]   alloc_q;
  logic [8:0]   bytes_q;
  logic [8:0]   bytes_left_q;
  logic [1:0]   prio_q;
  logic         drop_q;
  logic         complete_q;

  logic [SLOTS-1:0] slot_free_q;
  logic [4:0]   free_count_q;
  logic [4:0]   next_slot_q;
  logic [9:0]   next_start_q;

  logic [2:0]   credit_q [4];
  logic [2:0]   credit_count_q [4];
  logic [2:0]   credit_gray_q [4];
  logic [4:0]   reserved_total_q;
  logic [3:0]   grant_room_q;
  logic [1:0]   grant_wait_q;
  logic         credit_wanted_q;

  logic [9:0]   stage_addr_q [STAGE_DEPTH];
  logic [63:0]  stage_data_q [STAGE_DEPTH];
  logic         stage_end_q [STAGE_DEPTH];
  logic [2:0]   stage_count_q;
  logic [1:0]   stage_read_q;
  logic [1:0]   stage_write_q;

  logic         pending_valid_q;
  logic         pending_written_q;
  logic [9:0]   pending_start_q;
  logic [7:0]   pending_halfwords_q;
  logic [1:0]   pending_prio_q;
  logic [4:0]   pending_slot_q;

  // size up the beat on offer
  logic [1:0]   beat_words;
  logic [1:0]   packet_prio;
  logic [9:0]   packet_start;
  logic [4:0]   packet_slot;
  logic [9:0]   write_addr;
  logic [8:0]   bytes_total;
  logic         too_long;
  logic         bad_end;
  logic         partial;
  logic         refused;
  logic         bad_packet;
  logic         stage_room;

  assign beat_words = (ofifo_rd_bytes > 5'd8) ? 2'd2 : 2'd1;
  assign packet_prio = in_packet_q ? prio_q : ofifo_rd_prio;
  assign packet_start = in_packet_q ? start_q : next_start_q;
  assign packet_slot = in_packet_q ? slot_q : next_slot_q;
  assign write_addr = in_packet_q ? alloc_q : next_start_q;
  assign bytes_total = (in_packet_q ? bytes_q : 9'd0) + {4'd0, ofifo_rd_bytes};
  assign too_long = in_packet_q && {4'd0, ofifo_rd_bytes} > bytes_left_q;
  assign bad_end = ofifo_rd_last
                   && ((in_packet_q && (bytes_q[0] ^ ofifo_rd_bytes[0]))
                       || (!in_packet_q && (ofifo_rd_bytes[0] || ofifo_rd_bytes < 5'(MIN_PACKET_BYTES))));
  assign partial = !ofifo_rd_last && ofifo_rd_bytes != 5'd16;
  assign refused = !in_packet_q && !ofifo_rd_credited;
  assign bad_packet = too_long || bad_end || partial || refused;

  // Every packet taken has a credit, so its slot and descriptor are reserved.
  // The next slot is chosen from the registered free map, so no beat is taken
  // in the cycle after a packet's last beat, while its slot leaves the map.
  assign stage_room = stage_count_q <= 3'(STAGE_DEPTH - 2);

  always_comb begin
    if (ofifo_flush || complete_q) begin
      ofifo_rd_ready = 1'b0;
    end else if (dropping_q || bad_packet) begin
      ofifo_rd_ready = 1'b1;
    end else if (ofifo_rd_last && pending_valid_q) begin
      ofifo_rd_ready = 1'b0;
    end else begin
      ofifo_rd_ready = stage_room;
    end
  end

  // classify the accepted beat
  logic accept;
  logic accept_words;
  logic drop_now;
  logic complete;

  assign accept = ofifo_rd_valid && ofifo_rd_ready;
  assign drop_now = accept && !dropping_q && bad_packet;
  assign accept_words = accept && !dropping_q && !bad_packet;
  assign complete = accept_words && ofifo_rd_last;

  // track the packet in assembly
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet_q <= 1'b0;
      dropping_q <= 1'b0;
      start_q <= '0;
      slot_q <= '0;
      alloc_q <= '0;
      bytes_q <= '0;
      prio_q <= '0;
      drop_q <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      if (accept_words) begin
        alloc_q <= write_addr + 10'(beat_words);
      end
      drop_q <= drop_now;
      complete_q <= complete;
      if (ofifo_flush) begin
        in_packet_q <= 1'b0;
        dropping_q <= 1'b0;
      end else if (accept) begin
        if (dropping_q) begin
          dropping_q <= !ofifo_rd_last;
        end else if (drop_now) begin
          in_packet_q <= 1'b0;
          dropping_q <= !ofifo_rd_last;
        end else begin
          in_packet_q <= !ofifo_rd_last;
          bytes_q <= bytes_total;
          bytes_left_q <= 9'(MAX_PACKET_BYTES) - bytes_total;
          if (!in_packet_q) begin
            start_q <= next_start_q;
            slot_q <= next_slot_q;
            prio_q <= ofifo_rd_prio;
          end
        end
      end
    end
  end

  // Keep the free slots. A slot leaves the map in the cycle after its
  // packet's last beat and returns when the window releases its descriptor.
  // The lowest free slot is registered for the next packet.
  logic [SLOTS-1:0] slot_free_d;
  logic [SLOTS-1:0] below_free;
  logic [SLOTS-1:0] lowest_free;
  logic [4:0]       lowest_slot;
  logic [9:0]       lowest_start;

  always_comb begin
    slot_free_d = slot_free_q;
    for (int i = 0; i < SLOTS; i++) begin
      if (complete_q && slot_q == 5'(i)) begin
        slot_free_d[i] = 1'b0;
      end
      if (slot_release && slot_released == 5'(i)) begin
        slot_free_d[i] = 1'b1;
      end
    end
    below_free = slot_free_d << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below_free = below_free | (below_free << span);
    end
    lowest_free = slot_free_d & ~below_free;
    lowest_slot = '0;
    lowest_start = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (lowest_free[i]) begin
        lowest_slot = lowest_slot | 5'(i);
        lowest_start = lowest_start | 10'(i * SLOT_WORDS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free_q <= '1;
      free_count_q <= 5'(SLOTS);
      next_slot_q <= '0;
      next_start_q <= '0;
    end else begin
      slot_free_q <= slot_free_d;
      free_count_q <= free_count_q - 5'(complete_q) + 5'(slot_release);
      next_slot_q <= lowest_slot;
      next_start_q <= lowest_start;
    end
  end

  // Grant fabric credits
  //
  // A credit reserves a slot for one packet of its priority, up to four per
  // priority. It is granted, highest priority first, when the free slots left
  // unreserved after it still hold one for each higher priority that has no
  // credit. A credit returns when its packet is complete or dropped, and the
  // slot count follows one cycle later, as the reserved total does. A slot
  // always has a descriptor, since the window has one for each slot. The
  // grant flags lag two cycles behind the credit counts, so a grant waits two
  // cycles after the last one.
  logic       credit_return;
  logic [1:0] release_prio;
  logic       grant;
  logic [1:0] grant_prio;
  logic [1:0] empty_above [4];

  assign credit_return = accept && !dropping_q && (in_packet_q || ofifo_rd_credited) && (ofifo_rd_last || drop_now);
  assign release_prio = packet_prio;

  always_comb begin
    empty_above[3] = 2'd0;
    for (int p = 2; p >= 0; p--) begin
      empty_above[p] = empty_above[p+1] + 2'(credit_q[p+1] == 3'd0);
    end
  end

  always_comb begin
    grant = 1'b0;
    grant_prio = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (credit_q[p] != CREDITS && grant_room_q[empty_above[p]]) begin
        grant = grant_wait_q == 2'd0 && !credit_clear;
        grant_prio = 2'(p);
      end
    end
  end

  logic [5:0]  slots_open;
  logic [4:0]  reserved_total;

  assign slots_open = {1'b0, free_count_q} - {1'b0, reserved_total_q};

  always_comb begin
    reserved_total = '0;
    for (int p = 0; p < 4; p++) begin
      reserved_total = reserved_total + {2'd0, credit_q[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || credit_clear) begin
      for (int p = 0; p < 4; p++) begin
        credit_q[p] <= '0;
        credit_count_q[p] <= '0;
        credit_gray_q[p] <= '0;
      end
      reserved_total_q <= '0;
      grant_room_q <= '0;
      grant_wait_q <= 2'd2;
      credit_wanted_q <= 1'b1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (grant && grant_prio == 2'(p)) begin
          credit_count_q[p] <= credit_count_q[p] + 3'd1;
          credit_gray_q[p] <= (credit_count_q[p] + 3'd1) ^ ((credit_count_q[p] + 3'd1) >> 1);
        end
        if (grant && grant_prio == 2'(p) && !(credit_return && release_prio == 2'(p))) begin
          credit_q[p] <= credit_q[p] + 3'd1;
        end else if (!(grant && grant_prio == 2'(p)) && credit_return && release_prio == 2'(p)
                     && credit_q[p] != 3'd0) begin
          credit_q[p] <= credit_q[p] - 3'd1;
        end
      end
      reserved_total_q <= reserved_total;
      for (int k = 0; k < 4; k++) begin
        grant_room_q[k] <= !slots_open[5] && slots_open >= 6'(k + 1);
      end
      grant_wait_q <= grant ? 2'd2 : grant_wait_q - 2'(grant_wait_q != 2'd0);
      credit_wanted_q <= reserved_total != 5'(4 * CREDITS);
    end
  end

  assign credit_gray = {credit_gray_q[3], credit_gray_q[2], credit_gray_q[1], credit_gray_q[0]};

  // stage words for the write slots
  logic [1:0] stage_pop;
  logic [1:0] stage_second;
  logic [1:0] push_first;
  logic [1:0] push_second;
  logic [1:0] head_valid;

  // take two words only when they fall into different halves of a line
  assign stage_second = stage_read_q + 2'd1;
  assign head_valid[0] = stage_count_q != 3'd0;
  assign head_valid[1] = stage_count_q >= 3'd2
                         && stage_addr_q[stage_second][0] != stage_addr_q[stage_read_q][0];
  assign stage_pop = write_phase ? 2'd0 : {1'b0, head_valid[0]} + {1'b0, head_valid[1]};
  assign push_first = stage_write_q;
  assign push_second = stage_write_q + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count_q <= '0;
      stage_read_q <= '0;
      stage_write_q <= '0;
    end else begin
      stage_read_q <= stage_read_q + stage_pop;
      if (accept_words) begin
        stage_write_q <= stage_write_q + beat_words;
        stage_count_q <= stage_count_q + {1'b0, beat_words} - {1'b0, stage_pop};
      end else begin
        stage_count_q <= stage_count_q - {1'b0, stage_pop};
      end
    end
    if (accept_words) begin
      stage_addr_q[push_first] <= write_addr;
      stage_data_q[push_first] <= ofifo_rd_data[63:0];
      stage_end_q[push_first] <= ofifo_rd_last && beat_words == 2'd1;
      if (beat_words == 2'd2) begin
        stage_addr_q[push_second] <= write_addr + 10'd1;
        stage_data_q[push_second] <= ofifo_rd_data[127:64];
        stage_end_q[push_second] <= ofifo_rd_last;
      end
    end
  end

  // Load the write request in the cycle before each write slot, so that the
  // bank request registers see registers only.
  logic [1:0]  request_valid_q;
  logic [9:0]  request_addr_q [2];
  logic [63:0] request_data_q [2];

  always_ff @(posedge clk) begin
    if (rst || write_phase) begin
      request_valid_q <= '0;
    end else begin
      request_valid_q <= head_valid;
    end
    if (!write_phase) begin
      request_addr_q[0] <= stage_addr_q[stage_read_q];
      request_data_q[0] <= stage_data_q[stage_read_q];
      request_addr_q[1] <= stage_addr_q[stage_second];
      request_data_q[1] <= stage_data_q[stage_second];
    end
  end

  assign wr_valid = request_valid_q;
  assign wr_addr0 = request_addr_q[0];
  assign wr_data0 = request_data_q[0];
  assign wr_addr1 = request_addr_q[1];
  assign wr_data1 = request_data_q[1];

  // hand the complete packet to the window once its last word is written
  logic end_written;

  assign end_written = (head_valid[0] && stage_end_q[stage_read_q])
                       || (head_valid[1] && stage_end_q[stage_second]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= 1'b0;
      pending_written_q <= 1'b0;
    end else if (complete) begin
      pending_valid_q <= 1'b1;
      pending_written_q <= 1'b0;
    end else begin
      if (assembly_grant) begin
        pending_valid_q <= 1'b0;
      end
      if (end_written && !write_phase) begin
        pending_written_q <= 1'b1;
      end
    end
    if (complete) begin
      pending_start_q <= packet_start;
      pending_halfwords_q <= bytes_total[8:1];
      pending_prio_q <= packet_prio;
      pending_slot_q <= packet_slot;
    end
  end

  assign assembly_req = pending_valid_q && pending_written_q;
  assign assembly_start = pending_start_q;
  assign assembly_halfwords = pending_halfwords_q;
  assign assembly_prio = pending_prio_q;
  assign assembly_slot = pending_slot_q;
  assign drop = drop_q;
  assign busy = in_packet_q || dropping_q || stage_count_q != 3'd0 || request_valid_q != 2'b00
                || pending_valid_q || drop_q || credit_wanted_q;

endmodule
