// Serial divide by three

module divide_by_three (
  input  wire        clk,
  input  wire        clear,
  input  wire        step,
  input  wire        bit_in,
  output reg  [28:0] quotient,
  output reg  [1:0]  remainder
);

  wire [2:0] partial = {remainder, bit_in};
  wire       take = partial >= 3'd3;
  wire [2:0] reduced = partial - 3'd3;

  always @(posedge clk) begin
    if (clear) begin
      quotient <= 29'd0;
      remainder <= 2'd0;
    end else if (step) begin
      quotient <= {quotient[27:0], take};
      remainder <= take ? reduced[1:0] : partial[1:0];
    end
  end

endmodule
