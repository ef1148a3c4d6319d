// Transmit unit

module srio_tx
  import srio_pkg::*;
(
  input  logic         clk,
  input  logic         clk_asm,
  input  logic         clk_tx,
  input  logic         clk_win,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ofifo_rd_valid,
  output logic         ofifo_rd_ready,
  input  logic [127:0] ofifo_rd_data,
  input  logic [4:0]   ofifo_rd_bytes,
  input  logic         ofifo_rd_last,
  input  logic [1:0]   ofifo_rd_prio,
  input  logic         ofifo_rd_credited,
  input  logic         ofifo_flush,
  input  logic         ofifo_stop,
  output logic [11:0]  credit_gray,

  input  logic [1:0]   rx_cs_valid,
  input  logic [5:0]   rx_cs_stype0,
  input  logic [9:0]   rx_cs_param0,
  /* verilator lint_off UNUSEDSIGNAL */
  // buffer and port status from the partner are not acted on
  input  logic [9:0]   rx_cs_param1,
  // the input side's state reaches the status mirror directly
  input  logic [1:0]   rx_input_state,
  input  logic         rx_ackid_set,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rx_sym_error,
  input  logic         ack_req_valid,
  input  logic [2:0]   ack_req_stype0,
  input  logic [4:0]   ack_req_param0,
  input  logic [4:0]   ack_req_param1,
  input  logic [4:0]   rx_expected_ackid,

  output logic [63:0]  pcs_tx_data,
  output logic [3:0]   pcs_tx_kind,
  input  logic         pcs_link_up,

  input  logic [15:0]  cfg_timeout,
  input  logic         cfg_hold_init,
  input  logic [13:0]  cfg_clock_comp,
  input  logic         cmd_link_request,

  output logic         link_initialized,
  output logic         link_drop,
  output logic [1:0]   tx_output_state,
  output logic [4:0]   tx_next_ackid,
  output logic [5:0]   tx_outstanding,
  output logic [5:0]   ev_tx_released,
  output logic         ev_tx_retry,
  output logic         ev_tx_error,
  output logic         ev_tx_drop,

  output logic         gate_asm_en,
  output logic         gate_tx_en,
  output logic         gate_win_en
);

  // register the PCS link state and alternate the bank slots
  logic link_up_q;
  logic write_phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
      write_phase_q <= 1'b0;
    end else begin
      link_up_q <= pcs_link_up;
      write_phase_q <= !write_phase_q;
    end
  end

  // link-maintenance controller
  logic [4:0]  oldest_ackid;
  logic [5:0]  outstanding;
  logic        timer_valid;
  logic [21:0] timer_stamp;
  logic [21:0] now;
  logic        event_ack;
  logic        event_retry;
  logic        event_response;
  logic        event_initial;
  logic [4:0]  event_ackid;
  logic        cut;
  logic        send_enable;
  logic        special_valid;
  logic [2:0]  special_stype1;
  logic        special_done;
  logic        status_sent;

  srio_link_ctrl u_link_ctrl (
    .clk              (clk),
    .rst              (rst),
    .link_up          (link_up_q),
    .rx_cs_valid      (rx_cs_valid),
    .rx_cs_stype0     (rx_cs_stype0),
    .rx_cs_param0     (rx_cs_param0),
    .rx_sym_error     (rx_sym_error),
    .cfg_timeout      (cfg_timeout),
    .cfg_hold_init    (cfg_hold_init),
    .cmd_link_request (cmd_link_request),
    .oldest_ackid     (oldest_ackid),
    .outstanding      (outstanding),
    .timer_valid      (timer_valid),
    .timer_stamp      (timer_stamp),
    .now              (now),
    .event_ack        (event_ack),
    .event_retry      (event_retry),
    .event_response   (event_response),
    .event_initial    (event_initial),
    .event_ackid      (event_ackid),
    .cut              (cut),
    .send_enable      (send_enable),
    .special_valid    (special_valid),
    .special_stype1   (special_stype1),
    .special_done     (special_done),
    .status_sent      (status_sent),
    .link_initialized (link_initialized),
    .link_drop        (link_drop),
    .output_state     (tx_output_state),
    .ev_tx_retry      (ev_tx_retry),
    .ev_tx_error      (ev_tx_error)
  );

  // outbound assembler
  logic [1:0]  wr_valid;
  logic [9:0]  wr_addr0;
  logic [9:0]  wr_addr1;
  logic [63:0] wr_data0;
  logic [63:0] wr_data1;
  logic        slot_release;
  logic [4:0]  slot_released;
  logic        assembly_req;
  logic [9:0]  assembly_start;
  logic [7:0]  assembly_halfwords;
  logic [1:0]  assembly_prio;
  logic [4:0]  assembly_slot;
  logic        assembly_grant;
  logic        assembler_busy;

  srio_tx_assembler u_assembler (
    .clk              (clk_asm),
    .rst              (rst),
    .ofifo_rd_valid   (ofifo_rd_valid),
    .ofifo_rd_ready   (ofifo_rd_ready),
    .ofifo_rd_data    (ofifo_rd_data),
    .ofifo_rd_bytes   (ofifo_rd_bytes),
    .ofifo_rd_last    (ofifo_rd_last),
    .ofifo_rd_prio    (ofifo_rd_prio),
    .ofifo_rd_credited (ofifo_rd_credited),
    .ofifo_flush      (ofifo_flush),
    .write_phase      (write_phase_q),
    .wr_valid         (wr_valid),
    .wr_addr0         (wr_addr0),
    .wr_addr1         (wr_addr1),
    .wr_data0         (wr_data0),
    .wr_data1         (wr_data1),
    .slot_release     (slot_release),
    .slot_released    (slot_released),
    .assembly_req     (assembly_req),
    .assembly_start   (assembly_start),
    .assembly_halfwords  (assembly_halfwords),
    .assembly_prio    (assembly_prio),
    .assembly_slot    (assembly_slot),
    .assembly_grant   (assembly_grant),
    .credit_clear     (ofifo_stop),
    .credit_gray      (credit_gray),
    .drop             (ev_tx_drop),
    .busy             (assembler_busy)
  );

  // descriptor window
  logic        send_req;
  logic [4:0]  send_index;
  logic        send_grant;
  logic        choice_valid;
  logic [4:0]  choice_index;
  logic [9:0]  choice_start;
  logic [7:0]  choice_halfwords;
  logic [5:0]  released;
  logic        window_busy;

  srio_tx_window u_window (
    .clk              (clk_win),
    .rst              (rst),
    .now              (now),
    .event_ack        (event_ack),
    .event_retry      (event_retry),
    .event_response   (event_response),
    .event_initial    (event_initial),
    .event_ackid      (event_ackid),
    .send_req         (send_req),
    .send_index       (send_index),
    .send_grant       (send_grant),
    .assembly_req     (assembly_req),
    .assembly_start   (assembly_start),
    .assembly_halfwords  (assembly_halfwords),
    .assembly_prio    (assembly_prio),
    .assembly_slot    (assembly_slot),
    .assembly_grant   (assembly_grant),
    .choice_valid        (choice_valid),
    .choice_index        (choice_index),
    .choice_start        (choice_start),
    .choice_halfwords       (choice_halfwords),
    .next_ackid       (tx_next_ackid),
    .oldest_ackid     (oldest_ackid),
    .outstanding      (outstanding),
    .timer_valid      (timer_valid),
    .timer_stamp      (timer_stamp),
    .slot_release     (slot_release),
    .slot_released    (slot_released),
    .released         (released),
    .busy             (window_busy)
  );

  assign tx_outstanding = outstanding;

  // replay buffer
  logic [1:0]  rd_valid;
  logic [9:0]  rd_addr;
  logic [12:0] rd_tag;
  logic [1:0]  rdata_valid;
  logic [63:0] rdata0;
  logic [63:0] rdata1;
  logic [12:0] rdata_tag;
  logic        replay_busy;

  srio_tx_replay u_replay (
    .clk         (clk_tx),
    .rst         (rst),
    .scan_en     (scan_en),
    .cut         (cut),
    .write_phase (write_phase_q),
    .wr_valid    (wr_valid),
    .wr_addr0    (wr_addr0),
    .wr_addr1    (wr_addr1),
    .wr_data0    (wr_data0),
    .wr_data1    (wr_data1),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_tag      (rd_tag),
    .rdata_valid (rdata_valid),
    .rdata0      (rdata0),
    .rdata1      (rdata1),
    .rdata_tag   (rdata_tag),
    .busy        (replay_busy)
  );

  // packet sender
  logic        stream_valid;
  logic [63:0] stream_data;
  logic        stream_double;
  logic [1:0]  stream_last;
  logic        stream_ready;
  logic        sender_busy;

  srio_tx_sender u_sender (
    .clk           (clk_tx),
    .rst           (rst),
    .cut           (cut),
    .send_enable   (send_enable),
    .write_phase   (write_phase_q),
    .choice_valid     (choice_valid),
    .choice_index     (choice_index),
    .choice_start     (choice_start),
    .choice_halfwords    (choice_halfwords),
    .next_ackid    (tx_next_ackid),
    .send_req      (send_req),
    .send_index    (send_index),
    .send_grant    (send_grant),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_tag        (rd_tag),
    .rdata_valid   (rdata_valid),
    .rdata0        (rdata0),
    .rdata1        (rdata1),
    .rdata_tag     (rdata_tag),
    .stream_valid  (stream_valid),
    .stream_data   (stream_data),
    .stream_double (stream_double),
    .stream_last   (stream_last),
    .stream_ready  (stream_ready),
    .busy          (sender_busy)
  );

  // control-symbol merge
  logic [63:0] merge_data;
  logic [3:0]  merge_kind;

  srio_tx_merge u_merge (
    .clk               (clk),
    .rst               (rst),
    .link_up           (link_up_q),
    .initialized       (link_initialized),
    .cut               (cut),
    .cfg_clock_comp    (cfg_clock_comp),
    .stream_valid      (stream_valid),
    .stream_data       (stream_data),
    .stream_double     (stream_double),
    .stream_last       (stream_last),
    .stream_ready      (stream_ready),
    .ack_req_valid     (ack_req_valid),
    .ack_req_stype0    (ack_req_stype0),
    .ack_req_param0    (ack_req_param0),
    .ack_req_param1    (ack_req_param1),
    .rx_expected_ackid (rx_expected_ackid),
    .special_valid     (special_valid),
    .special_stype1    (special_stype1),
    .special_done      (special_done),
    .status_sent       (status_sent),
    .merge_data        (merge_data),
    .merge_kind        (merge_kind)
  );

  // retime at the notch corner, then drive the lanes
  logic [63:0] retime_data_q;
  logic [3:0]  retime_kind_q;
  logic [63:0] lane_data_q;
  logic [3:0]  lane_kind_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      retime_data_q <= '0;
      retime_kind_q <= '0;
      lane_data_q <= '0;
      lane_kind_q <= '0;
    end else begin
      retime_data_q <= merge_data;
      retime_kind_q <= merge_kind;
      lane_data_q <= retime_data_q;
      lane_kind_q <= retime_kind_q;
    end
  end

  assign pcs_tx_data = lane_data_q;
  assign pcs_tx_kind = lane_kind_q;

  // register released-packet counts for the counters
  logic [5:0] released_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      released_q <= '0;
    end else begin
      released_q <= released;
    end
  end

  assign ev_tx_released = released_q;

  // open each gate for its own pipeline and for the units that feed it
  assign gate_asm_en = ofifo_rd_valid | ofifo_flush | assembler_busy | slot_release;
  assign gate_tx_en = (wr_valid != 2'b00) | sender_busy | replay_busy;
  assign gate_win_en = window_busy;

endmodule
