// Column store

module column_store (
  input  wire        clk,

  // read port, one address for all banks
  input  wire        rd_en,
  input  wire [5:0]  rd_addr,
  output wire [63:0] rd_data0,
  output wire [63:0] rd_data1,
  output wire [63:0] rd_data2,
  output wire [63:0] rd_data3,

  // write ports, one per bank
  input  wire        wr_en0,
  input  wire        wr_en1,
  input  wire        wr_en2,
  input  wire        wr_en3,
  input  wire [5:0]  wr_addr0,
  input  wire [5:0]  wr_addr1,
  input  wire [5:0]  wr_addr2,
  input  wire [5:0]  wr_addr3,
  input  wire [63:0] wr_data0,
  input  wire [63:0] wr_data1,
  input  wire [63:0] wr_data2,
  input  wire [63:0] wr_data3,
  input  wire [63:0] wr_mask0,
  input  wire [63:0] wr_mask1,
  input  wire [63:0] wr_mask2,
  input  wire [63:0] wr_mask3
);

  // one bank per column
  sram_1r1w_64x64 u_bank0 (
    .clk  (clk),
    .re   (rd_en),
    .raddr(rd_addr),
    .rdata(rd_data0),
    .we   (wr_en0),
    .waddr(wr_addr0),
    .wdata(wr_data0),
    .wmask(wr_mask0)
  );

  sram_1r1w_64x64 u_bank1 (
    .clk  (clk),
    .re   (rd_en),
    .raddr(rd_addr),
    .rdata(rd_data1),
    .we   (wr_en1),
    .waddr(wr_addr1),
    .wdata(wr_data1),
    .wmask(wr_mask1)
  );

  sram_1r1w_64x64 u_bank2 (
    .clk  (clk),
    .re   (rd_en),
    .raddr(rd_addr),
    .rdata(rd_data2),
    .we   (wr_en2),
    .waddr(wr_addr2),
    .wdata(wr_data2),
    .wmask(wr_mask2)
  );

  sram_1r1w_64x64 u_bank3 (
    .clk  (clk),
    .re   (rd_en),
    .raddr(rd_addr),
    .rdata(rd_data3),
    .we   (wr_en3),
    .waddr(wr_addr3),
    .wdata(wr_data3),
    .wmask(wr_mask3)
  );

  // The macro gives no defined result for a read and a write of one
  // address in one cycle, so the schedule must never produce one.
  always @(posedge clk) begin
    if (rd_en && wr_en0) assert (rd_addr != wr_addr0) else $error("column store bank 0: read and write of address %0d in one cycle", rd_addr);
    if (rd_en && wr_en1) assert (rd_addr != wr_addr1) else $error("column store bank 1: read and write of address %0d in one cycle", rd_addr);
    if (rd_en && wr_en2) assert (rd_addr != wr_addr2) else $error("column store bank 2: read and write of address %0d in one cycle", rd_addr);
    if (rd_en && wr_en3) assert (rd_addr != wr_addr3) else $error("column store bank 3: read and write of address %0d in one cycle", rd_addr);
  end

endmodule
