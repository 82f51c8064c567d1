// Rotation-angle vectoring first stage

module angle_vector_first_stage (
  input  wire               clk,
  input  wire               enable,
  input  wire               swap,
  input  wire signed [21:0] difference,
  input  wire signed [21:0] correlation,
  output reg  signed [21:0] x_next,
  output reg  signed [21:0] y_next,
  output reg  [16:0]        angle_next
);

  wire signed [21:0] doubled;
  wire signed [21:0] x_first;
  wire signed [21:0] y_first;
  wire [16:0]        angle_first;
  wire               upward;

  // Iteration 0 always has y at or above zero: (|kab|, 2Kc) without the
  // swap, or (2Kc, |kab|) starting at a quarter turn when a_n < b_n. Both
  // give x = |kab| + 2Kc and y = +-(2Kc - |kab|), so no swap mux is needed.
  assign doubled = correlation <<< 1;
  assign x_first = difference + doubled;
  assign y_first = swap ? difference - doubled : doubled - difference;
  assign angle_first = swap ? 17'd24576 : 17'd8192;

  // iteration 1
  assign upward = !y_first[21];

  always @(posedge clk) begin
    if (enable) begin
      x_next <= upward ? x_first + (y_first >>> 1) : x_first - (y_first >>> 1);
      y_next <= upward ? y_first - (x_first >>> 1) : y_first + (x_first >>> 1);
      angle_next <= upward ? angle_first + 17'd4836 : angle_first - 17'd4836;
    end
  end

endmodule
