// One-read one-write 64x64 SRAM wrapper

module sram_1r1w_64x64 (
  input  wire        clk,
  input  wire        re,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata,
  input  wire        we,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask
);

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (re),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (clk),
    .wen_in   (we),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

endmodule
