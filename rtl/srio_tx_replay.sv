// Replay buffer, 512 x 128 in four banks

module srio_tx_replay #(
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 cut,

  input  logic                 write_phase,
  input  logic [1:0]           wr_valid,
  input  logic [9:0]           wr_addr0,
  input  logic [9:0]           wr_addr1,
  input  logic [63:0]          wr_data0,
  input  logic [63:0]          wr_data1,

  input  logic [1:0]           rd_valid,
  input  logic [9:0]           rd_addr,
  input  logic [TAG_WIDTH-1:0] rd_tag,

  output logic [1:0]           rdata_valid,
  output logic [63:0]          rdata0,
  output logic [63:0]          rdata1,
  output logic [TAG_WIDTH-1:0] rdata_tag,
  output logic                 busy
);

  // a word's bank is {line bit 8, half of the line}
  logic [9:0] rd_addr1;
  logic [1:0] wr_bank0;
  logic [1:0] wr_bank1;
  logic [1:0] rd_bank0;
  logic [1:0] rd_bank1;

  assign rd_addr1 = rd_addr + 10'd1;
  assign wr_bank0 = {wr_addr0[9], wr_addr0[0]};
  assign wr_bank1 = {wr_addr1[9], wr_addr1[0]};
  assign rd_bank0 = {rd_addr[9], rd_addr[0]};
  assign rd_bank1 = {rd_addr1[9], rd_addr1[0]};

  // load the bank request registers, writes and reads on alternate cycles
  logic [3:0]  bank_ce_q;
  logic        bank_we_q;
  logic [7:0]  bank_addr_q [4];
  logic [63:0] bank_wdata_q [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_ce_q[b] <= 1'b0;
      end else if (write_phase) begin
        bank_ce_q[b] <= (wr_valid[0] && wr_bank0 == 2'(b)) || (wr_valid[1] && wr_bank1 == 2'(b));
      end else begin
        bank_ce_q[b] <= (rd_valid[0] && rd_bank0 == 2'(b)) || (rd_valid[1] && rd_bank1 == 2'(b));
      end
      if (write_phase) begin
        if (wr_valid[1] && wr_bank1 == 2'(b)) begin
          bank_addr_q[b] <= wr_addr1[8:1];
          bank_wdata_q[b] <= wr_data1;
        end else begin
          bank_addr_q[b] <= wr_addr0[8:1];
          bank_wdata_q[b] <= wr_data0;
        end
      end else if (rd_bank1 == 2'(b)) begin
        bank_addr_q[b] <= rd_addr1[8:1];
      end else begin
        bank_addr_q[b] <= rd_addr[8:1];
      end
    end
    if (rst) begin
      bank_we_q <= 1'b0;
    end else begin
      bank_we_q <= write_phase;
    end
  end

  // instantiate the banks
  logic [63:0] bank_rdata [4];

  srio_sram_256x64 u_replay0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce_q[0]),
    .we      (bank_we_q),
    .addr    (bank_addr_q[0]),
    .wdata   (bank_wdata_q[0]),
    .rdata   (bank_rdata[0])
  );

  srio_sram_256x64 u_replay1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce_q[1]),
    .we      (bank_we_q),
    .addr    (bank_addr_q[1]),
    .wdata   (bank_wdata_q[1]),
    .rdata   (bank_rdata[1])
  );

  srio_sram_256x64 u_replay2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce_q[2]),
    .we      (bank_we_q),
    .addr    (bank_addr_q[2]),
    .wdata   (bank_wdata_q[2]),
    .rdata   (bank_rdata[2])
  );

  srio_sram_256x64 u_replay3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce_q[3]),
    .we      (bank_we_q),
    .addr    (bank_addr_q[3]),
    .wdata   (bank_wdata_q[3]),
    .rdata   (bank_rdata[3])
  );

  // follow each read through the bank, the output register and the retiming register
  logic [1:0]           request_valid_q;
  logic [1:0]           request_bank0_q;
  logic [1:0]           request_bank1_q;
  logic [TAG_WIDTH-1:0] request_tag_q;
  logic [1:0]           access_valid_q;
  logic [1:0]           access_bank0_q;
  logic [1:0]           access_bank1_q;
  logic [TAG_WIDTH-1:0] access_tag_q;
  logic [1:0]           capture_valid_q;
  logic [1:0]           capture_bank0_q;
  logic [1:0]           capture_bank1_q;
  logic [TAG_WIDTH-1:0] capture_tag_q;
  logic [63:0]          capture_data_q [4];
  logic [1:0]           retime_valid_q;
  logic [TAG_WIDTH-1:0] retime_tag_q;
  logic [63:0]          retime_data0_q;
  logic [63:0]          retime_data1_q;

  always_ff @(posedge clk) begin
    if (rst || cut) begin
      request_valid_q <= '0;
      access_valid_q <= '0;
      capture_valid_q <= '0;
      retime_valid_q <= '0;
    end else begin
      request_valid_q <= write_phase ? 2'b00 : rd_valid;
      access_valid_q <= request_valid_q;
      capture_valid_q <= access_valid_q;
      retime_valid_q <= capture_valid_q;
    end
    request_bank0_q <= rd_bank0;
    request_bank1_q <= rd_bank1;
    request_tag_q <= rd_tag;
    access_bank0_q <= request_bank0_q;
    access_bank1_q <= request_bank1_q;
    access_tag_q <= request_tag_q;
    capture_bank0_q <= access_bank0_q;
    capture_bank1_q <= access_bank1_q;
    capture_tag_q <= access_tag_q;
    retime_tag_q <= capture_tag_q;
  end

  // register bank outputs before any logic
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if ((access_valid_q[0] && access_bank0_q == 2'(b))
          || (access_valid_q[1] && access_bank1_q == 2'(b))) begin
        capture_data_q[b] <= bank_rdata[b];
      end
    end
  end

  // put the two words in order in the retiming register
  always_ff @(posedge clk) begin
    if (capture_valid_q[0]) begin
      retime_data0_q <= capture_data_q[capture_bank0_q];
    end
    if (capture_valid_q[1]) begin
      retime_data1_q <= capture_data_q[capture_bank1_q];
    end
  end

  assign rdata_valid = retime_valid_q;
  assign rdata0 = retime_data0_q;
  assign rdata1 = retime_data1_q;
  assign rdata_tag = retime_tag_q;
  assign busy = bank_ce_q != 4'd0 || request_valid_q != 2'b00 || access_valid_q != 2'b00
                || capture_valid_q != 2'b00 || retime_valid_q != 2'b00;

endmodule
