// Power-up of srio_port from any register state

`timescale 1ns / 1ps

module powerup_tb;

  import srio_pkg::*;
  import srio_tb_pkg::*;

  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_DEVICE_ID = 8'h08;
  localparam logic [7:0] REG_TIMEOUT = 8'h0c;
  localparam logic [7:0] REG_CLOCK_COMP = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h18;

  // STATUS copies from lclk are at most 16 rclk cycles old, so the read waits 24 edges after the
  // release for the copies to land
  localparam int STATUS_READ_EDGE = 24;
  localparam int LINK_UP_CYCLES = 240;
  localparam int REQUEST_INTERVAL = 16;

  // STATUS, the counters and the configuration registers, with their reset values
  localparam logic [7:0] CHECKED_ADDRESSES[13] = '{REG_STATUS, 8'h20, 8'h24, 8'h28, 8'h2c, 8'h30, 8'h34, 8'h38,
                                                  8'h3c, REG_CONTROL, REG_DEVICE_ID, REG_TIMEOUT, REG_CLOCK_COMP};
  localparam logic [31:0] CHECKED_VALUES[13] = '{32'h0000_0030, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                                                32'h0, 32'h0000_0001, 32'h0000_0000, 32'h0000_0100,
                                                32'h0000_1388};

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic lrst_n = 1'b0;
  logic frst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic [63:0] pcs_rx_data = 64'h0;
  logic [3:0] pcs_rx_kind = 4'h0;
  logic [63:0] pcs_tx_data;
  logic [3:0] pcs_tx_kind;
  logic pcs_link_up = 1'b0;
  logic s_axis_tready;
  logic [3:0] s_axis_credit;
  logic m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_ack = 1'b0;
  logic [15:0] ring_in_addr = 16'h0;
  logic [31:0] ring_in_data = 32'h0;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [11:0] scan_out;

  srio_port dut (
    .lclk(lclk),
    .fclk(fclk),
    .rclk(rclk),
    .lrst_n(lrst_n),
    .frst_n(frst_n),
    .rrst_n(rrst_n),
    .pcs_rx_data(pcs_rx_data),
    .pcs_rx_kind(pcs_rx_kind),
    .pcs_tx_data(pcs_tx_data),
    .pcs_tx_kind(pcs_tx_kind),
    .pcs_link_up(pcs_link_up),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(128'h0),
    .s_axis_tkeep(16'h0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(2'd0),
    .s_axis_credit(s_axis_credit),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(12'h0),
    .scan_out(scan_out)
  );

  int seed = 0;
  real lclk_phase = 0.0;
  real fclk_phase = 0.0;
  real rclk_phase = 0.0;
  real reset_ns = 0.0;
  bit reset_edge = 1'b0;
  int ring_edges = 0;
  int status_symbols = 0;
  int symbol_faults = 0;
  bit link_watch = 1'b0;
  int link_cycles = 0;

  // rclk edges since the release of rrst_n
  always @(posedge rclk) begin
    if (rrst_n && ring_edges < 1000) begin
      ring_edges++;
    end
  end

  // One claimed read, driven and sampled at falling rclk edges, clear of the edges at which the node
  // takes and registers it
  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    @(negedge rclk);
    ring_in_valid = 1'b1;
    ring_in_addr = {RING_NODE_ID, address};
    @(negedge rclk);
    ring_in_valid = 1'b0;
    value = ring_out_data;
    if (ring_out_valid !== 1'b1 || ring_out_ack !== 1'b1 || ring_out_addr !== {RING_NODE_ID, address}) begin
      fail($sformatf("ring read of %h not claimed: valid %b ack %b address %h", address, ring_out_valid, ring_out_ack,
                     ring_out_addr));
    end
  endtask

  // Before any SET_INBOUND_ACKID the block answers no link-request, and its status symbols carry the
  // reset ackID 0. Only the fields are judged, whatever the CRC-5.
  always @(posedge lclk) begin
    if (link_watch) begin
      for (int s = 0; s < 2; s++) begin
        logic [31:0] symbol;
        symbol = pcs_tx_data[32 * s +: 32];
        if (pcs_tx_kind[2 * s +: 2] == KIND_CONTROL && symbol[31:29] == STYPE0_LINK_RESPONSE) begin
          symbol_faults++;
          if (symbol_faults == 1) begin
            fail($sformatf("link-response %h with ackID %0d before any SET_INBOUND_ACKID", symbol, symbol[28:24]));
          end
        end else if (pcs_tx_kind[2 * s +: 2] == KIND_CONTROL && symbol[31:29] == STYPE0_STATUS) begin
          status_symbols++;
          if (symbol[28:24] != 5'd0) begin
            symbol_faults++;
            if (symbol_faults == 1) begin
              fail($sformatf("status %h with ackID %0d before any SET_INBOUND_ACKID", symbol, symbol[28:24]));
            end
          end
        end
      end
    end
  end

  // the partner's link-requests, one every REQUEST_INTERVAL cycles
  always @(posedge lclk) begin
    link_cycles = link_watch ? link_cycles + 1 : 0;
    if (link_cycles % REQUEST_INTERVAL == 1) begin
      pcs_rx_data <= {32'h0, control_word(STYPE0_STATUS, 5'd0, 5'h1f, STYPE1_LINK_REQUEST, CMD_INPUT_STATUS)};
      pcs_rx_kind <= {KIND_IDLE, KIND_CONTROL};
    end else begin
      pcs_rx_data <= 64'h0;
      pcs_rx_kind <= 4'h0;
    end
  end

  initial begin
    logic [31:0] value;
    // The design's assertions judge state that a reset has defined, so they start once every domain
    // has been through its reset.
    $assertoff;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    lclk_phase = 0.8 * $urandom_range(999, 0) / 1000.0;
    fclk_phase = 1.0 * $urandom_range(999, 0) / 1000.0;
    rclk_phase = 5.0 * $urandom_range(999, 0) / 1000.0;
    reset_ns = 5.0 + $urandom_range(1000, 0) / 1000.0;
    reset_edge = 1'(seed % 2);

    // clocks in random phases
    fork
      begin
        #(lclk_phase);
        forever begin
          lclk = ~lclk;
          #0.4;
        end
      end
      begin
        #(fclk_phase);
        forever begin
          fclk = ~fclk;
          #0.5;
        end
      end
      begin
        #(rclk_phase);
        forever begin
          rclk = ~rclk;
          #2.5;
        end
      end
    join_none

    // Every reset is low from time 0 and rises one rclk cycle later. With an odd seed the resets are
    // high until they fall at 1 ns, so that the asynchronous resets also see a falling edge, which a
    // simulation from time 0 does not give them.
    if (reset_edge) begin
      lrst_n = 1'b1;
      frst_n = 1'b1;
      rrst_n = 1'b1;
      #1.0;
      lrst_n = 1'b0;
      frst_n = 1'b0;
      rrst_n = 1'b0;
    end
    #(reset_ns);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    rrst_n = 1'b1;
    $display("powerup: seed %0d, clock phases %0.3f %0.3f %0.3f ns, resets low for %0.3f ns from %0d ns", seed,
             lclk_phase, fclk_phase, rclk_phase, reset_ns, reset_edge);

    while (ring_edges < 4) begin
      @(posedge rclk);
    end
    $asserton;

    // STATUS, the counters and the configuration, no command written
    while (ring_edges < STATUS_READ_EDGE) begin
      @(posedge rclk);
    end
    foreach (CHECKED_ADDRESSES[i]) begin
      ring_read(CHECKED_ADDRESSES[i], value);
      if (value !== CHECKED_VALUES[i]) begin
        fail($sformatf("%h read %h at rclk edge %0d after the release, expected %h", CHECKED_ADDRESSES[i], value,
                       ring_edges, CHECKED_VALUES[i]));
      end
    end

    // the link comes up and the partner asks for the inbound ackID
    @(posedge lclk);
    pcs_link_up <= 1'b1;
    link_watch = 1'b1;
    repeat (LINK_UP_CYCLES) @(posedge lclk);
    link_watch = 1'b0;
    if (status_symbols < LINK_UP_CYCLES / 32) begin
      fail($sformatf("%0d status symbols in %0d cycles after pcs_link_up rose", status_symbols, LINK_UP_CYCLES));
    end

    // still no inbound ackID after the link-requests
    ring_read(REG_STATUS, value);
    if (value[1] !== 1'b0 || value[12:8] !== 5'd0) begin
      fail($sformatf("STATUS %h after the link-requests, with no SET_INBOUND_ACKID written", value));
    end

    if (error_count == 0) begin
      $display("POWERUP PASS");
    end else begin
      $display("POWERUP FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    fail("watchdog");
    $display("POWERUP FAIL");
    $finish;
  end

endmodule
