// Idle link testbench

`timescale 1ns / 1ps

module idle_tb;

  import srio_pkg::*;

  localparam realtime LCLK_PERIOD = 0.8ns;
  localparam realtime FCLK_PERIOD = 1.0ns;
  localparam realtime RCLK_PERIOD = 5.0ns;
  localparam realtime RESET_START = 0.1ns;
  localparam realtime RESET_RELEASE = 53.3ns;
  localparam int RING_READY_EDGES = 5;
  localparam int INIT_POLLS = 200;
  localparam int SETTLE_LCLK_CYCLES = 600;
  localparam int DEFAULT_WINDOW_LCLK_CYCLES = 5000;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_RX_PACKETS = 8'h20;
  localparam logic [7:0] REG_TX_PACKETS = 8'h24;

  // Ports of the block
  logic         lclk = 1'b0;
  logic         fclk = 1'b0;
  logic         rclk = 1'b0;
  logic         lrst_n;
  logic         frst_n;
  logic         rrst_n;
  logic [63:0]  pcs_rx_data;
  logic [3:0]   pcs_rx_kind;
  logic [63:0]  pcs_tx_data;
  logic [3:0]   pcs_tx_kind;
  logic         pcs_link_up;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tuser;
  logic [3:0]   s_axis_credit;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic         ring_in_ack;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  srio_port dut (.*);

  // Functional clocks with unrelated phases
  initial begin
    #0.13ns;
    forever #(FCLK_PERIOD / 2) fclk = ~fclk;
  end

  initial begin
    #0.29ns;
    forever #(RCLK_PERIOD / 2) rclk = ~rclk;
  end

  always #(LCLK_PERIOD / 2) lclk = ~lclk;

  // Loop the transmit symbols back as the partner's, through one register stage. The stage takes the
  // symbols on the falling edge because the netlist has no delays and its outputs change at the rising one.
  always @(negedge lclk) begin
    pcs_rx_data <= pcs_tx_data;
    pcs_rx_kind <= pcs_tx_kind;
  end

  // Failure with its reason
  function automatic void fail(string reason);
    $display("FAIL idle link: %s", reason);
    $fatal(1);
  endfunction

  // One ring access, presented and sampled between rising edges
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [15:0] full_address;
    full_address = {RING_NODE_ID, address};
    @(negedge rclk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_addr = full_address;
    ring_in_data = data;
    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      @(negedge rclk);
      ring_in_valid = 1'b0;
      ring_in_write = 1'b0;
      ring_in_data = '0;
      if (ring_out_valid === 1'b1 && ring_out_addr === full_address) begin
        if (ring_out_ack !== 1'b1) begin
          fail($sformatf("ring access to %h left without ack", full_address));
        end
        value = ring_out_data;
        return;
      end
    end
    fail($sformatf("ring access to %h never left the node", full_address));
  endtask

  // Count symbol slots and look for packets in the window
  bit      window_open;
  int      window_lclk_cycles;
  int      control_sent;
  int      control_received;
  int      packet_slots;
  realtime first_packet;
  string   first_packet_place;

  function automatic void note_packet(string place);
    if (packet_slots == 0) begin
      first_packet = $realtime;
      first_packet_place = place;
    end
    packet_slots++;
  endfunction

  always @(negedge lclk) begin
    if (window_open) begin
      window_lclk_cycles++;
      for (int slot = 0; slot < 2; slot++) begin
        if (pcs_tx_kind[2*slot +: 2] === KIND_CONTROL) begin
          control_sent++;
        end else if (pcs_tx_kind[2*slot +: 2] !== KIND_IDLE) begin
          note_packet($sformatf("pcs_tx_kind slot %0d is %b", slot, pcs_tx_kind[2*slot +: 2]));
        end
        if (pcs_rx_kind[2*slot +: 2] === KIND_CONTROL) begin
          control_received++;
        end else if (pcs_rx_kind[2*slot +: 2] !== KIND_IDLE) begin
          note_packet($sformatf("pcs_rx_kind slot %0d is %b", slot, pcs_rx_kind[2*slot +: 2]));
        end
      end
    end
  end

  always @(negedge fclk) begin
    if (window_open && m_axis_tvalid !== 1'b0) begin
      note_packet($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    end
  end

  always @(negedge rclk) begin
    if (window_open && ring_out_valid !== 1'b0) begin
      note_packet($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  end

  // Offer one 16-byte packet of priority 0 on s_axis, which the checks must then see on the line
  task automatic offer_packet();
    @(negedge fclk);
    while (s_axis_tready !== 1'b1 || s_axis_credit[0] !== 1'b1) begin
      @(negedge fclk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {96'h0, 32'h0000_0200};
    s_axis_tkeep = 16'hFFFF;
    s_axis_tlast = 1'b1;
    s_axis_tuser = 2'd0;
    @(posedge fclk);
    @(negedge fclk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    $display("idle: packet offered on s_axis at %0.2f ns", $realtime);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    int          window_cycles;
    string       vcd_file;
    bit          link_held_down;
    bit          packet_in_window;
    bit          initialized;

    // Read the run's options
    if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
      window_cycles = DEFAULT_WINDOW_LCLK_CYCLES;
    end
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "";
    end
    link_held_down = $test$plusargs("link_held_down");
    packet_in_window = $test$plusargs("packet_in_window");

    // Idle every input
    pcs_link_up = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    rrst_n = 1'b1;

    // Reset all three domains
    #(RESET_START);
    lrst_n = 1'b0;
    frst_n = 1'b0;
    rrst_n = 1'b0;
    $display("idle: resets asserted at %0.2f ns", $realtime);
    #(RESET_RELEASE - RESET_START);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    rrst_n = 1'b1;
    $display("idle: resets released at %0.2f ns", $realtime);
    repeat (RING_READY_EDGES) @(posedge rclk);

    // Identify the block
    ring_access(1'b0, REG_ID, '0, value);
    $display("idle: ID reads %h", value);
    if (value[31:16] !== 16'h5352) begin
      fail($sformatf("ID reads %h", value));
    end

    // Set the inbound expected ackID, so that the block answers its own link-request
    ring_access(1'b1, REG_COMMAND, 32'h0000_0001, value);
    $display("idle: inbound ackID set to 0 at %0.2f ns", $realtime);

    // Bring the link up
    if (link_held_down) begin
      $display("idle: pcs_link_up held low");
    end else begin
      @(negedge lclk);
      pcs_link_up = 1'b1;
      $display("idle: pcs_link_up raised at %0.2f ns", $realtime);
    end

    // Poll STATUS until the link is initialized and both sides are normal
    initialized = 1'b0;
    for (int poll = 1; poll <= INIT_POLLS && !initialized; poll++) begin
      ring_access(1'b0, REG_STATUS, '0, status);
      initialized = status[0] === 1'b1 && status[1] === 1'b1 && status[3:2] === 2'd0 && status[5:4] === 2'd0;
      if (poll % 20 == 0 || initialized) begin
        $display("idle: STATUS %h after %0d reads at %0.2f ns", status, poll, $realtime);
      end
    end
    if (!initialized) begin
      fail($sformatf("STATUS reads %h after %0d reads at %0.2f ns (link initialized %b, inbound ackID set %b, input state %0d, output state %0d)",
                     status, INIT_POLLS, $realtime, status[0], status[1], status[3:2], status[5:4]));
    end

    // Check that no packet has passed
    ring_access(1'b0, REG_RX_PACKETS, '0, value);
    if (value[15:0] !== 16'd0) begin
      fail($sformatf("RX_PACKETS reads %0d before the window", value[15:0]));
    end
    ring_access(1'b0, REG_TX_PACKETS, '0, value);
    if (value[15:0] !== 16'd0) begin
      fail($sformatf("TX_PACKETS reads %0d before the window", value[15:0]));
    end
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready is %b before the window", s_axis_tready));
    end

    // Let the last ring access and status copies settle
    repeat (SETTLE_LCLK_CYCLES) @(posedge lclk);

    // Dump the idle window
    @(posedge lclk);
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(0, idle_tb.dut);
    end
    window_open = 1'b1;
    $display("idle: window of %0d lclk cycles opens at %0.2f ns", window_cycles, $realtime);
    if (packet_in_window) begin
      fork
        offer_packet();
      join_none
    end
    for (int cycle = 1; cycle <= window_cycles; cycle++) begin
      @(posedge lclk);
      if (cycle % 1000 == 0) begin
        $display("idle: %0d lclk cycles, %0d control symbols sent, %0d received", cycle, control_sent,
                 control_received);
      end
    end
    window_open = 1'b0;
    if (vcd_file != "") begin
      $dumpflush;
    end
    $display("idle: window closes at %0.2f ns", $realtime);

    // Verdict
    if (packet_slots > 0) begin
      fail($sformatf("%0d samples of packet or ring traffic in the window, the first at %0.2f ns (%s)", packet_slots, first_packet,
                     first_packet_place));
    end
    if (control_sent == 0) begin
      fail("no control symbol sent in the window");
    end
    $display("PASS idle link: initialized before the window, %0d lclk cycles (%0.1f ns) without a packet, %0d control symbols sent and %0d received",
             window_lclk_cycles, window_cycles * LCLK_PERIOD, control_sent, control_received);
    $finish;
  end

endmodule
