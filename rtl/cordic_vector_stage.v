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

  localparam SHIFT = ITERATION + 1;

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

  localparam integer ANGLE_FIRST  = arctangent(ITERATION);
  localparam integer ANGLE_SECOND = arctangent(ITERATION + 1);
  localparam [ANGLE_WIDTH-1:0] TURN_UP_UP     = ANGLE_FIRST + ANGLE_SECOND;
  localparam [ANGLE_WIDTH-1:0] TURN_UP_DOWN   = ANGLE_FIRST - ANGLE_SECOND;
  localparam [ANGLE_WIDTH-1:0] TURN_DOWN_UP   = ANGLE_SECOND - ANGLE_FIRST;
  localparam [ANGLE_WIDTH-1:0] TURN_DOWN_DOWN = -ANGLE_FIRST - ANGLE_SECOND;

  wire                    upward_first;
  wire [WIDTH-1:0]        x_step;
  wire [WIDTH-1:0]        y_step;
  wire                    x_carry;
  wire                    y_carry;
  wire [SHIFT:0]          x_low_total;
  wire [SHIFT:0]          y_low_total;
  wire                    x_low_carry;
  wire                    y_low_carry;
  wire signed [WIDTH-1:0] y_middle;
  wire                    upward_second;
  wire [WIDTH-1:0]        x_shifted;
  wire [WIDTH-1:0]        x_step_shifted;
  wire [WIDTH-1:0]        y_shifted;
  wire [WIDTH-1:0]        y_step_shifted;
  wire [WIDTH-1:0]        x_up_sum;
  wire [WIDTH-1:0]        x_up_carries;
  wire [WIDTH-1:0]        x_up_partial_sum;
  wire [WIDTH-1:0]        x_up_partial_carries;
  wire [WIDTH-1:0]        x_down_sum;
  wire [WIDTH-1:0]        x_down_carries;
  wire [WIDTH-1:0]        x_down_partial_sum;
  wire [WIDTH-1:0]        x_down_partial_carries;
  wire [WIDTH-1:0]        y_up_sum;
  wire [WIDTH-1:0]        y_up_carries;
  wire [WIDTH-1:0]        y_up_partial_sum;
  wire [WIDTH-1:0]        y_up_partial_carries;
  wire [WIDTH-1:0]        y_down_sum;
  wire [WIDTH-1:0]        y_down_carries;
  wire [WIDTH-1:0]        y_down_partial_sum;
  wire [WIDTH-1:0]        y_down_partial_carries;
  wire [WIDTH:0]          x_up_total;
  wire [WIDTH:0]          x_down_total;
  wire [WIDTH:0]          y_up_total;
  wire [WIDTH:0]          y_down_total;
  wire [ANGLE_WIDTH-1:0]  angle_up;
  wire [ANGLE_WIDTH-1:0]  angle_down;
  wire signed [WIDTH-1:0] x_middle;
  wire signed [WIDTH:0]   x_middle_wide;
  wire signed [WIDTH:0]   x_next_wide;

  // Iteration ITERATION turns the vector down when y is at or above zero:
  // x1 = x + x_step + x_carry and y1 = y + y_step + y_carry, with the
  // subtracted term as its complement plus one.
  assign upward_first = !y[WIDTH-1];
  assign x_step = upward_first ? y >>> ITERATION : ~(y >>> ITERATION);
  assign y_step = upward_first ? ~(x >>> ITERATION) : x >>> ITERATION;
  assign x_carry = !upward_first;
  assign y_carry = upward_first;

  // Iteration ITERATION + 1 takes its direction from the sign of y1, which
  // is known only after a full carry chain. Both of its outcomes are formed
  // alongside from x1 and y1 in carry-save form and the sign selects one, so
  // the stage holds one carry-propagate add instead of two in series.
  assign y_middle = y + y_step + y_carry;
  assign upward_second = !y_middle[WIDTH-1];

  // floor(x1 / 2^SHIFT) is (x >>> SHIFT) + (x_step >>> SHIFT) plus the carry
  // out of the low SHIFT bits, and likewise for y1
  assign x_low_total = {1'b0, x[SHIFT-1:0]} + {1'b0, x_step[SHIFT-1:0]} + x_carry;
  assign y_low_total = {1'b0, y[SHIFT-1:0]} + {1'b0, y_step[SHIFT-1:0]} + y_carry;
  assign x_low_carry = x_low_total[SHIFT];
  assign y_low_carry = y_low_total[SHIFT];
  assign x_shifted = x >>> SHIFT;
  assign x_step_shifted = $signed(x_step) >>> SHIFT;
  assign y_shifted = y >>> SHIFT;
  assign y_step_shifted = $signed(y_step) >>> SHIFT;

  // x2 = x1 + (y1 >>> SHIFT) when y1 is at or above zero
  carry_save_adder #(
    .WIDTH(WIDTH)
  ) u_x_up_first (
    .a    (x),
    .b    (x_step),
    .c    (y_shifted),
    .sum  (x_up_partial_sum),
    .carry(x_up_partial_carries)
  );

  carry_save_adder #(
    .WIDTH(WIDTH)
  ) u_x_up_second (
    .a    (x_up_partial_sum),
    .b    ({x_up_partial_carries[WIDTH-1:1], x_carry}),
    .c    (y_step_shifted),
    .sum  (x_up_sum),
    .carry(x_up_carries)
  );

  // x2 = x1 - (y1 >>> SHIFT) otherwise, which adds two complements and 2
  carry_save_adder #(
    .WIDTH(WIDTH)
  ) u_x_down_first (
    .a    (x),
    .b    (x_step),
    .c    (~y_shifted),
    .sum  (x_down_partial_sum),
    .carry(x_down_partial_carries)
  );

  carry_save_adder #(
    .WIDTH(WIDTH)
  ) u_x_down_second (
    .a    (x_down_partial_sum),
    .b    ({x_down_partial_carries[WIDTH-1:1], x_carry}),
    .c    (~y_step_shifted),
    .sum  (x_down_sum),
    .carry(x_down_carries)
  );

  // y2 = y1 - (x1 >>> SHIFT) when y1 is at or above zero
  carry_save_adder #(
    .WIDTH(WIDTH)
  ) u_y_up_first (
    .a    (y),
    .b    (y_step),
    .c    (~x_shifted),
    .sum  (y_up_partial_sum),
    .carry(y_up_partial_carries)
  );

  carry_save_adder #(
    .WIDTH(WIDTH)
  ) u_y_up_second (
    .a    (y_up_partial_sum),
    .b    ({y_up_partial_carries[WIDTH-1:1], y_carry}),
    .c    (~x_step_shifted),
    .sum  (y_up_sum),
    .carry(y_up_carries)
  );

  // y2 = y1 + (x1 >>> SHIFT) otherwise
  carry_save_adder #(
    .WIDTH(WIDTH)
  ) u_y_down_first (
    .a    (y),
    .b    (y_step),
    .c    (x_shifted),
    .sum  (y_down_partial_sum),
    .carry(y_down_partial_carries)
  );

  carry_save_adder #(
    .WIDTH(WIDTH)
  ) u_y_down_second (
    .a    (y_down_partial_sum),
    .b    ({y_down_partial_carries[WIDTH-1:1], y_carry}),
    .c    (x_step_shifted),
    .sum  (y_down_sum),
    .carry(y_down_carries)
  );

  // add the late low carries as carry-ins, with a 1 for each subtraction
  assign x_up_total = {x_up_sum, 1'b1} + {x_up_carries, y_low_carry};
  assign x_down_total = {x_down_sum, 1'b1} + {x_down_carries[WIDTH-1:1], 1'b1, !y_low_carry};
  assign y_up_total = {y_up_sum, 1'b1} + {y_up_carries[WIDTH-1:1], 1'b1, !x_low_carry};
  assign y_down_total = {y_down_sum, 1'b1} + {y_down_carries, x_low_carry};

  // angle for both outcomes of the second iteration
  assign angle_up = angle + (upward_first ? TURN_UP_UP : TURN_DOWN_UP);
  assign angle_down = angle + (upward_first ? TURN_UP_DOWN : TURN_DOWN_DOWN);

  always @(posedge clk) begin
    if (enable) begin
      x_next <= upward_second ? x_up_total[WIDTH:1] : x_down_total[WIDTH:1];
      y_next <= upward_second ? y_up_total[WIDTH:1] : y_down_total[WIDTH:1];
      angle_next <= upward_second ? angle_up : angle_down;
    end
  end

  // The width is sized for exact reductions; x, the larger of the two,
  // must never wrap. That also keeps x1 and y1 exact, as the carry-save
  // forms above require.
  assign x_middle = upward_first ? x + (y >>> ITERATION) : x - (y >>> ITERATION);
  assign x_middle_wide = upward_first ? x + (y >>> ITERATION) : x - (y >>> ITERATION);
  assign x_next_wide = upward_second ? x_middle + (y_middle >>> SHIFT) : x_middle - (y_middle >>> SHIFT);

  always @(posedge clk) begin
    if (enable) begin
      assert (x_middle_wide == x_middle && x_next_wide[WIDTH] == x_next_wide[WIDTH-1])
      else $error("cordic_vector_stage: x overflows %0d bits", WIDTH);
    end
  end

endmodule
