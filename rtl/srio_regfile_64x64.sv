// Two-clock register file, 64 x 64

module srio_regfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // hold both ports idle while scan shifts
  logic write_enable;
  logic read_enable;
  assign write_enable = wen & ~scan_en;
  assign read_enable = ren & ~scan_en;

  // Stop each port's clock in cycles without an access on that port. The macro charges every
  // clock edge, and a port whose enable is low changes nothing, so the gates change no result.
  logic write_clk;
  logic read_clk;
  srio_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  srio_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
