// Link-maintenance controller

module srio_link_ctrl
  import srio_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        link_up,

  input  logic [1:0]  rx_cs_valid,
  input  logic [5:0]  rx_cs_stype0,
  input  logic [9:0]  rx_cs_param0,
  input  logic        rx_sym_error,

  input  logic [15:0] cfg_timeout,
  input  logic        cfg_hold_init,
  input  logic        cmd_link_request,

  input  logic [4:0]  oldest_ackid,
  input  logic [5:0]  outstanding,
  input  logic        timer_valid,
  input  logic [21:0] timer_stamp,
  output logic [21:0] now,

  output logic        event_ack,
  output logic        event_retry,
  output logic        event_response,
  output logic        event_initial,
  output logic [4:0]  event_ackid,

  output logic        cut,
  output logic        send_enable,
  output logic        special_valid,
  output logic [2:0]  special_stype1,
  input  logic        special_done,
  input  logic        status_sent,

  output logic        link_initialized,
  output logic        link_drop,
  output logic [1:0]  output_state,
  output logic        ev_tx_retry,
  output logic        ev_tx_error
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    STATE_DOWN,
    STATE_FIRST_REQUEST,
    STATE_NORMAL,
    STATE_RETRY_STOPPED,
    STATE_ERROR_STOPPED
  } link_state_t;

  link_state_t state_q;
  link_state_t state_d;

  logic [21:0] now_q;
  logic [21:0] limit_q;
  logic [21:0] elapsed_q;
  logic        elapsed_valid_q;

  logic [3:0]  status_sent_count_q;
  logic [2:0]  status_seen_count_q;
  logic        initialized_q;

  logic [7:0]  queue_q [QUEUE_DEPTH];
  logic [2:0]  queue_count_q;

  logic        event_ack_q;
  logic        event_retry_q;
  logic        event_response_q;
  logic        event_initial_q;
  logic [4:0]  event_ackid_q;
  logic        event_pending;

  logic        cut_q;
  logic        send_enable_q;
  logic        restart_pending_q;
  logic        request_pending_q;
  logic        request_sent_q;
  logic [21:0] request_timer_q;
  logic        command_pending_q;
  logic        retry_count_q;
  logic        error_count_q;

  // run the free-running time base
  always_ff @(posedge clk) begin
    if (rst) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 22'd1;
    end
  end

  assign now = now_q;

  // Take a zero timeout as one unit of 64 cycles. The limit carries 16 cycles
  // more because a packet is stamped when the sender takes it, about ten cycles
  // before its start-of-packet reaches the pins.
  localparam logic [21:0] LINE_LEAD = 22'd16;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_q <= 22'd64 + LINE_LEAD;
    end else if (cfg_timeout == 16'd0) begin
      limit_q <= 22'd64 + LINE_LEAD;
    end else begin
      limit_q <= {cfg_timeout, 6'd0} + LINE_LEAD;
    end
  end

  // Count status symbols for link initialization. A status sent counts only while an
  // error-free status has been received since the last error.
  logic [1:0] status_arrivals;
  logic [3:0] status_seen_sum;

  always_comb begin
    status_arrivals = 2'd0;
    for (int s = 0; s < 2; s++) begin
      if (rx_cs_valid[s] && rx_cs_stype0[3*s +: 3] == STYPE0_STATUS) begin
        status_arrivals = status_arrivals + 2'd1;
      end
    end
    status_seen_sum = {1'b0, status_seen_count_q} + {2'b00, status_arrivals};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_sent_count_q <= '0;
      status_seen_count_q <= '0;
      initialized_q <= 1'b0;
    end else if (!link_up) begin
      status_sent_count_q <= '0;
      status_seen_count_q <= '0;
      initialized_q <= 1'b0;
    end else begin
      if (status_sent && status_seen_count_q != 3'd0 && status_sent_count_q != 4'd15) begin
        status_sent_count_q <= status_sent_count_q + 4'd1;
      end
      if (rx_sym_error) begin
        status_seen_count_q <= '0;
      end else if (status_seen_sum > 4'd7) begin
        status_seen_count_q <= 3'd7;
      end else begin
        status_seen_count_q <= status_seen_sum[2:0];
      end
      if (status_sent_count_q == 4'd15 && status_seen_count_q == 3'd7) begin
        initialized_q <= 1'b1;
      end
    end
  end

  // queue acknowledgements and responses in slot order
  logic [1:0] relevant;
  logic [7:0] arrival [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      arrival[s] = {rx_cs_stype0[3*s +: 3], rx_cs_param0[5*s +: 5]};
      relevant[s] = rx_cs_valid[s]
                  && (rx_cs_stype0[3*s +: 3] == STYPE0_PACKET_ACCEPTED
                      || rx_cs_stype0[3*s +: 3] == STYPE0_PACKET_RETRY
                      || rx_cs_stype0[3*s +: 3] == STYPE0_PACKET_NOT_ACCEPTED
                      || rx_cs_stype0[3*s +: 3] == STYPE0_LINK_RESPONSE);
    end
  end

  // Fold packet-accepted symbols into one another, the later ackID winning,
  // since an acknowledgement releases every packet up to its ackID. A burst of
  // acknowledgements then takes one queue entry.
  logic [1:0] accepted;
  logic       first_valid;
  logic       lead_valid;
  logic       lead_accepted;
  logic [7:0] lead;
  logic       trail_valid;
  logic       merge;
  logic       queue_pop;
  logic [2:0] queue_kept;
  logic [2:0] lead_position;
  logic [2:0] trail_position;
  logic [3:0] queue_total;
  logic       tail_accepted_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      accepted[s] = relevant[s] && rx_cs_stype0[3*s +: 3] == STYPE0_PACKET_ACCEPTED;
    end
    first_valid = relevant[0] && !(accepted[0] && accepted[1]);
    lead_valid = first_valid || relevant[1];
    lead = first_valid ? arrival[0] : arrival[1];
    lead_accepted = first_valid ? accepted[0] : accepted[1];
    trail_valid = first_valid && relevant[1];
    queue_kept = queue_count_q - {2'b00, queue_pop};
    merge = lead_valid && lead_accepted && tail_accepted_q && queue_kept != 3'd0;
    lead_position = merge ? queue_kept - 3'd1 : queue_kept;
    trail_position = lead_position + 3'd1;
    queue_total = {1'b0, lead_position} + {3'b000, lead_valid} + {3'b000, trail_valid};
  end

  always_ff @(posedge clk) begin
    if (rst || !link_up || state_q == STATE_DOWN) begin
      queue_count_q <= '0;
      tail_accepted_q <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_pop && i < QUEUE_DEPTH - 1) begin
          queue_q[i] <= queue_q[i + 1];
        end
        if (lead_valid && lead_position == 3'(i)) begin
          queue_q[i] <= lead;
        end
        if (trail_valid && trail_position == 3'(i)) begin
          queue_q[i] <= arrival[1];
        end
      end
      queue_count_q <= (queue_total > 4'(QUEUE_DEPTH)) ? 3'(QUEUE_DEPTH) : queue_total[2:0];
      if (trail_valid) begin
        tail_accepted_q <= accepted[1];
      end else if (lead_valid) begin
        tail_accepted_q <= lead_accepted;
      end else if (queue_kept == 3'd0) begin
        tail_accepted_q <= 1'b0;
      end
    end
  end

  // age the oldest outstanding packet
  logic timeout_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed_valid_q <= 1'b0;
    end else begin
      elapsed_valid_q <= timer_valid && !event_pending;
    end
    elapsed_q <= now_q - timer_stamp;
  end

  assign event_pending = event_ack_q | event_retry_q | event_response_q | event_initial_q;
  assign timeout_hit = elapsed_valid_q && !event_pending && elapsed_q >= limit_q;

  // decode the oldest queued symbol against the window
  logic [2:0] head_stype0;
  logic [4:0] head_ackid;
  logic [4:0] head_offset;
  logic       head_outstanding;
  logic       head_valid;

  assign head_stype0 = queue_q[0][7:5];
  assign head_ackid = queue_q[0][4:0];
  assign head_offset = head_ackid - oldest_ackid;
  assign head_outstanding = {1'b0, head_offset} < outstanding;
  assign head_valid = queue_count_q != 3'd0;

  logic take_ack;
  logic take_retry;
  logic take_response;
  logic take_initial;
  logic start_retry;
  logic start_recovery;
  logic count_retry;
  logic count_error;
  logic command_done;

  always_comb begin
    queue_pop = 1'b0;
    take_ack = 1'b0;
    take_retry = 1'b0;
    take_response = 1'b0;
    take_initial = 1'b0;
    start_retry = 1'b0;
    start_recovery = 1'b0;
    count_retry = 1'b0;
    count_error = 1'b0;
    command_done = 1'b0;

    if (link_up && state_q != STATE_DOWN && !event_pending) begin
      if (head_valid) begin
        queue_pop = 1'b1;
        unique case (head_stype0)
          STYPE0_PACKET_ACCEPTED: begin
            if (state_q != STATE_FIRST_REQUEST) begin
              if (head_outstanding) begin
                take_ack = 1'b1;
              end else if (state_q != STATE_ERROR_STOPPED) begin
                start_recovery = 1'b1;
              end
            end
          end
          STYPE0_PACKET_RETRY: begin
            count_retry = 1'b1;
            if (state_q == STATE_NORMAL) begin
              if (head_outstanding) begin
                take_retry = 1'b1;
                start_retry = 1'b1;
              end else begin
                start_recovery = 1'b1;
              end
            end
          end
          STYPE0_PACKET_NOT_ACCEPTED: begin
            count_error = 1'b1;
            if (state_q == STATE_NORMAL || state_q == STATE_RETRY_STOPPED) begin
              start_recovery = 1'b1;
            end
          end
          default: begin
            if (request_sent_q && state_q == STATE_ERROR_STOPPED) begin
              take_response = 1'b1;
            end
            if (request_sent_q && state_q == STATE_FIRST_REQUEST) begin
              take_initial = 1'b1;
            end
          end
        endcase
      end else if (command_pending_q) begin
        command_done = 1'b1;
        if (state_q == STATE_NORMAL || state_q == STATE_RETRY_STOPPED) begin
          start_recovery = 1'b1;
        end
      end else if (timeout_hit && state_q == STATE_NORMAL && relevant == 2'b00) begin
        start_recovery = 1'b1;
        count_error = 1'b1;
      end
    end
  end

  // step the output state machine
  always_comb begin
    state_d = state_q;
    if (!link_up) begin
      state_d = STATE_DOWN;
    end else begin
      unique case (state_q)
        STATE_DOWN: begin
          // hold the link-request while HOLD_INIT is set
          if (initialized_q && (!cfg_hold_init || command_pending_q)) begin
            state_d = STATE_FIRST_REQUEST;
          end
        end
        STATE_FIRST_REQUEST: begin
          if (take_initial) begin
            state_d = STATE_NORMAL;
          end
        end
        STATE_RETRY_STOPPED: begin
          if (start_recovery) begin
            state_d = STATE_ERROR_STOPPED;
          end else if (special_done && !request_pending_q) begin
            state_d = STATE_NORMAL;
          end
        end
        STATE_ERROR_STOPPED: begin
          if (take_response) begin
            state_d = STATE_NORMAL;
          end
        end
        default: begin
          if (start_recovery) begin
            state_d = STATE_ERROR_STOPPED;
          end else if (start_retry) begin
            state_d = STATE_RETRY_STOPPED;
          end
        end
      endcase
    end
  end

  // Register window events, cut and special symbol requests. The window takes an
  // initialization's link-response as a recovery's, releasing the packets before its
  // ackID when that lies in the window.
  logic request_expired;
  logic request_timeout;

  assign request_expired = request_sent_q && request_timer_q == 22'd1;

  // A link-request sent again for want of a link-response counts as an error. While one
  // is outstanding the output is in first-request or error-stopped, where nothing starts a
  // recovery, so only a link drop or a link-response in the same cycle stops the resend.
  assign request_timeout = request_expired & link_up & ~take_response & ~take_initial;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_DOWN;
      event_ack_q <= 1'b0;
      event_retry_q <= 1'b0;
      event_response_q <= 1'b0;
      event_initial_q <= 1'b0;
      event_ackid_q <= '0;
      cut_q <= 1'b0;
      send_enable_q <= 1'b0;
      restart_pending_q <= 1'b0;
      request_pending_q <= 1'b0;
      request_sent_q <= 1'b0;
      request_timer_q <= '0;
      command_pending_q <= 1'b0;
      retry_count_q <= 1'b0;
      error_count_q <= 1'b0;
    end else begin
      state_q <= state_d;
      event_ack_q <= take_ack;
      event_retry_q <= take_retry;
      event_response_q <= take_response | take_initial;
      event_initial_q <= take_initial;
      event_ackid_q <= head_ackid;
      cut_q <= start_retry || start_recovery || (!link_up && state_q != STATE_DOWN);
      send_enable_q <= state_d == STATE_NORMAL && !start_retry && !start_recovery;
      retry_count_q <= count_retry;
      error_count_q <= count_error | request_timeout;

      if (!link_up) begin
        command_pending_q <= 1'b0;
      end else if (cmd_link_request) begin
        command_pending_q <= 1'b1;
      end else if (command_done) begin
        command_pending_q <= 1'b0;
      end

      if (state_d == STATE_DOWN || state_d == STATE_NORMAL || start_recovery) begin
        restart_pending_q <= 1'b0;
      end else if (start_retry) begin
        restart_pending_q <= 1'b1;
      end else if (special_done) begin
        restart_pending_q <= 1'b0;
      end

      if (state_d == STATE_DOWN || state_d == STATE_NORMAL) begin
        request_pending_q <= 1'b0;
        request_sent_q <= 1'b0;
      end else if (start_recovery || (state_q == STATE_DOWN && state_d == STATE_FIRST_REQUEST)) begin
        request_pending_q <= 1'b1;
        request_sent_q <= 1'b0;
      end else if (special_done && request_pending_q) begin
        request_pending_q <= 1'b0;
        request_sent_q <= 1'b1;
        request_timer_q <= limit_q;
      end else if (request_expired) begin
        request_pending_q <= 1'b1;
        request_sent_q <= 1'b0;
      end else if (request_sent_q) begin
        request_timer_q <= request_timer_q - 22'd1;
      end
    end
  end

  // drive outputs
  assign event_ack = event_ack_q;
  assign event_retry = event_retry_q;
  assign event_response = event_response_q;
  assign event_initial = event_initial_q;
  assign event_ackid = event_ackid_q;
  assign cut = cut_q;
  assign send_enable = send_enable_q;
  assign special_valid = restart_pending_q | request_pending_q;
  assign special_stype1 = request_pending_q ? STYPE1_LINK_REQUEST : STYPE1_RESTART_FROM_RETRY;
  assign link_initialized = initialized_q;
  assign ev_tx_retry = retry_count_q;
  assign ev_tx_error = error_count_q;

  // The cycle in which a drop of an initialized link is first seen. The input
  // side opens its gate and ends a packet in reception on it.
  assign link_drop = initialized_q & ~link_up;

  always_comb begin
    unique case (state_q)
      STATE_NORMAL: output_state = 2'd0;
      STATE_RETRY_STOPPED: output_state = 2'd1;
      STATE_ERROR_STOPPED: output_state = 2'd2;
      default: output_state = 2'd3;
    endcase
  end

endmodule
