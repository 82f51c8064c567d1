// KC constant multiplier

module kc_multiplier #(
  parameter WIDTH = 17,
  parameter SHIFT = 11
) (
  input  wire                           clk,
  input  wire [2:0]                     enable,
  input  wire                           active,
  input  wire                           round_down,
  input  wire signed [WIDTH-1:0]        value,
  output reg  signed [WIDTH+14-SHIFT:0] product
);

  // KC = 26981 = 53 * 2^9 - 155, with 53v = 16 * 3v + 5v and 155v = 32 * 5v - 5v.
  // The canonical-signed-digit form with shared subexpressions 3v and 5v
  // follows "Low-area FFT Processor Structure using Radix-4^2 Algorithm"
  // (H. J. Kim, Y. B. Jang), section III.1. Half an output LSB is 2^(SHIFT-10)
  // units of the 53v term, so it sits in the free low bits of 16 * 3v.
  localparam [3:0] HALF = 1 << (SHIFT - 10);

  wire signed [WIDTH-1:0]   value_gated;
  wire signed [WIDTH+5:0]   high_base;
  wire signed [WIDTH+2:0]   five_gated;
  wire signed [1:0]         borrow;
  wire signed [WIDTH+7:0]   low_scaled;

  reg  signed [WIDTH+2:0]   five;
  reg  signed [WIDTH+1:0]   three;
  reg                       active_second;
  reg                       round_down_second;
  reg  signed [WIDTH+5:0]   high;
  reg  signed [WIDTH+7:0]   low;
  reg                       active_third;

  // form 5v and 3v, or 2v alone when passing through
  assign value_gated = active ? value : 0;

  always @(posedge clk) begin
    if (enable[0]) begin
      five <= (value <<< 2) + value;
      three <= (value <<< 1) + value_gated;
      active_second <= active;
      round_down_second <= round_down;
    end
  end

  // form 53v plus half an LSB, and -155v less the round-down
  assign high_base = $signed({three, active_second ? HALF : 4'd0});
  assign five_gated = active_second ? five : 0;
  assign borrow = $signed({1'b0, round_down_second});

  always @(posedge clk) begin
    if (enable[1]) begin
      high <= high_base + five_gated;
      low <= five - (five <<< 5) - borrow;
      active_third <= active_second;
    end
  end

  // add the low part above 2^9 and drop the fraction
  assign low_scaled = active_third ? low >>> 9 : 0;

  always @(posedge clk) begin
    if (enable[2]) begin
      product <= (high + low_scaled) >>> (SHIFT - 9);
    end
  end

endmodule
