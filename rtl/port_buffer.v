// Port buffer banks

module port_buffer (
  input  wire        clk,

  input  wire        wr_en,
  input  wire [7:0]  wr_addr,
  input  wire [63:0] wr_data0,
  input  wire [63:0] wr_data1,
  input  wire [63:0] wr_data2,
  input  wire [63:0] wr_data3,

  input  wire        rd_en,
  input  wire [7:0]  rd_addr,
  output wire        rd_ack,
  output wire [63:0] rd_data0,
  output wire [63:0] rd_data1,
  output wire [63:0] rd_data2,
  output wire [63:0] rd_data3
);

  // let the write win, so the read is repeated
  wire       bank_select = wr_en | rd_en;
  wire [7:0] bank_addr   = wr_en ? wr_addr : rd_addr;

  assign rd_ack = rd_en & ~wr_en;

  sram_sp_256x64 u_bank0 (
    .clk  (clk),
    .ce   (bank_select),
    .we   (wr_en),
    .addr (bank_addr),
    .wdata(wr_data0),
    .rdata(rd_data0)
  );

  sram_sp_256x64 u_bank1 (
    .clk  (clk),
    .ce   (bank_select),
    .we   (wr_en),
    .addr (bank_addr),
    .wdata(wr_data1),
    .rdata(rd_data1)
  );

  sram_sp_256x64 u_bank2 (
    .clk  (clk),
    .ce   (bank_select),
    .we   (wr_en),
    .addr (bank_addr),
    .wdata(wr_data2),
    .rdata(rd_data2)
  );

  sram_sp_256x64 u_bank3 (
    .clk  (clk),
    .ce   (bank_select),
    .we   (wr_en),
    .addr (bank_addr),
    .wdata(wr_data3),
    .rdata(rd_data3)
  );

endmodule
