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

  wire [21:0]        doubled;
  wire [21:0]        y_base;
  wire [21:0]        y_step;
  wire [21:0]        y_first;
  wire               upward;
  wire               x_low_carry;
  wire               y_low_carry;
  wire [21:0]        x_shifted;
  wire [21:0]        x_step_shifted;
  wire [21:0]        y_shifted;
  wire [21:0]        y_step_shifted;
  wire [21:0]        x_up_sum;
  wire [21:0]        x_up_carries;
  wire [21:0]        x_up_partial_sum;
  wire [21:0]        x_up_partial_carries;
  wire [21:0]        x_down_sum;
  wire [21:0]        x_down_carries;
  wire [21:0]        x_down_partial_sum;
  wire [21:0]        x_down_partial_carries;
  wire [21:0]        y_up_sum;
  wire [21:0]        y_up_carries;
  wire [21:0]        y_up_partial_sum;
  wire [21:0]        y_up_partial_carries;
  wire [21:0]        y_down_sum;
  wire [21:0]        y_down_carries;
  wire [21:0]        y_down_partial_sum;
  wire [21:0]        y_down_partial_carries;
  wire [22:0]        x_up_total;
  wire [22:0]        x_down_total;
  wire [22:0]        y_up_total;
  wire [22:0]        y_down_total;

  // Iteration 0 always has y at or above zero: (|kab|, 2Kc) without the
  // swap, or (2Kc, |kab|) starting at a quarter turn when a_n < b_n. Both
  // give x = |kab| + 2Kc and y = +-(2Kc - |kab|), so no swap mux is needed.
  // y is kept as y_base + y_step + 1, with the subtracted term complemented.
  assign doubled = correlation <<< 1;
  assign y_base = swap ? difference : doubled;
  assign y_step = swap ? ~doubled : ~difference;

  // Iteration 1 takes its direction from the sign of y, which is known only
  // after a full carry chain. Both of its outcomes are formed alongside in
  // carry-save form and the sign selects one.
  assign y_first = y_base + y_step + 22'd1;
  assign upward = !y_first[21];

  // floor(x / 2) and floor(y / 2) from the halves of their terms and the
  // carries out of bit 0
  assign x_low_carry = difference[0] & doubled[0];
  assign y_low_carry = y_base[0] | y_step[0];
  assign x_shifted = difference >>> 1;
  assign x_step_shifted = $signed(doubled) >>> 1;
  assign y_shifted = $signed(y_base) >>> 1;
  assign y_step_shifted = $signed(y_step) >>> 1;

  // x' = x + (y >>> 1) when y is at or above zero
  carry_save_adder #(
    .WIDTH(22)
  ) u_x_up_first (
    .a    (difference),
    .b    (doubled),
    .c    (y_shifted),
    .sum  (x_up_partial_sum),
    .carry(x_up_partial_carries)
  );

  carry_save_adder #(
    .WIDTH(22)
  ) u_x_up_second (
    .a    (x_up_partial_sum),
    .b    (x_up_partial_carries),
    .c    (y_step_shifted),
    .sum  (x_up_sum),
    .carry(x_up_carries)
  );

  // x' = x - (y >>> 1) otherwise, which adds two complements and 2
  carry_save_adder #(
    .WIDTH(22)
  ) u_x_down_first (
    .a    (difference),
    .b    (doubled),
    .c    (~y_shifted),
    .sum  (x_down_partial_sum),
    .carry(x_down_partial_carries)
  );

  carry_save_adder #(
    .WIDTH(22)
  ) u_x_down_second (
    .a    (x_down_partial_sum),
    .b    (x_down_partial_carries),
    .c    (~y_step_shifted),
    .sum  (x_down_sum),
    .carry(x_down_carries)
  );

  // y' = y - (x >>> 1) when y is at or above zero
  carry_save_adder #(
    .WIDTH(22)
  ) u_y_up_first (
    .a    (y_base),
    .b    (y_step),
    .c    (~x_shifted),
    .sum  (y_up_partial_sum),
    .carry(y_up_partial_carries)
  );

  carry_save_adder #(
    .WIDTH(22)
  ) u_y_up_second (
    .a    (y_up_partial_sum),
    .b    ({y_up_partial_carries[21:1], 1'b1}),
    .c    (~x_step_shifted),
    .sum  (y_up_sum),
    .carry(y_up_carries)
  );

  // y' = y + (x >>> 1) otherwise
  carry_save_adder #(
    .WIDTH(22)
  ) u_y_down_first (
    .a    (y_base),
    .b    (y_step),
    .c    (x_shifted),
    .sum  (y_down_partial_sum),
    .carry(y_down_partial_carries)
  );

  carry_save_adder #(
    .WIDTH(22)
  ) u_y_down_second (
    .a    (y_down_partial_sum),
    .b    ({y_down_partial_carries[21:1], 1'b1}),
    .c    (x_step_shifted),
    .sum  (y_down_sum),
    .carry(y_down_carries)
  );

  // add the low carries as carry-ins, with a 1 for each subtraction
  assign x_up_total = {x_up_sum, 1'b1} + {x_up_carries, y_low_carry};
  assign x_down_total = {x_down_sum, 1'b1} + {x_down_carries[21:1], 1'b1, !y_low_carry};
  assign y_up_total = {y_up_sum, 1'b1} + {y_up_carries[21:1], 1'b1, !x_low_carry};
  assign y_down_total = {y_down_sum, 1'b1} + {y_down_carries, x_low_carry};

  always @(posedge clk) begin
    if (enable) begin
      x_next <= upward ? x_up_total[22:1] : x_down_total[22:1];
      y_next <= upward ? y_up_total[22:1] : y_down_total[22:1];
      angle_next <= swap ? (upward ? 17'd29412 : 17'd19740) : (upward ? 17'd13028 : 17'd3356);
    end
  end

endmodule
