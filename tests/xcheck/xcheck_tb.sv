// Unknown control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  import srio_pkg::*;

  localparam realtime LCLK_PERIOD = 0.8ns;
  localparam realtime FCLK_PERIOD = 1.0ns;
  localparam realtime RCLK_PERIOD = 5.0ns;
  localparam realtime RESET_START = 0.1ns;
  localparam realtime RESET_RELEASE = 53.3ns;
  localparam int RELEASE_EDGES = 4;
  localparam int CHECK_RCLK_CYCLES = 300;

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

  // Unknown samples by output
  int      checks;
  int      unknown_samples [string];
  realtime first_unknown [string];
  bit      done;

  function automatic void check(string name, logic [127:0] value);
    checks++;
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = $realtime;
        $display("xcheck: %s unknown at %0.2f ns", name, $realtime);
      end
      unknown_samples[name]++;
    end
  endfunction

  // Count each domain's rising edges from its reset release, and check its outputs once it is out of reset
  int lclk_edges;
  int fclk_edges;
  int rclk_edges;

  always @(posedge lclk) begin
    if (lrst_n === 1'b1) begin
      lclk_edges++;
      if (lclk_edges == RELEASE_EDGES) begin
        $display("xcheck: lclk logic out of reset at %0.2f ns", $realtime);
      end
    end
  end

  always @(posedge fclk) begin
    if (frst_n === 1'b1) begin
      fclk_edges++;
      if (fclk_edges == RELEASE_EDGES) begin
        $display("xcheck: fclk logic out of reset at %0.2f ns", $realtime);
      end
    end
  end

  always @(posedge rclk) begin
    if (rrst_n === 1'b1) begin
      rclk_edges++;
      if (rclk_edges == RELEASE_EDGES) begin
        $display("xcheck: rclk logic out of reset at %0.2f ns", $realtime);
      end
    end
  end

  // Sample between rising edges. scan_out is left out: it is a test output, specified in shift
  // mode only, and in a stitched netlist it follows the unreset last flop of its chain.
  always @(negedge lclk) begin
    if (lclk_edges >= RELEASE_EDGES && !done) begin
      check("pcs_tx_kind", 128'(pcs_tx_kind));
    end
  end

  always @(negedge fclk) begin
    if (fclk_edges >= RELEASE_EDGES && !done) begin
      check("s_axis_tready", 128'(s_axis_tready));
      check("s_axis_credit", 128'(s_axis_credit));
      check("m_axis_tvalid", 128'(m_axis_tvalid));
      check("m_axis_tlast", 128'(m_axis_tlast));
      check("m_axis_tuser", 128'(m_axis_tuser));
      check("m_axis_tkeep", 128'(m_axis_tkeep));
    end
  end

  always @(negedge rclk) begin
    if (rclk_edges >= RELEASE_EDGES && !done) begin
      check("ring_out_valid", 128'(ring_out_valid));
      check("ring_out_ack", 128'(ring_out_ack));
      check("ring_out_write", 128'(ring_out_write));
    end
  end

  initial begin
    // Idle the inputs and leave the resets unknown
    pcs_rx_data = '0;
    pcs_rx_kind = {KIND_IDLE, KIND_IDLE};
    pcs_link_up = 1'b1;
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
    lrst_n = 1'bx;
    frst_n = 1'bx;
    rrst_n = 1'bx;

    // Assert all three resets, then release them together
    #(RESET_START);
    lrst_n = 1'b0;
    frst_n = 1'b0;
    rrst_n = 1'b0;
    $display("xcheck: resets asserted at %0.2f ns", $realtime);
    #(RESET_RELEASE - RESET_START);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    rrst_n = 1'b1;
    $display("xcheck: resets released at %0.2f ns", $realtime);

    // Check for the window, reporting as it goes
    for (int cycle = 1; cycle <= CHECK_RCLK_CYCLES; cycle++) begin
      @(posedge rclk);
      if (cycle % 100 == 0) begin
        $display("xcheck: %0d rclk cycles after release, %0d samples checked", cycle, checks);
      end
    end
    done = 1'b1;

    $display("xcheck: %0d lclk, %0d fclk and %0d rclk cycles after release", lclk_edges, fclk_edges, rclk_edges);
    if (lclk_edges < RELEASE_EDGES || fclk_edges < RELEASE_EDGES || rclk_edges < RELEASE_EDGES || checks == 0) begin
      $display("FAIL unknown outputs after reset: a domain never left reset");
      $fatal(1);
    end else if (unknown_samples.size() == 0) begin
      $display("PASS no control output unknown after reset, %0d samples", checks);
      $finish;
    end else begin
      foreach (unknown_samples[name]) begin
        $display("xcheck: %s unknown in %0d samples from %0.2f ns", name, unknown_samples[name], first_unknown[name]);
      end
      $display("FAIL unknown outputs after reset: %0d outputs", unknown_samples.size());
      $fatal(1);
    end
  end

endmodule
