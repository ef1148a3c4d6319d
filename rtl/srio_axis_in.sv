// Fabric input stream

module srio_axis_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,
  output logic [3:0]   s_axis_credit,

  input  logic [11:0]  credit_gray,

  output logic         write_valid,
  input  logic         write_ready,
  output logic [127:0] write_data,
  output logic [4:0]   write_bytes,
  output logic         write_last,
  output logic [1:0]   write_prio,
  output logic         write_credited,
  input  logic         write_stop,
  input  logic         write_hold,
  input  logic         write_flush
);

  logic in_packet_q;
  logic drop_q;
  logic open_q;
  logic held_q;
  logic take;
  logic start;

  // Take beats only while the FIFO writes them, or while a cut packet is
  // dropped. port_enable falls with the fabric reset, before rst does. After
  // a flush, new packets wait until the first credit has been shown.
  assign s_axis_tready = port_enable & (drop_q ? ~write_stop : write_ready & open_q);
  assign take = s_axis_tvalid & s_axis_tready;
  assign start = take & ~in_packet_q & ~drop_q;

  // Count the bytes of the contiguous tkeep as the position of its last set
  // bit, which takes two gate levels where an adder tree takes five.
  always_comb begin
    write_bytes[4] = s_axis_tkeep[15];
    write_bytes[3] = s_axis_tkeep[7] & ~s_axis_tkeep[15];
    write_bytes[2] = '0;
    write_bytes[1] = '0;
    write_bytes[0] = '0;
    for (int k = 3; k < 16; k += 8) begin
      write_bytes[2] = write_bytes[2] | (s_axis_tkeep[k] & ~s_axis_tkeep[k+4]);
    end
    for (int k = 1; k < 16; k += 4) begin
      write_bytes[1] = write_bytes[1] | (s_axis_tkeep[k] & ~s_axis_tkeep[k+2]);
    end
    for (int k = 0; k < 16; k += 2) begin
      write_bytes[0] = write_bytes[0] | (s_axis_tkeep[k] & ~s_axis_tkeep[k+1]);
    end
  end

  assign write_valid = s_axis_tvalid & port_enable & ~drop_q & open_q;
  assign write_data = s_axis_tdata;
  assign write_last = s_axis_tlast;
  assign write_prio = s_axis_tuser;

  // track the packet, and drop the rest of one cut by a flush
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet_q <= 1'b0;
      drop_q <= 1'b0;
    end else if (write_flush) begin
      in_packet_q <= 1'b0;
      drop_q <= drop_q | in_packet_q;
    end else if (take) begin
      in_packet_q <= ~drop_q & ~s_axis_tlast;
      drop_q <= drop_q & ~s_axis_tlast;
    end
  end

  // synchronize the credit counts
  logic [11:0] credit_gray_seen;

  for (genvar i = 0; i < 12; i++) begin : g_credit_sync
    srio_sync u_sync (
      .clk (clk),
      .rst (write_hold),
      .d   (credit_gray[i]),
      .q   (credit_gray_seen[i])
    );
  end

  // Count the packets started on a credit, and mark them for the assembler.
  // A packet that finds no credit left uses none and is dropped there.
  logic [2:0] granted [4];
  logic [2:0] used_q [4];
  logic [2:0] left [4];
  logic [2:0] left_next [4];
  logic [2:0] shown_next [4];
  logic       offered;
  logic [3:0] start_credited;
  logic [3:0] credit_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      granted[p][2] = credit_gray_seen[3*p+2];
      granted[p][1] = credit_gray_seen[3*p+2] ^ credit_gray_seen[3*p+1];
      granted[p][0] = credit_gray_seen[3*p+2] ^ credit_gray_seen[3*p+1] ^ credit_gray_seen[3*p];
      left[p] = granted[p] - used_q[p];
      start_credited[p] = start && !held_q && s_axis_tuser == 2'(p) && left[p] != 3'd0;
      left_next[p] = left[p] - 3'(start_credited[p]);
      shown_next[p] = left_next[p] - 3'(offered && s_axis_tuser == 2'(p) && left_next[p] != 3'd0);
    end
  end

  assign write_credited = |start_credited;

  // A first beat offered and not yet taken will use a credit.
  assign offered = s_axis_tvalid & ~s_axis_tready & ~in_packet_q & ~drop_q & ~held_q;

  // A first beat offered across a flush was started on a credit that the
  // flush cleared, so it must not take a credit granted after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 1'b0;
    end else if (take) begin
      held_q <= 1'b0;
    end else if (write_stop && s_axis_tvalid && !in_packet_q && !drop_q) begin
      held_q <= 1'b1;
    end
  end

  // Clear the counts with the FIFO pointers. The credits also stay low while
  // the other side flushes, since its counts are cleared first.
  always_ff @(posedge clk) begin
    if (write_hold) begin
      for (int p = 0; p < 4; p++) begin
        used_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        used_q[p] <= used_q[p] + 3'(start_credited[p]);
      end
    end
  end

  // The fabric may start a packet in the cycle after it sees a credit, so a
  // credit shown in one cycle may still be taken in the next. With one credit
  // left, show it only if it was not shown in the cycle before. A first beat
  // held by tready counts as taken.
  always_ff @(posedge clk) begin
    if (write_stop) begin
      credit_q <= '0;
      open_q <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        credit_q[p] <= shown_next[p] >= 3'd2 || (shown_next[p] == 3'd1 && !credit_q[p]);
      end
      open_q <= open_q | (|credit_q);
    end
  end

  assign s_axis_credit = credit_q & {4{port_enable}};

endmodule
