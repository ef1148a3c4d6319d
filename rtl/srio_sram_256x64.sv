// Single-port SRAM bank, 256 x 64

module srio_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // keep the bank disabled while scan shifts
  logic enable;
  assign enable = ce & ~scan_en;

  // Stop the bank's clock in cycles without an access. The macro charges every clock edge
  // whether or not it is enabled, and does nothing while ce is low, so the gate changes no result.
  logic bank_clk;
  srio_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
