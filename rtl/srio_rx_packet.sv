// Receive packet checks and input state machine

module srio_rx_packet
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        clk_rx,
  input  logic        rst,
  // classified slots
  input  logic [1:0]  slot_data,
  input  logic [1:0]  slot_error,
  input  logic [1:0]  slot_invalid_char,
  input  logic [1:0]  slot_delimiter,
  input  logic [1:0]  slot_sop,
  input  logic [1:0]  slot_stomp,
  input  logic [1:0]  slot_restart,
  input  logic [1:0]  slot_link_request,
  input  logic [1:0]  data_count,
  input  logic [31:0] data0,
  input  logic [31:0] data1,
  // configuration, commands and queue room
  input  logic        cfg_dest_check,
  input  logic [15:0] cfg_device_id,
  input  logic        cmd_set_inbound_ackid,
  input  logic [4:0]  cmd_inbound_ackid,
  input  logic [3:0]  iq_room,
  input  logic        link_initialized,
  input  logic        link_drop,
  // responses, up to two a cycle in slot order
  output logic [1:0]  response_valid,
  output logic [12:0] response0,
  output logic [12:0] response1,
  // packet data toward realignment
  output logic [1:0]  path_count_q,
  output logic [31:0] path_data0_q,
  output logic [31:0] path_data1_q,
  output logic        path_first_q,
  output logic [1:0]  path_prio_q,
  output logic        path_icrc0_q,
  output logic        path_icrc1_q,
  output logic        path_end_q,
  output logic        path_end_after_data_q,
  output logic        path_end_drop_q,
  output logic        path_end_commit_q,
  // status and events
  output logic [4:0]  rx_expected_ackid,
  output logic [1:0]  rx_input_state,
  output logic        rx_ackid_set,
  output logic        ev_rx_accepted,
  output logic        ev_rx_not_accepted,
  output logic        ev_rx_retry,
  output logic        ev_dest_drop
);

  localparam logic [1:0] INPUT_NORMAL = 2'd0;
  localparam logic [1:0] INPUT_RETRY_STOPPED = 2'd1;
  localparam logic [1:0] INPUT_ERROR_STOPPED = 2'd2;
  localparam int MIN_SYMBOLS = 3;
  localparam int MAX_SYMBOLS = 69;
  localparam int ICRC_SYMBOL = INTERMEDIATE_CRC_AFTER / 4;

  // link state, ungated
  logic [1:0]  input_state_q;
  logic [4:0]  expected_ackid_q;
  logic        ackid_set_q;
  logic        in_packet_q;
  logic        discard_q;
  logic        writing_q;
  logic [6:0]  count_q;
  logic        ackid_ok_q;
  logic        dest_ok_q;
  logic        room_ok_q;
  logic [1:0]  prio_q;
  logic        icrc_bad_q;
  logic        icrc_pending_q;
  logic        link_drop_q;

  // CRC state, gated
  logic [15:0] crc_q;
  logic [15:0] icrc_expect_q;

  // next-state values
  logic [1:0]  state;
  logic [4:0]  expected;
  logic        in_packet;
  logic        discard;
  logic        writing;
  logic [6:0]  count;
  logic        ackid_ok;
  logic        dest_ok;
  logic        room_ok;
  logic [1:0]  prio;
  logic        icrc_bad;
  logic        icrc_pending;
  logic [1:0]  used;
  logic        crc_good;
  logic        length_ok;
  logic        data_write;
  logic        first0;
  logic        end_valid;
  logic        end_after_data;
  logic        end_drop;
  logic        end_commit;
  logic        accepted;
  logic        not_accepted;
  logic        retried;
  logic        dest_dropped;
  logic [1:0]  responses;
  logic [12:0] response [2];

  logic [31:0] data0_masked;
  logic [15:0] crc_base;
  logic [15:0] crc_next;
  logic        crc_next_zero;
  logic        crc_held_zero;
  logic        icrc_late_bad;
  logic [15:0] icrc_expect;
  logic        dest_match;
  logic        input_live;

  // find the first symbol of a packet in this cycle
  always_comb begin
    if (slot_data[0]) begin
      first0 = in_packet_q & (count_q == '0);
    end else begin
      first0 = (slot_delimiter[0] & slot_sop[0])
               | (~slot_delimiter[0] & in_packet_q & (count_q == '0));
    end
  end

  // clear ackID and reserved bit of byte 0
  assign data0_masked = first0 ? {6'b0, data0[25:0]} : data0;
  assign crc_base = first0 ? 16'hFFFF : crc_q;

  srio_rx_crc16 u_crc16 (
    .base  (crc_base),
    .data0 (data0_masked),
    .data1 (data1),
    .two   (data_count[1]),
    .crc   (crc_next)
  );

  assign crc_next_zero = crc_next == '0;
  assign crc_held_zero = crc_q == '0;

  // check the intermediate CRC one cycle late when it sat in slot 1
  assign icrc_late_bad = icrc_pending_q & (crc_q != icrc_expect_q);

  // expected CRC after the symbol holding a good intermediate CRC
  always_comb begin
    icrc_expect = crc16_byte(16'h0000, data1[15:8]);
    icrc_expect = crc16_byte(icrc_expect, data1[7:0]);
  end

  // compare the destination ID by transport type
  always_comb begin
    case (data0[21:20])
      2'b00:   dest_match = data0[15:8] == cfg_device_id[7:0];
      2'b01:   dest_match = data0[15:0] == cfg_device_id;
      default: dest_match = 1'b0;
    endcase
  end

  // Before the link is initialized, only a link-request is answered, so that the
  // partner can learn the expected ackID as soon as its own side is up.
  assign input_live = ackid_set_q & link_initialized;

  // walk both slots in line order
  always_comb begin
    state = input_state_q;
    expected = expected_ackid_q;
    in_packet = in_packet_q;
    discard = discard_q | cmd_set_inbound_ackid;
    writing = writing_q;
    count = count_q;
    ackid_ok = ackid_ok_q;
    dest_ok = dest_ok_q;
    room_ok = room_ok_q;
    prio = prio_q;
    icrc_bad = icrc_bad_q | icrc_late_bad;
    icrc_pending = 1'b0;
    used = '0;
    data_write = 1'b0;
    end_valid = 1'b0;
    end_after_data = 1'b0;
    end_drop = 1'b0;
    end_commit = 1'b0;
    accepted = 1'b0;
    not_accepted = 1'b0;
    retried = 1'b0;
    dest_dropped = 1'b0;
    responses = '0;
    response[0] = '0;
    response[1] = '0;
    crc_good = 1'b0;
    length_ok = 1'b0;

    // Cut the packet in reception at a link drop, ahead of this cycle's
    // symbols, which are the first taken after the drop. Its written words
    // are aborted as for any packet that ends without a commit.
    if (link_drop_q) begin
      in_packet = 1'b0;
      writing = 1'b0;
      end_valid = writing_q;
      end_drop = count_q < 7'(MIN_SYMBOLS);
    end

    for (int s = 0; s < 2; s++) begin
      if (slot_data[s]) begin
        if (in_packet) begin
          // sample the header checks at the first symbol
          if (count == '0) begin
            ackid_ok = data0[31:27] == expected;
            dest_ok = ~cfg_dest_check | dest_match;
            room_ok = iq_room[data0[23:22]];
            prio = data0[23:22];
            writing = ~discard & room_ok;
            icrc_bad = 1'b0;
          end
          if (count == 7'(ICRC_SYMBOL)) begin
            if (used == '0) begin
              icrc_bad = icrc_bad | (crc_q != data0[31:16]);
            end else begin
              icrc_pending = 1'b1;
            end
          end
          if (count != 7'h7F) begin
            count = count + 7'd1;
          end
          data_write = writing;
        end
        used = used + 2'd1;
      end else if (slot_error[s]) begin
        // error symbol or bad control symbol
        if (input_live & (state != INPUT_ERROR_STOPPED)) begin
          response[responses[0]] = {STYPE0_PACKET_NOT_ACCEPTED, 5'd0,
                                    slot_invalid_char[s] ? CAUSE_INVALID_CHARACTER
                                                         : CAUSE_BAD_CONTROL_CRC};
          responses = responses + 2'd1;
          not_accepted = 1'b1;
          state = INPUT_ERROR_STOPPED;
        end
        discard = discard | in_packet;
      end else if (slot_delimiter[s]) begin
        // end the packet in progress
        if (in_packet) begin
          if (s == 1 && slot_data[0]) begin
            crc_good = crc_next_zero & ~icrc_bad;
          end else begin
            crc_good = crc_held_zero & ~icrc_bad;
          end
          length_ok = (count >= 7'(MIN_SYMBOLS)) & (count <= 7'(MAX_SYMBOLS));
          // a link-request or restart-from-retry cancels the packet, its own answer follows below
          if (~discard & input_live & (state == INPUT_NORMAL)
              & ~slot_link_request[s] & ~slot_restart[s]) begin
            if (slot_stomp[s]) begin
              response[responses[0]] = {STYPE0_PACKET_RETRY, expected, BUF_STATUS_DEFAULT};
              responses = responses + 2'd1;
              retried = 1'b1;
              state = INPUT_RETRY_STOPPED;
            end else if (~length_ok) begin
              response[responses[0]] = {STYPE0_PACKET_NOT_ACCEPTED, 5'd0, CAUSE_GENERAL};
              responses = responses + 2'd1;
              not_accepted = 1'b1;
              state = INPUT_ERROR_STOPPED;
            end else if (~crc_good) begin
              response[responses[0]] = {STYPE0_PACKET_NOT_ACCEPTED, 5'd0, CAUSE_BAD_PACKET_CRC};
              responses = responses + 2'd1;
              not_accepted = 1'b1;
              state = INPUT_ERROR_STOPPED;
            end else if (~ackid_ok) begin
              response[responses[0]] = {STYPE0_PACKET_NOT_ACCEPTED, 5'd0, CAUSE_UNEXPECTED_ACKID};
              responses = responses + 2'd1;
              not_accepted = 1'b1;
              state = INPUT_ERROR_STOPPED;
            end else if (~room_ok) begin
              response[responses[0]] = {STYPE0_PACKET_RETRY, expected, BUF_STATUS_DEFAULT};
              responses = responses + 2'd1;
              retried = 1'b1;
              state = INPUT_RETRY_STOPPED;
            end else begin
              response[responses[0]] = {STYPE0_PACKET_ACCEPTED, expected, BUF_STATUS_DEFAULT};
              responses = responses + 2'd1;
              accepted = 1'b1;
              dest_dropped = ~dest_ok;
              end_commit = dest_ok;
              expected = expected + 5'd1;
            end
          end
          if (writing) begin
            end_valid = 1'b1;
            end_after_data = (s == 1) & slot_data[0];
            end_drop = count < 7'(MIN_SYMBOLS);
          end
          in_packet = 1'b0;
          writing = 1'b0;
        end
        // A command taking effect in this cycle already answers the link-request,
        // also as the first after a reset. No packet is accepted in that cycle, so
        // the command's ackID is the expected one.
        if (slot_link_request[s] & (ackid_set_q | cmd_set_inbound_ackid)) begin
          response[responses[0]] = {STYPE0_LINK_RESPONSE,
                                    cmd_set_inbound_ackid ? cmd_inbound_ackid : expected,
                                    PORT_STATUS_OK};
          responses = responses + 2'd1;
          state = INPUT_NORMAL;
        end
        if (slot_restart[s]) begin
          if (state == INPUT_RETRY_STOPPED) begin
            state = INPUT_NORMAL;
          end else if (input_live & (state == INPUT_NORMAL)) begin
            response[responses[0]] = {STYPE0_PACKET_NOT_ACCEPTED, 5'd0, CAUSE_UNEXPECTED_CONTROL};
            responses = responses + 2'd1;
            not_accepted = 1'b1;
            state = INPUT_ERROR_STOPPED;
          end
        end
        if (slot_sop[s]) begin
          in_packet = 1'b1;
          count = '0;
          discard = ~input_live | (state != INPUT_NORMAL);
          writing = 1'b0;
        end
      end
    end

    // A new inbound ackID discards the packet in progress, one that ends in this cycle
    // (above; outside a packet the flag is unused until a start sets it) and one that
    // starts in it
    if (cmd_set_inbound_ackid) begin
      discard = discard | in_packet;
    end
  end

  assign response_valid = {responses[1], responses[1] | responses[0]};
  assign response0 = response[0];
  assign response1 = response[1];

  // register link state
  always_ff @(posedge clk) begin
    if (rst) begin
      input_state_q <= INPUT_NORMAL;
      expected_ackid_q <= '0;
      ackid_set_q <= 1'b0;
      in_packet_q <= 1'b0;
      discard_q <= 1'b0;
      writing_q <= 1'b0;
      count_q <= '0;
      ackid_ok_q <= 1'b0;
      dest_ok_q <= 1'b0;
      room_ok_q <= 1'b0;
      prio_q <= '0;
      icrc_bad_q <= 1'b0;
      icrc_pending_q <= 1'b0;
      link_drop_q <= 1'b0;
      ev_rx_accepted <= 1'b0;
      ev_rx_not_accepted <= 1'b0;
      ev_rx_retry <= 1'b0;
      ev_dest_drop <= 1'b0;
    end else begin
      input_state_q <= state;
      expected_ackid_q <= cmd_set_inbound_ackid ? cmd_inbound_ackid : expected;
      ackid_set_q <= ackid_set_q | cmd_set_inbound_ackid;
      in_packet_q <= in_packet;
      discard_q <= discard;
      writing_q <= writing;
      count_q <= count;
      ackid_ok_q <= ackid_ok;
      dest_ok_q <= dest_ok;
      room_ok_q <= room_ok;
      prio_q <= prio;
      icrc_bad_q <= icrc_bad;
      icrc_pending_q <= icrc_pending;
      link_drop_q <= link_drop;
      ev_rx_accepted <= accepted;
      ev_rx_not_accepted <= not_accepted;
      ev_rx_retry <= retried;
      ev_dest_drop <= dest_dropped;
    end
  end

  // register CRC state
  always_ff @(posedge clk_rx) begin
    if (data_count != '0) begin
      crc_q <= crc_next;
    end
    if (icrc_pending) begin
      icrc_expect_q <= icrc_expect;
    end
  end

  // register packet data toward realignment
  always_ff @(posedge clk_rx) begin
    if (rst) begin
      path_count_q <= '0;
      path_end_q <= 1'b0;
    end else begin
      path_count_q <= data_write ? data_count : 2'd0;
      path_end_q <= end_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    path_data0_q <= data0_masked;
    path_data1_q <= data1;
    path_first_q <= first0;
    path_prio_q <= prio;
    path_icrc0_q <= ~first0 & (count_q == 7'(ICRC_SYMBOL));
    path_icrc1_q <= ~first0 & (count_q == 7'(ICRC_SYMBOL - 1));
    path_end_after_data_q <= end_after_data;
    path_end_drop_q <= end_drop;
    path_end_commit_q <= end_commit;
  end

  assign rx_expected_ackid = expected_ackid_q;
  assign rx_input_state = input_state_q;
  assign rx_ackid_set = ackid_set_q;

endmodule
