// CORDIC vectoring stage

module cordic_vector_stage #(
  parameter ITERATION   = 0,
  parameter WIDTH       = 24,
  parameter ANGLE_WIDTH = 16
) (
  input  wire                    clk,
  input  wire                    enable,
  input  wire signed [WIDTH-1:0] x,
  input  wire signed [WIDTH-1:0] y,
  input  wire [ANGLE_WIDTH-1:0]  angle,
  output reg  signed [WIDTH-1:0] x_next,
  output reg  signed [WIDTH-1:0] y_next,
  output reg  [ANGLE_WIDTH-1:0]  angle_next
);

  function integer arctangent;
    input integer iteration;
    begin
      case (iteration)
        0:       arctangent = 8192;
        1:       arctangent = 4836;
        2:       arctangent = 2555;
        3:       arctangent = 1297;
        4:       arctangent = 651;
        5:       arctangent = 326;
        6:       arctangent = 163;
        7:       arctangent = 81;
        8:       arctangent = 41;
        9:       arctangent = 20;
        10:      arctangent = 10;
        11:      arctangent = 5;
        12:      arctangent = 3;
        13:      arctangent = 1;
        14:      arctangent = 1;
        default: arctangent = 0;
      endcase
    end
  endfunction

  wire                    upward_first;
  wire signed [WIDTH-1:0] x_step_first;
  wire signed [WIDTH-1:0] y_step_first;
  wire signed [WIDTH-1:0] x_middle;
  wire signed [WIDTH-1:0] y_middle;
  wire [ANGLE_WIDTH-1:0]  angle_middle;
  wire                    upward_second;
  wire signed [WIDTH-1:0] x_step_second;
  wire signed [WIDTH-1:0] y_step_second;
  wire signed [WIDTH:0]   x_middle_wide;
  wire signed [WIDTH:0]   x_next_wide;

  // iteration ITERATION; y at or above zero turns the vector down
  assign upward_first = !y[WIDTH-1];
  assign x_step_first = y >>> ITERATION;
  assign y_step_first = x >>> ITERATION;
  assign x_middle = upward_first ? x + x_step_first : x - x_step_first;
  assign y_middle = upward_first ? y - y_step_first : y + y_step_first;
  assign angle_middle = upward_first ? angle + arctangent(ITERATION) : angle - arctangent(ITERATION);

  // iteration ITERATION + 1, its direction from the first iteration's sign
  assign upward_second = !y_middle[WIDTH-1];
  assign x_step_second = y_middle >>> (ITERATION + 1);
  assign y_step_second = x_middle >>> (ITERATION + 1);

  always @(posedge clk) begin
    if (enable) begin
      x_next <= upward_second ? x_middle + x_step_second : x_middle - x_step_second;
      y_next <= upward_second ? y_middle - y_step_second : y_middle + y_step_second;
      angle_next <= upward_second ? angle_middle + arctangent(ITERATION + 1) : angle_middle - arctangent(ITERATION + 1);
    end
  end

  // The width is sized for exact reductions; x, the larger of the two,
  // must never wrap.
  assign x_middle_wide = upward_first ? x + x_step_first : x - x_step_first;
  assign x_next_wide = upward_second ? x_middle + x_step_second : x_middle - x_step_second;

  always @(posedge clk) begin
    if (enable) begin
      assert (x_middle_wide == x_middle && x_next_wide[WIDTH] == x_next_wide[WIDTH-1])
      else $error("cordic_vector_stage: x overflows %0d bits", WIDTH);
    end
  end

endmodule
