// Phase CORDIC first stage

module phase_first_stage (
  input  wire               clk,
  input  wire               enable,
  input  wire               active,
  input  wire               fold,
  input  wire               positive_first,
  input  wire               positive_second,
  input  wire signed [15:0] real_part,
  input  wire signed [15:0] imaginary_part,
  output reg  signed [21:0] u_next,
  output reg  signed [21:0] v_next
);

  wire [18:0]        real_wide;
  wire [18:0]        imaginary_wide;
  wire               u_real_negative;
  wire               u_imaginary_negative;
  wire               v_real_negative;
  wire               v_imaginary_negative;
  wire [18:0]        u_real_term;
  wire [18:0]        u_imaginary_term;
  wire [18:0]        v_real_term;
  wire [18:0]        v_imaginary_term;
  wire [18:0]        u_real_step;
  wire [18:0]        v_imaginary_step;
  wire [2:0]         u_positive_correction;
  wire [2:0]         u_negative_correction;
  wire [2:0]         v_positive_correction;
  wire [2:0]         v_negative_correction;
  wire [18:0]        u_positive_sum;
  wire [18:0]        u_positive_carry;
  wire [18:0]        u_negative_sum;
  wire [18:0]        u_negative_carry;
  wire [18:0]        v_positive_sum;
  wire [18:0]        v_positive_carry;
  wire [18:0]        v_negative_sum;
  wire [18:0]        v_negative_carry;
  wire [18:0]        u_positive;
  wire [18:0]        u_negative;
  wire [18:0]        v_positive;
  wire [18:0]        v_negative;
  wire [18:0]        u_second;
  wire [18:0]        v_second;

  assign real_wide = {{3{real_part[15]}}, real_part};
  assign imaginary_wide = {{3{imaginary_part[15]}}, imaginary_part};

  // Merge the quarter-turn fold into iteration 0, at 1/8 scale since the
  // inputs carry three zero LSBs. A fold up always starts in the positive
  // direction and a fold down in the negative one, so every result is +-I +-Q:
  //   U = (fold ? -I : I) + (positive ? -Q : Q)
  //   V = (positive ? I : -I) + (fold ? -Q : Q)
  // Each term is a row, inverted when negative, with its +1 kept aside.
  assign u_real_negative = fold;
  assign u_imaginary_negative = active && positive_first;
  assign v_real_negative = active && !positive_first;
  assign v_imaginary_negative = fold;
  assign u_real_term = fold ? ~real_wide : real_wide;
  assign u_imaginary_term = !active ? 19'd0 : positive_first ? ~imaginary_wide : imaginary_wide;
  assign v_real_term = !active ? 19'd0 : positive_first ? real_wide : ~real_wide;
  assign v_imaginary_term = fold ? ~imaginary_wide : imaginary_wide;

  // A bypassed pair skips iteration 1, so U and V enter each other's
  // result only when active.
  assign u_real_step = active ? u_real_term : 19'd0;
  assign v_imaginary_step = active ? v_imaginary_term : 19'd0;

  // Iteration 1 at 1/4 scale is exact, since v1 >>> 1 is 4V. The second
  // direction is known last, so both results are formed, each as one
  // multi-operand add of the four terms, and the direction picks one:
  //   positive: u2 = 2U - V, v2 = 2V + U
  //   negative: u2 = 2U + V, v2 = 2V - U
  // Subtracting a term row r with its +1 c adds ~r + 1 - c.
  assign u_positive_correction = 3'd2 * u_real_negative + 3'd2 * u_imaginary_negative + 3'd2 - v_real_negative - (active && v_imaginary_negative);
  assign u_negative_correction = 3'd2 * u_real_negative + 3'd2 * u_imaginary_negative + v_real_negative + (active && v_imaginary_negative);
  assign v_positive_correction = 3'd2 * v_real_negative + 3'd2 * v_imaginary_negative + (active && u_real_negative) + u_imaginary_negative;
  assign v_negative_correction = 3'd2 * v_real_negative + 3'd2 * v_imaginary_negative + 3'd2 - (active && u_real_negative) - u_imaginary_negative;

  carry_save_tree #(
    .ROWS (5),
    .WIDTH(19)
  ) u_u_positive (
    .rows ({{16'd0, u_positive_correction}, ~v_imaginary_step, ~v_real_term, u_imaginary_term << 1, u_real_term << 1}),
    .sum  (u_positive_sum),
    .carry(u_positive_carry)
  );

  carry_save_tree #(
    .ROWS (5),
    .WIDTH(19)
  ) u_u_negative (
    .rows ({{16'd0, u_negative_correction}, v_imaginary_step, v_real_term, u_imaginary_term << 1, u_real_term << 1}),
    .sum  (u_negative_sum),
    .carry(u_negative_carry)
  );

  carry_save_tree #(
    .ROWS (5),
    .WIDTH(19)
  ) u_v_positive (
    .rows ({{16'd0, v_positive_correction}, u_imaginary_term, u_real_step, v_imaginary_term << 1, v_real_term << 1}),
    .sum  (v_positive_sum),
    .carry(v_positive_carry)
  );

  carry_save_tree #(
    .ROWS (5),
    .WIDTH(19)
  ) u_v_negative (
    .rows ({{16'd0, v_negative_correction}, ~u_imaginary_term, ~u_real_step, v_imaginary_term << 1, v_real_term << 1}),
    .sum  (v_negative_sum),
    .carry(v_negative_carry)
  );

  assign u_positive = u_positive_sum + u_positive_carry;
  assign u_negative = u_negative_sum + u_negative_carry;
  assign v_positive = v_positive_sum + v_positive_carry;
  assign v_negative = v_negative_sum + v_negative_carry;
  assign u_second = positive_second ? u_positive : u_negative;
  assign v_second = positive_second ? v_positive : v_negative;

  always @(posedge clk) begin
    if (enable) begin
      u_next <= {u_second[18], u_second, 2'b00};
      v_next <= {v_second[18], v_second, 2'b00};
    end
  end

endmodule
