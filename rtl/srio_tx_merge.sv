// Control-symbol merge into the outgoing slot pair

module srio_tx_merge
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        link_up,
  input  logic        initialized,
  input  logic        cut,
  input  logic [13:0] cfg_clock_comp,

  input  logic        stream_valid,
  input  logic [63:0] stream_data,
  input  logic        stream_double,
  input  logic [1:0]  stream_last,
  output logic        stream_ready,

  input  logic        ack_req_valid,
  input  logic [2:0]  ack_req_stype0,
  input  logic [4:0]  ack_req_param0,
  input  logic [4:0]  ack_req_param1,
  input  logic [4:0]  rx_expected_ackid,

  input  logic        special_valid,
  input  logic [2:0]  special_stype1,
  output logic        special_done,
  output logic        status_sent,

  output logic [63:0] merge_data,
  output logic [3:0]  merge_kind
);

  localparam int SYMBOL_DEPTH = 8;
  localparam int ACK_DEPTH = 8;
  localparam int GAP_CYCLES = 9;

  // hold data symbols from the sender, head in entry 0
  logic [32:0] symbol_q [SYMBOL_DEPTH];
  logic [3:0]  symbol_count_q;
  logic [1:0]  symbol_pop;
  logic [3:0]  symbol_kept;
  logic        symbol_push;
  logic [32:0] push_symbol [2];

  assign stream_ready = symbol_count_q <= 4'(SYMBOL_DEPTH - 2);
  assign symbol_push = stream_valid && stream_ready && !cut && link_up;
  assign symbol_kept = symbol_count_q - {2'b00, symbol_pop};
  assign push_symbol[0] = {stream_last[0], stream_data[31:0]};
  assign push_symbol[1] = {stream_last[1], stream_data[63:32]};

  always_ff @(posedge clk) begin
    if (rst || cut || !link_up) begin
      symbol_count_q <= '0;
    end else begin
      symbol_count_q <= symbol_kept + (symbol_push ? (stream_double ? 4'd2 : 4'd1) : 4'd0);
    end
    for (int i = 0; i < SYMBOL_DEPTH; i++) begin
      if (symbol_pop == 2'd1 && i < SYMBOL_DEPTH - 1) begin
        symbol_q[i] <= symbol_q[i + 1];
      end else if (symbol_pop == 2'd2 && i < SYMBOL_DEPTH - 2) begin
        symbol_q[i] <= symbol_q[i + 2];
      end
      if (symbol_push && symbol_kept == 4'(i)) begin
        symbol_q[i] <= push_symbol[0];
      end
      if (symbol_push && stream_double && symbol_kept + 4'd1 == 4'(i)) begin
        symbol_q[i] <= push_symbol[1];
      end
    end
  end

  // Queue stype0 requests from the receive unit. Every request is written, so
  // the write side never waits on the slot decision, and an empty queue is
  // bypassed.
  logic [12:0] ack_q [ACK_DEPTH];
  logic [2:0]  ack_read_q;
  logic [2:0]  ack_write_q;
  logic [3:0]  ack_count_q;
  logic        ack_pending;
  logic [12:0] ack_head;
  logic        ack_take;

  // RapidIO's packet-not-accepted cause from the receive side's code: 00101 gives 00010
  // (bad control CRC), 00110 gives 00101 (invalid character), 00010 gives 11111 (general
  // error), and 00001, 00100, 11111 and the link-response's 10000 pass unchanged.
  // Other codes never arrive.
  logic [4:0] ack_req_cause;

  assign ack_req_cause = {ack_req_param1[4] | (ack_req_param1[1] & ~ack_req_param1[2]),
                         ack_req_param1[3] | (ack_req_param1[1] & ~ack_req_param1[2]),
                         ack_req_param1[1] | (ack_req_param1[2] & ~ack_req_param1[0]),
                         (ack_req_param1[2] & ack_req_param1[0]) | (ack_req_param1[1] & ~ack_req_param1[2]),
                         ack_req_param1[1] | ~(ack_req_param1[2] | ack_req_param1[4])};

  assign ack_pending = ack_count_q != 4'd0 || ack_req_valid;
  assign ack_head = (ack_count_q != 4'd0) ? ack_q[ack_read_q]
                                          : {ack_req_stype0, ack_req_param0, ack_req_cause};

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      ack_read_q <= '0;
      ack_write_q <= '0;
      ack_count_q <= '0;
    end else begin
      if (ack_req_valid) begin
        ack_write_q <= ack_write_q + 3'd1;
      end
      if (ack_take) begin
        ack_read_q <= ack_read_q + 3'd1;
      end
      ack_count_q <= ack_count_q + {3'b000, ack_req_valid} - {3'b000, ack_take};
    end
    if (ack_req_valid) begin
      ack_q[ack_write_q] <= {ack_req_stype0, ack_req_param0, ack_req_cause};
    end
  end

  // eight entries cover the clock-compensation gap
  always_ff @(posedge clk) begin
    if (!rst && link_up) begin
      assert (!(ack_req_valid && !ack_take && ack_count_q == 4'(ACK_DEPTH)));
    end
  end

  // time the clock-compensation gap, start to start
  logic [13:0] gap_reload_q;
  logic [13:0] gap_timer_q;
  logic [3:0]  gap_left_q;
  logic        gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_reload_q <= 14'd9999;
      gap_timer_q <= '0;
      gap_left_q <= '0;
    end else begin
      if (cfg_clock_comp < 14'd64) begin
        gap_reload_q <= 14'd63;
      end else if (cfg_clock_comp > 14'd10000) begin
        gap_reload_q <= 14'd9999;
      end else begin
        gap_reload_q <= cfg_clock_comp - 14'd1;
      end
      if (gap_timer_q == 14'd0 || gap_timer_q > gap_reload_q) begin
        gap_timer_q <= gap_reload_q;
        gap_left_q <= 4'(GAP_CYCLES);
      end else begin
        gap_timer_q <= gap_timer_q - 14'd1;
        if (gap_left_q != 4'd0) begin
          gap_left_q <= gap_left_q - 4'd1;
        end
      end
    end
  end

  assign gap = gap_left_q != 4'd0;

  // Count cycles since the last status symbol before initialization, and since
  // the last control symbol of any kind after it. The due flag is registered
  // from the count one below its threshold, so it rises with the count.
  logic [7:0] quiet_count_q;
  logic       status_due_q;
  logic       control_place;
  logic       status_place;

  always_ff @(posedge clk) begin
    if (rst || !link_up || (initialized ? control_place : status_place)) begin
      quiet_count_q <= '0;
      status_due_q <= 1'b0;
    end else begin
      if (quiet_count_q != 8'd255) begin
        quiet_count_q <= quiet_count_q + 8'd1;
      end
      status_due_q <= initialized ? (quiet_count_q >= 8'd254) : (quiet_count_q >= 8'd14);
    end
  end

  // fill the slot pair
  logic        open_q;
  logic        end_owed_q;
  logic        stomp_owed_q;
  logic        open_d;
  logic        end_owed_d;
  logic        stomp_owed_d;
  logic        control_slot;
  logic [2:0]  control_stype1;
  logic [1:0]  data_place;
  logic [31:0] data_symbol [2];
  logic        q0_valid;
  logic        q1_valid;
  logic        q0_last;
  logic        q1_last;

  assign q0_valid = symbol_count_q >= 4'd1;
  assign q1_valid = symbol_count_q >= 4'd2;
  assign q0_last = symbol_q[0][32];
  assign q1_last = symbol_q[1][32];

  always_comb begin
    control_place = 1'b0;
    control_slot = 1'b0;
    control_stype1 = STYPE1_NOP;
    data_place = 2'b00;
    data_symbol[0] = symbol_q[0][31:0];
    data_symbol[1] = symbol_q[0][31:0];
    symbol_pop = 2'd0;
    special_done = 1'b0;
    open_d = open_q;
    end_owed_d = end_owed_q;
    stomp_owed_d = stomp_owed_q;

    if (!link_up) begin
      open_d = 1'b0;
      end_owed_d = 1'b0;
      stomp_owed_d = 1'b0;
    end else if (cut) begin
      stomp_owed_d = open_q || end_owed_q || stomp_owed_q;
      open_d = 1'b0;
      end_owed_d = 1'b0;
    end else if (gap) begin
      // idle in both slots
    end else if (stomp_owed_q) begin
      control_place = 1'b1;
      control_stype1 = STYPE1_STOMP;
      stomp_owed_d = 1'b0;
    end else if (special_valid) begin
      control_place = 1'b1;
      control_stype1 = special_stype1;
      special_done = 1'b1;
      open_d = 1'b0;
      end_owed_d = 1'b0;
    end else if (!initialized) begin
      control_place = ack_pending || status_due_q;
    end else if (q0_valid && (!open_q || end_owed_q)) begin
      control_place = 1'b1;
      control_stype1 = STYPE1_START_OF_PACKET;
      data_place = 2'b10;
      symbol_pop = 2'd1;
      open_d = 1'b1;
      end_owed_d = 1'b0;
    end else if (end_owed_q) begin
      control_place = 1'b1;
      control_stype1 = STYPE1_END_OF_PACKET;
      open_d = 1'b0;
      end_owed_d = 1'b0;
    end else if (q0_valid && q0_last) begin
      data_place = 2'b01;
      symbol_pop = 2'd1;
      control_place = 1'b1;
      control_slot = 1'b1;
      control_stype1 = q1_valid ? STYPE1_START_OF_PACKET : STYPE1_END_OF_PACKET;
      open_d = q1_valid;
    end else if (ack_pending || status_due_q) begin
      control_place = 1'b1;
      if (q0_valid) begin
        data_place = 2'b10;
        symbol_pop = 2'd1;
      end
    end else if (q0_valid) begin
      data_place = 2'b01;
      symbol_pop = 2'd1;
      if (q1_valid) begin
        data_place = 2'b11;
        data_symbol[1] = symbol_q[1][31:0];
        symbol_pop = 2'd2;
        end_owed_d = q1_last;
      end
    end
  end

  // build the control symbol with its CRC-5
  logic [2:0]  control_stype0;
  logic [4:0]  control_param0;
  logic [4:0]  control_param1;
  logic [2:0]  control_cmd;
  logic [31:0] control_word;

  assign ack_take = control_place && ack_pending;
  assign status_place = control_place && !ack_pending;
  assign status_sent = status_place;
  assign control_stype0 = ack_pending ? ack_head[12:10] : STYPE0_STATUS;
  assign control_param0 = ack_pending ? ack_head[9:5] : rx_expected_ackid;
  assign control_param1 = ack_pending ? ack_head[4:0] : BUF_STATUS_DEFAULT;
  assign control_cmd = (control_stype1 == STYPE1_LINK_REQUEST) ? CMD_INPUT_STATUS : 3'b000;
  assign control_word = control_symbol(control_stype0, control_param0, control_param1,
                                       control_stype1, control_cmd);

  // register the slot pair
  logic [63:0] merge_data_q;
  logic [3:0]  merge_kind_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      end_owed_q <= 1'b0;
      stomp_owed_q <= 1'b0;
      merge_kind_q <= {KIND_IDLE, KIND_IDLE};
    end else begin
      open_q <= open_d;
      end_owed_q <= end_owed_d;
      stomp_owed_q <= stomp_owed_d;
      merge_kind_q[1:0] <= (control_place && !control_slot) ? KIND_CONTROL
                           : data_place[0] ? KIND_DATA : KIND_IDLE;
      merge_kind_q[3:2] <= (control_place && control_slot) ? KIND_CONTROL
                           : data_place[1] ? KIND_DATA : KIND_IDLE;
    end
    if (control_place && !control_slot) begin
      merge_data_q[31:0] <= control_word;
    end else if (data_place[0]) begin
      merge_data_q[31:0] <= data_symbol[0];
    end else begin
      merge_data_q[31:0] <= '0;
    end
    if (control_place && control_slot) begin
      merge_data_q[63:32] <= control_word;
    end else if (data_place[1]) begin
      merge_data_q[63:32] <= data_symbol[1];
    end else begin
      merge_data_q[63:32] <= '0;
    end
  end

  assign merge_data = merge_data_q;
  assign merge_kind = merge_kind_q;

endmodule
