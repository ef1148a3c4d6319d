// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam time PERIOD = 10ns;
  localparam int MARGIN = 100;
  localparam int SHIFT_CYCLES = LONGEST_CHAIN + MARGIN;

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

  // Shift clocks, all at the same period and phase
  always #(PERIOD / 2) lclk = ~lclk;
  always #(PERIOD / 2) fclk = ~fclk;
  always #(PERIOD / 2) rclk = ~rclk;

  logic [SHIFT_CYCLES-1:0] pattern [CHAINS];
  logic [SHIFT_CYCLES:0]   observed [CHAINS];

  // Check that the chain returns the pattern delayed by its length, with its parity
  function automatic bit returns_pattern(int chain, int delay, bit invert);
    for (int cycle = delay; cycle <= SHIFT_CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;
    int seed;
    int flops;

    // Idle the functional inputs and hold the block in shift mode
    pcs_rx_data = '0;
    pcs_rx_kind = '0;
    pcs_link_up = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b1;
    scan_in = '0;
    lrst_n = 1'b0;
    frst_n = 1'b0;
    rrst_n = 1'b0;

    // Draw a pattern for each chain
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      flops += CHAIN_LENGTH[chain];
    end
    $display("scan: %0d chains, %0d flops, %0d shift cycles, seed %0d", CHAINS, flops, SHIFT_CYCLES, seed);

    // Release the resets, which no scan flop has
    repeat (4) @(negedge lclk);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (4) @(negedge lclk);

    // Shift, sampling scan_out and driving scan_in between rising edges
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge lclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle < SHIFT_CYCLES) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      if (cycle % 256 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, SHIFT_CYCLES);
      end
    end

    // Compare each chain, and on a miss look for the delay and parity it has
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (returns_pattern(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain])) begin
        $display("scan: chain %2d shifts through %0d flops, %s", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverted" : "not inverted");
      end else begin
        int found;
        bit found_invert;
        found = -1;
        for (int delay = 1; delay <= SHIFT_CYCLES - MARGIN && found < 0; delay++) begin
          for (int invert = 0; invert < 2 && found < 0; invert++) begin
            if (returns_pattern(chain, delay, 1'(invert))) begin
              found = delay;
              found_invert = 1'(invert);
            end
          end
        end
        failures++;
        if (found < 0) begin
          $display("scan: chain %2d never returns the pattern, %0d flops expected", chain, CHAIN_LENGTH[chain]);
        end else begin
          $display("scan: chain %2d returns the pattern after %0d cycles%s, %0d%s expected", chain, found,
                   found_invert ? " inverted" : "", CHAIN_LENGTH[chain],
                   CHAIN_INVERTS[chain] ? " inverted" : "");
        end
      end
    end

    if (failures == 0) begin
      $display("PASS scan shift through %0d chains, %0d flops", CHAINS, flops);
      $finish;
    end else begin
      $display("FAIL scan shift: %0d of %0d chains wrong", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
