// SNR divider, one quotient bit per cycle

module snr_divider (
  input  wire        clk,
  input  wire        load,
  input  wire [27:0] load_high,
  input  wire [30:0] load_low,
  input  wire        load_overflow,
  input  wire        check,
  input  wire        step,
  input  wire [27:0] divisor,
  output wire [30:0] quotient,
  output reg         saturated
);

  reg [27:0] remainder;
  reg [30:0] low;

  // trial subtraction
  wire [28:0] operand = {remainder, low[30]};
  wire [29:0] trial = {1'b0, operand} - {2'b00, divisor};
  wire        fits = !trial[29];

  // A loaded high part at or above the divisor means a quotient of 2^31 or
  // more.
  wire        too_large = remainder >= divisor;

  always @(posedge clk) begin
    if (load) begin
      remainder <= load_high;
      low <= load_low;
      saturated <= load_overflow;
    end else if (check) begin
      saturated <= saturated | too_large;
    end else if (step) begin
      remainder <= fits ? trial[27:0] : operand[27:0];
      low <= {low[29:0], fits};
    end
  end

  assign quotient = low;

endmodule
