// Serial RapidIO x16 port

module srio_port (
  input  logic         lclk,
  input  logic         fclk,
  input  logic         rclk,
  input  logic         lrst_n,
  input  logic         frst_n,
  input  logic         rrst_n,

  input  logic [63:0]  pcs_rx_data,
  input  logic [3:0]   pcs_rx_kind,
  output logic [63:0]  pcs_tx_data,
  output logic [3:0]   pcs_tx_kind,
  input  logic         pcs_link_up,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,
  output logic [3:0]   s_axis_credit,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after placement, so scan_in has no load here.
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // resets

  logic link_reset_n;
  logic fabric_reset_n;
  logic ring_reset_n;
  logic link_rst;
  logic link_rst_in_fabric;
  logic fabric_rst;
  logic fabric_rst_in_link;
  logic ring_rst;

  // capture each reset in its own domain
  srio_reset_sync u_link_reset_sync (
    .clk    (lclk),
    .arst_n (lrst_n),
    .rst_n  (link_reset_n)
  );

  srio_reset_sync u_fabric_reset_sync (
    .clk    (fclk),
    .arst_n (frst_n),
    .rst_n  (fabric_reset_n)
  );

  srio_reset_sync u_ring_reset_sync (
    .clk    (rclk),
    .arst_n (rrst_n),
    .rst_n  (ring_reset_n)
  );

  // Retime every reset before logic uses it, in its own domain as in the
  // others. The asynchronous outputs above only gate their own domain's ports.
  srio_sync u_link_rst_sync (
    .clk (lclk),
    .rst (1'b0),
    .d   (~link_reset_n),
    .q   (link_rst)
  );

  srio_sync u_link_rst_fabric_sync (
    .clk (fclk),
    .rst (1'b0),
    .d   (~link_reset_n),
    .q   (link_rst_in_fabric)
  );

  srio_sync u_fabric_rst_sync (
    .clk (fclk),
    .rst (1'b0),
    .d   (~fabric_reset_n),
    .q   (fabric_rst)
  );

  srio_sync u_fabric_rst_link_sync (
    .clk (lclk),
    .rst (1'b0),
    .d   (~fabric_reset_n),
    .q   (fabric_rst_in_link)
  );

  srio_sync u_ring_rst_sync (
    .clk (rclk),
    .rst (1'b0),
    .d   (~ring_reset_n),
    .q   (ring_rst)
  );

  // clock gates

  logic clk_rx;
  logic clk_queue;
  logic clk_asm;
  logic clk_tx;
  logic clk_win;
  logic gate_rx_en;
  logic gate_queue_en;
  logic gate_asm_en;
  logic gate_tx_en;
  logic gate_win_en;
  logic ififo_write_active;
  logic ofifo_read_active;
  logic iq_read_commit;

  srio_clock_gate u_gate_rx (
    .clk         (lclk),
    .enable      (gate_rx_en | link_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_rx)
  );

  // The crossing FIFOs add their flush, reset, commit and pending work to the
  // queue and assembler gates, from ungated flops, so a closed gate never
  // holds up a flush or a commit.
  srio_clock_gate u_gate_queue (
    .clk         (lclk),
    .enable      (gate_queue_en | ififo_write_active | iq_read_commit),
    .test_enable (scan_en),
    .gated_clk   (clk_queue)
  );

  srio_clock_gate u_gate_asm (
    .clk         (lclk),
    .enable      (gate_asm_en | ofifo_read_active),
    .test_enable (scan_en),
    .gated_clk   (clk_asm)
  );

  srio_clock_gate u_gate_tx (
    .clk         (lclk),
    .enable      (gate_tx_en | link_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_tx)
  );

  srio_clock_gate u_gate_win (
    .clk         (lclk),
    .enable      (gate_win_en | link_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_win)
  );

  // link units

  logic [1:0]   rx_cs_valid;
  logic [5:0]   rx_cs_stype0;
  logic [9:0]   rx_cs_param0;
  logic [9:0]   rx_cs_param1;
  logic         rx_sym_error;
  logic         ack_req_valid;
  logic [2:0]   ack_req_stype0;
  logic [4:0]   ack_req_param0;
  logic [4:0]   ack_req_param1;
  logic [4:0]   rx_expected_ackid;
  logic [1:0]   rx_input_state;
  logic         rx_ackid_set;

  logic         iq_wr_valid;
  logic [63:0]  iq_wr_data;
  logic [3:0]   iq_wr_bytes;
  logic         iq_wr_first;
  logic [1:0]   iq_wr_prio;
  logic         iq_commit;
  logic         iq_abort;
  logic [3:0]   iq_room;

  logic         ififo_wr_valid;
  logic         ififo_wr_ready;
  logic [127:0] ififo_wr_data;
  logic [4:0]   ififo_wr_bytes;
  logic         ififo_wr_last;
  logic [1:0]   ififo_wr_prio;
  logic         iq_read_rewind;

  logic         ofifo_rd_valid;
  logic         ofifo_rd_ready;
  logic [127:0] ofifo_rd_data;
  logic [4:0]   ofifo_rd_bytes;
  logic         ofifo_rd_last;
  logic [1:0]   ofifo_rd_prio;
  logic         ofifo_rd_credited;
  logic         ofifo_flush;
  logic         ofifo_read_stop;
  logic [11:0]  ofifo_credit_gray;

  logic         cfg_hold_init;
  logic         cfg_dest_check;
  logic [15:0]  cfg_device_id;
  logic [15:0]  cfg_timeout;
  logic [13:0]  cfg_clock_comp;
  logic         cmd_set_inbound_ackid;
  logic [4:0]   cmd_inbound_ackid;
  logic         cmd_link_request;
  logic         cmd_clear_counters;

  logic         link_initialized;
  logic         link_drop;
  logic [1:0]   tx_output_state;
  logic [4:0]   tx_next_ackid;
  logic [5:0]   tx_outstanding;
  logic         ev_rx_accepted;
  logic         ev_rx_not_accepted;
  logic         ev_rx_retry;
  logic         ev_dest_drop;
  logic [5:0]   ev_tx_released;
  logic         ev_tx_retry;
  logic         ev_tx_error;
  logic         ev_tx_drop;

  srio_rx u_rx (
    .clk                   (lclk),
    .clk_rx                (clk_rx),
    .rst                   (link_rst),
    .pcs_rx_data           (pcs_rx_data),
    .pcs_rx_kind           (pcs_rx_kind),
    .rx_cs_valid           (rx_cs_valid),
    .rx_cs_stype0          (rx_cs_stype0),
    .rx_cs_param0          (rx_cs_param0),
    .rx_cs_param1          (rx_cs_param1),
    .rx_sym_error          (rx_sym_error),
    .ack_req_valid         (ack_req_valid),
    .ack_req_stype0        (ack_req_stype0),
    .ack_req_param0        (ack_req_param0),
    .ack_req_param1        (ack_req_param1),
    .rx_expected_ackid     (rx_expected_ackid),
    .rx_input_state        (rx_input_state),
    .rx_ackid_set          (rx_ackid_set),
    .iq_wr_valid           (iq_wr_valid),
    .iq_wr_data            (iq_wr_data),
    .iq_wr_bytes           (iq_wr_bytes),
    .iq_wr_first           (iq_wr_first),
    .iq_wr_prio            (iq_wr_prio),
    .iq_commit             (iq_commit),
    .iq_abort              (iq_abort),
    .iq_room               (iq_room),
    .cfg_dest_check        (cfg_dest_check),
    .cfg_device_id         (cfg_device_id),
    .cmd_set_inbound_ackid (cmd_set_inbound_ackid),
    .cmd_inbound_ackid     (cmd_inbound_ackid),
    .link_initialized      (link_initialized),
    .link_drop             (link_drop),
    .ev_rx_accepted        (ev_rx_accepted),
    .ev_rx_not_accepted    (ev_rx_not_accepted),
    .ev_rx_retry           (ev_rx_retry),
    .ev_dest_drop          (ev_dest_drop),
    .gate_rx_en            (gate_rx_en)
  );

  srio_iq u_iq (
    .clk_queue      (clk_queue),
    .rst            (link_rst),
    .scan_en        (scan_en),
    .iq_wr_valid    (iq_wr_valid),
    .iq_wr_data     (iq_wr_data),
    .iq_wr_bytes    (iq_wr_bytes),
    .iq_wr_first    (iq_wr_first),
    .iq_wr_prio     (iq_wr_prio),
    .iq_commit      (iq_commit),
    .iq_abort       (iq_abort),
    .iq_room        (iq_room),
    .ififo_wr_valid (ififo_wr_valid),
    .ififo_wr_ready (ififo_wr_ready),
    .ififo_wr_data  (ififo_wr_data),
    .ififo_wr_bytes (ififo_wr_bytes),
    .ififo_wr_last  (ififo_wr_last),
    .ififo_wr_prio  (ififo_wr_prio),
    .iq_read_commit (iq_read_commit),
    .iq_read_rewind (iq_read_rewind),
    .gate_queue_en  (gate_queue_en)
  );

  srio_tx u_tx (
    .clk               (lclk),
    .clk_asm           (clk_asm),
    .clk_tx            (clk_tx),
    .clk_win           (clk_win),
    .rst               (link_rst),
    .scan_en           (scan_en),
    .pcs_tx_data       (pcs_tx_data),
    .pcs_tx_kind       (pcs_tx_kind),
    .pcs_link_up       (pcs_link_up),
    .rx_cs_valid       (rx_cs_valid),
    .rx_cs_stype0      (rx_cs_stype0),
    .rx_cs_param0      (rx_cs_param0),
    .rx_cs_param1      (rx_cs_param1),
    .rx_sym_error      (rx_sym_error),
    .ack_req_valid     (ack_req_valid),
    .ack_req_stype0    (ack_req_stype0),
    .ack_req_param0    (ack_req_param0),
    .ack_req_param1    (ack_req_param1),
    .rx_expected_ackid (rx_expected_ackid),
    .rx_input_state    (rx_input_state),
    .rx_ackid_set      (rx_ackid_set),
    .ofifo_rd_valid    (ofifo_rd_valid),
    .ofifo_rd_ready    (ofifo_rd_ready),
    .ofifo_rd_data     (ofifo_rd_data),
    .ofifo_rd_bytes    (ofifo_rd_bytes),
    .ofifo_rd_last     (ofifo_rd_last),
    .ofifo_rd_prio     (ofifo_rd_prio),
    .ofifo_rd_credited (ofifo_rd_credited),
    .ofifo_flush       (ofifo_flush),
    .ofifo_stop        (ofifo_read_stop),
    .credit_gray       (ofifo_credit_gray),
    .cfg_timeout       (cfg_timeout),
    .cfg_hold_init     (cfg_hold_init),
    .cfg_clock_comp    (cfg_clock_comp),
    .cmd_link_request  (cmd_link_request),
    .link_initialized  (link_initialized),
    .link_drop         (link_drop),
    .tx_output_state   (tx_output_state),
    .tx_next_ackid     (tx_next_ackid),
    .tx_outstanding    (tx_outstanding),
    .ev_tx_released    (ev_tx_released),
    .ev_tx_retry       (ev_tx_retry),
    .ev_tx_error       (ev_tx_error),
    .ev_tx_drop        (ev_tx_drop),
    .gate_asm_en       (gate_asm_en),
    .gate_tx_en        (gate_tx_en),
    .gate_win_en       (gate_win_en)
  );

  // fabric side

  logic         ofifo_write_valid;
  logic         ofifo_write_ready;
  logic [127:0] ofifo_write_data;
  logic [4:0]   ofifo_write_bytes;
  logic         ofifo_write_last;
  logic [1:0]   ofifo_write_prio;
  logic         ofifo_write_credited;
  logic         ofifo_write_stop;
  logic         ofifo_write_flush;
  logic         ofifo_write_hold;

  logic         ififo_read_valid;
  logic         ififo_read_ready;
  logic [127:0] ififo_read_data;
  logic [4:0]   ififo_read_bytes;
  logic         ififo_read_last;
  logic [1:0]   ififo_read_prio;
  logic         ififo_read_stop;
  logic         ififo_write_stop;
  logic         ififo_write_initiating;
  logic         fabric_quiet;
  logic         packet_done;
  logic         commit_drained;

  /* verilator lint_off UNUSEDSIGNAL */
  // Each FIFO side offers the same status, and not every user needs all of it.
  logic         ofifo_write_initiating;
  logic         ofifo_write_active;
  logic         ififo_write_hold;
  logic         ififo_read_credited;
  logic         ififo_read_flush;
  logic         ififo_read_active;
  /* verilator lint_on UNUSEDSIGNAL */

  srio_axis_in u_axis_in (
    .clk           (fclk),
    .rst           (fabric_rst),
    .port_enable   (fabric_reset_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_credit (s_axis_credit),
    .credit_gray   (ofifo_credit_gray),
    .write_valid   (ofifo_write_valid),
    .write_ready   (ofifo_write_ready),
    .write_data    (ofifo_write_data),
    .write_bytes   (ofifo_write_bytes),
    .write_last    (ofifo_write_last),
    .write_prio    (ofifo_write_prio),
    .write_credited (ofifo_write_credited),
    .write_stop    (ofifo_write_stop),
    .write_hold    (ofifo_write_hold),
    .write_flush   (ofifo_write_flush)
  );

  srio_afifo u_ofifo (
    .scan_en          (scan_en),
    .write_clk        (fclk),
    .write_gated_clk  (fclk),
    .write_rst        (fabric_rst),
    .write_other_rst  (link_rst_in_fabric),
    .write_quiet      (1'b1),
    .write_valid      (ofifo_write_valid),
    .write_ready      (ofifo_write_ready),
    .write_data       (ofifo_write_data),
    .write_bytes      (ofifo_write_bytes),
    .write_last       (ofifo_write_last),
    .write_prio       (ofifo_write_prio),
    .write_credited   (ofifo_write_credited),
    .write_stop       (ofifo_write_stop),
    .write_initiating (ofifo_write_initiating),
    .write_flush      (ofifo_write_flush),
    .write_hold       (ofifo_write_hold),
    .write_active     (ofifo_write_active),
    .read_clk         (lclk),
    .read_gated_clk   (clk_asm),
    .read_rst         (link_rst),
    .read_other_rst   (fabric_rst_in_link),
    .read_quiet       (1'b1),
    .read_valid       (ofifo_rd_valid),
    .read_ready       (ofifo_rd_ready),
    .read_data        (ofifo_rd_data),
    .read_bytes       (ofifo_rd_bytes),
    .read_last        (ofifo_rd_last),
    .read_prio        (ofifo_rd_prio),
    .read_credited    (ofifo_rd_credited),
    .read_stop        (ofifo_read_stop),
    .read_flush       (ofifo_flush),
    .read_active      (ofifo_read_active)
  );

  srio_afifo u_ififo (
    .scan_en          (scan_en),
    .write_clk        (lclk),
    .write_gated_clk  (clk_queue),
    .write_rst        (link_rst),
    .write_other_rst  (fabric_rst_in_link),
    .write_quiet      (commit_drained),
    .write_valid      (ififo_wr_valid),
    .write_ready      (ififo_wr_ready),
    .write_data       (ififo_wr_data),
    .write_bytes      (ififo_wr_bytes),
    .write_last       (ififo_wr_last),
    .write_prio       (ififo_wr_prio),
    .write_credited   (1'b0),
    .write_stop       (ififo_write_stop),
    .write_initiating (ififo_write_initiating),
    .write_flush      (iq_read_rewind),
    .write_hold       (ififo_write_hold),
    .write_active     (ififo_write_active),
    .read_clk         (fclk),
    .read_gated_clk   (fclk),
    .read_rst         (fabric_rst),
    .read_other_rst   (link_rst_in_fabric),
    .read_quiet       (fabric_quiet),
    .read_valid       (ififo_read_valid),
    .read_ready       (ififo_read_ready),
    .read_data        (ififo_read_data),
    .read_bytes       (ififo_read_bytes),
    .read_last        (ififo_read_last),
    .read_prio        (ififo_read_prio),
    .read_credited    (ififo_read_credited),
    .read_stop        (ififo_read_stop),
    .read_flush       (ififo_read_flush),
    .read_active      (ififo_read_active)
  );

  srio_axis_out u_axis_out (
    .clk           (fclk),
    .rst           (fabric_rst),
    .port_enable   (fabric_reset_n),
    .read_valid    (ififo_read_valid),
    .read_ready    (ififo_read_ready),
    .read_data     (ififo_read_data),
    .read_bytes    (ififo_read_bytes),
    .read_last     (ififo_read_last),
    .read_prio     (ififo_read_prio),
    .read_stop     (ififo_read_stop),
    .quiet         (fabric_quiet),
    .packet_done   (packet_done),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  srio_commit_cdc u_commit (
    .fabric_clk      (fclk),
    .fabric_link_rst (link_rst_in_fabric),
    .packet_done     (packet_done),
    .link_clk        (lclk),
    .link_rst        (link_rst),
    .link_tracking   (ififo_write_initiating),
    .link_stop       (ififo_write_stop),
    .commit          (iq_read_commit),
    .drained         (commit_drained)
  );

  // register ring

  logic         ring_hold_init;
  logic         ring_dest_check;
  logic [15:0]  ring_device_id;
  logic [15:0]  ring_timeout;
  logic [13:0]  ring_clock_comp;
  logic         ring_config_write;
  logic         ring_command_write;
  logic         ring_command_set_inbound_ackid;
  logic [4:0]   ring_command_inbound_ackid;
  logic         ring_command_link_request;
  logic         ring_command_clear_counters;

  logic [15:0]  rx_packets;
  logic [15:0]  tx_packets;
  logic [15:0]  rx_errors;
  logic [15:0]  rx_retries;
  logic [15:0]  tx_retries;
  logic [15:0]  tx_errors;
  logic [15:0]  dest_drops;
  logic [15:0]  tx_drops;

  localparam int MIRROR_BITS = 22 + 8 * 16;

  logic [MIRROR_BITS-1:0] link_status;
  logic [MIRROR_BITS-1:0] ring_status;
  logic [31:0]            status_word;

  srio_counters u_counters (
    .clk                (lclk),
    .rst                (link_rst),
    .clear              (cmd_clear_counters),
    .ev_rx_accepted     (ev_rx_accepted),
    .ev_tx_released     (ev_tx_released),
    .ev_rx_not_accepted (ev_rx_not_accepted),
    .ev_rx_retry        (ev_rx_retry),
    .ev_tx_retry        (ev_tx_retry),
    .ev_tx_error        (ev_tx_error),
    .ev_dest_drop       (ev_dest_drop),
    .ev_tx_drop         (ev_tx_drop),
    .rx_packets         (rx_packets),
    .tx_packets         (tx_packets),
    .rx_errors          (rx_errors),
    .rx_retries         (rx_retries),
    .tx_retries         (tx_retries),
    .tx_errors          (tx_errors),
    .dest_drops         (dest_drops),
    .tx_drops           (tx_drops)
  );

  // mirror status and counters into rclk
  assign link_status = {tx_drops, dest_drops, tx_errors, tx_retries, rx_retries, rx_errors, tx_packets, rx_packets,
                        tx_outstanding, tx_next_ackid, rx_expected_ackid, tx_output_state, rx_input_state,
                        rx_ackid_set, link_initialized};

  // Show the lclk reset values until the first copy lands: counters and
  // ackIDs zero, output state 3.
  localparam logic [MIRROR_BITS-1:0] STATUS_AT_RESET = MIRROR_BITS'(6'b11_0000);

  srio_status_mirror #(
    .WIDTH       (MIRROR_BITS),
    .RESET_VALUE (STATUS_AT_RESET)
  ) u_mirror (
    .link_clk     (lclk),
    .link_rst     (link_rst),
    .link_value   (link_status),
    .ring_clk     (rclk),
    .ring_rst     (ring_rst),
    .ring_reset_n (ring_reset_n),
    .ring_value   (ring_status)
  );

  assign status_word = {2'd0, ring_status[21:16], 3'd0, ring_status[15:11], 3'd0, ring_status[10:6],
                        2'd0, ring_status[5:4], ring_status[3:2], ring_status[1], ring_status[0]};

  srio_ring_node u_ring (
    .clk                       (rclk),
    .rst                       (ring_rst),
    .port_enable               (ring_reset_n),
    .ring_in_valid             (ring_in_valid),
    .ring_in_write             (ring_in_write),
    .ring_in_ack               (ring_in_ack),
    .ring_in_addr              (ring_in_addr),
    .ring_in_data              (ring_in_data),
    .ring_out_valid            (ring_out_valid),
    .ring_out_write            (ring_out_write),
    .ring_out_ack              (ring_out_ack),
    .ring_out_addr             (ring_out_addr),
    .ring_out_data             (ring_out_data),
    .dest_check                (ring_dest_check),
    .hold_init                 (ring_hold_init),
    .device_id                 (ring_device_id),
    .timeout                   (ring_timeout),
    .clock_comp                (ring_clock_comp),
    .config_write              (ring_config_write),
    .command_write             (ring_command_write),
    .command_set_inbound_ackid (ring_command_set_inbound_ackid),
    .command_inbound_ackid     (ring_command_inbound_ackid),
    .command_link_request      (ring_command_link_request),
    .command_clear_counters    (ring_command_clear_counters),
    .status                    (status_word),
    .rx_packets                (ring_status[37:22]),
    .tx_packets                (ring_status[53:38]),
    .rx_errors                 (ring_status[69:54]),
    .rx_retries                (ring_status[85:70]),
    .tx_retries                (ring_status[101:86]),
    .tx_errors                 (ring_status[117:102]),
    .dest_drops                (ring_status[133:118]),
    .tx_drops                  (ring_status[149:134])
  );

  srio_cfg_cdc u_cfg (
    .ring_clk                       (rclk),
    .ring_rst                       (ring_rst),
    .ring_reset_n                   (ring_reset_n),
    .ring_hold_init                 (ring_hold_init),
    .ring_dest_check                (ring_dest_check),
    .ring_device_id                 (ring_device_id),
    .ring_timeout                   (ring_timeout),
    .ring_clock_comp                (ring_clock_comp),
    .ring_config_write              (ring_config_write),
    .ring_command_write             (ring_command_write),
    .ring_command_set_inbound_ackid (ring_command_set_inbound_ackid),
    .ring_command_inbound_ackid     (ring_command_inbound_ackid),
    .ring_command_link_request      (ring_command_link_request),
    .ring_command_clear_counters    (ring_command_clear_counters),
    .link_clk                       (lclk),
    .link_rst                       (link_rst),
    .cfg_hold_init                  (cfg_hold_init),
    .cfg_dest_check                 (cfg_dest_check),
    .cfg_device_id                  (cfg_device_id),
    .cfg_timeout                    (cfg_timeout),
    .cfg_clock_comp                 (cfg_clock_comp),
    .cmd_set_inbound_ackid          (cmd_set_inbound_ackid),
    .cmd_inbound_ackid              (cmd_inbound_ackid),
    .cmd_link_request               (cmd_link_request),
    .cmd_clear_counters             (cmd_clear_counters)
  );

  // scan

  assign scan_out = '0;

endmodule
