// Receive unit

module srio_rx
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        clk_rx,
  input  logic        rst,
  // PCS receive slots
  input  logic [63:0] pcs_rx_data,
  input  logic [3:0]  pcs_rx_kind,
  // configuration and commands
  input  logic        cfg_dest_check,
  input  logic [15:0] cfg_device_id,
  input  logic        cmd_set_inbound_ackid,
  input  logic [4:0]  cmd_inbound_ackid,
  // link state from the transmit unit
  input  logic        link_initialized,
  input  logic        link_drop,
  // control symbols toward the transmit unit
  output logic [1:0]  rx_cs_valid,
  output logic [5:0]  rx_cs_stype0,
  output logic [9:0]  rx_cs_param0,
  output logic [9:0]  rx_cs_param1,
  output logic        rx_sym_error,
  output logic        ack_req_valid,
  output logic [2:0]  ack_req_stype0,
  output logic [4:0]  ack_req_param0,
  output logic [4:0]  ack_req_param1,
  output logic [4:0]  rx_expected_ackid,
  output logic [1:0]  rx_input_state,
  output logic        rx_ackid_set,
  // inbound queues
  output logic        iq_wr_valid,
  output logic [63:0] iq_wr_data,
  output logic [3:0]  iq_wr_bytes,
  output logic        iq_wr_first,
  output logic [1:0]  iq_wr_prio,
  output logic        iq_commit,
  output logic        iq_abort,
  input  logic [3:0]  iq_room,
  // events and gate enable
  output logic        ev_rx_accepted,
  output logic        ev_rx_not_accepted,
  output logic        ev_rx_retry,
  output logic        ev_dest_drop,
  output logic        gate_rx_en
);

  logic [63:0] retime_data;
  logic [3:0]  retime_kind;
  logic [1:0]  slot_data;
  logic [1:0]  slot_error;
  logic [1:0]  slot_invalid_char;
  logic [1:0]  slot_delimiter;
  logic [1:0]  slot_sop;
  logic [1:0]  slot_stomp;
  logic [1:0]  slot_restart;
  logic [1:0]  slot_link_request;
  logic [1:0]  data_count;
  logic [31:0] data0;
  logic [31:0] data1;
  logic [1:0]  response_valid;
  logic [12:0] response0;
  logic [12:0] response1;
  logic [1:0]  path_count;
  logic [31:0] path_data0;
  logic [31:0] path_data1;
  logic        path_first;
  logic [1:0]  path_prio;
  logic        path_icrc0;
  logic        path_icrc1;
  logic        path_end;
  logic        path_end_after_data;
  logic        path_end_drop;
  logic        path_end_commit;

  srio_rx_lanes u_lanes (
    .clk           (clk),
    .clk_rx        (clk_rx),
    .rst           (rst),
    .pcs_rx_data   (pcs_rx_data),
    .pcs_rx_kind   (pcs_rx_kind),
    .link_drop     (link_drop),
    .gate_rx_en    (gate_rx_en),
    .retime_data_q (retime_data),
    .retime_kind_q (retime_kind)
  );

  srio_rx_classify u_classify (
    .clk_rx              (clk_rx),
    .rst                 (rst),
    .retime_data_q       (retime_data),
    .retime_kind_q       (retime_kind),
    .slot_data_q         (slot_data),
    .slot_error_q        (slot_error),
    .slot_invalid_char_q (slot_invalid_char),
    .slot_delimiter_q    (slot_delimiter),
    .slot_sop_q          (slot_sop),
    .slot_stomp_q        (slot_stomp),
    .slot_restart_q      (slot_restart),
    .slot_link_request_q (slot_link_request),
    .data_count_q        (data_count),
    .data0_q             (data0),
    .data1_q             (data1),
    .rx_cs_valid         (rx_cs_valid),
    .rx_cs_stype0        (rx_cs_stype0),
    .rx_cs_param0        (rx_cs_param0),
    .rx_cs_param1        (rx_cs_param1),
    .rx_sym_error        (rx_sym_error)
  );

  srio_rx_packet u_packet (
    .clk                   (clk),
    .clk_rx                (clk_rx),
    .rst                   (rst),
    .slot_data             (slot_data),
    .slot_error            (slot_error),
    .slot_invalid_char     (slot_invalid_char),
    .slot_delimiter        (slot_delimiter),
    .slot_sop              (slot_sop),
    .slot_stomp            (slot_stomp),
    .slot_restart          (slot_restart),
    .slot_link_request     (slot_link_request),
    .data_count            (data_count),
    .data0                 (data0),
    .data1                 (data1),
    .cfg_dest_check        (cfg_dest_check),
    .cfg_device_id         (cfg_device_id),
    .cmd_set_inbound_ackid (cmd_set_inbound_ackid),
    .cmd_inbound_ackid     (cmd_inbound_ackid),
    .iq_room               (iq_room),
    .link_initialized      (link_initialized),
    .link_drop             (link_drop),
    .response_valid        (response_valid),
    .response0             (response0),
    .response1             (response1),
    .path_count_q          (path_count),
    .path_data0_q          (path_data0),
    .path_data1_q          (path_data1),
    .path_first_q          (path_first),
    .path_prio_q           (path_prio),
    .path_icrc0_q          (path_icrc0),
    .path_icrc1_q          (path_icrc1),
    .path_end_q            (path_end),
    .path_end_after_data_q (path_end_after_data),
    .path_end_drop_q       (path_end_drop),
    .path_end_commit_q     (path_end_commit),
    .rx_expected_ackid     (rx_expected_ackid),
    .rx_input_state        (rx_input_state),
    .rx_ackid_set          (rx_ackid_set),
    .ev_rx_accepted        (ev_rx_accepted),
    .ev_rx_not_accepted    (ev_rx_not_accepted),
    .ev_rx_retry           (ev_rx_retry),
    .ev_dest_drop          (ev_dest_drop)
  );

  srio_rx_response u_response (
    .clk            (clk),
    .rst            (rst),
    .response_valid (response_valid),
    .response0      (response0),
    .response1      (response1),
    .ack_req_valid  (ack_req_valid),
    .ack_req_stype0 (ack_req_stype0),
    .ack_req_param0 (ack_req_param0),
    .ack_req_param1 (ack_req_param1)
  );

  srio_rx_realign u_realign (
    .clk_rx              (clk_rx),
    .rst                 (rst),
    .path_count          (path_count),
    .path_data0          (path_data0),
    .path_data1          (path_data1),
    .path_first          (path_first),
    .path_prio           (path_prio),
    .path_icrc0          (path_icrc0),
    .path_icrc1          (path_icrc1),
    .path_end            (path_end),
    .path_end_after_data (path_end_after_data),
    .path_end_drop       (path_end_drop),
    .path_end_commit     (path_end_commit),
    .iq_wr_valid         (iq_wr_valid),
    .iq_wr_data          (iq_wr_data),
    .iq_wr_bytes         (iq_wr_bytes),
    .iq_wr_first         (iq_wr_first),
    .iq_wr_prio          (iq_wr_prio),
    .iq_commit           (iq_commit),
    .iq_abort            (iq_abort)
  );

endmodule
