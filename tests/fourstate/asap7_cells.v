// Kit cell names of the RTL

// The kit has Verilog models for its R cells only. The L cell has the same
// function and pins, so it is mapped onto the R model read from the kit.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK(GCLK),
    .ENA (ENA),
    .SE  (SE),
    .CLK (CLK)
  );

endmodule
