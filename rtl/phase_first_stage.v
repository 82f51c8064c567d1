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

  wire [17:0]        real_wide;
  wire [17:0]        imaginary_wide;
  wire [17:0]        u_real_term;
  wire [17:0]        u_imaginary_term;
  wire [17:0]        v_real_term;
  wire [17:0]        v_imaginary_term;
  wire [1:0]         u_carry;
  wire [1:0]         v_carry;
  wire signed [17:0] u_first;
  wire signed [17:0] v_first;
  wire signed [18:0] u_step;
  wire signed [18:0] v_step;
  wire signed [18:0] u_second;
  wire signed [18:0] v_second;

  assign real_wide = {{2{real_part[15]}}, real_part};
  assign imaginary_wide = {{2{imaginary_part[15]}}, imaginary_part};

  // Merge the quarter-turn fold into iteration 0, at 1/8 scale since the
  // inputs carry three zero LSBs. A fold up always starts in the positive
  // direction and a fold down in the negative one, so every result is +-I +-Q:
  //   U = (fold ? -I : I) + (positive ? -Q : Q)
  //   V = (positive ? I : -I) + (fold ? -Q : Q)
  assign u_real_term = fold ? ~real_wide : real_wide;
  assign u_imaginary_term = !active ? 18'd0 : positive_first ? ~imaginary_wide : imaginary_wide;
  assign u_carry = {1'b0, fold} + {1'b0, active & positive_first};
  assign u_first = u_real_term + u_imaginary_term + {16'd0, u_carry};

  assign v_real_term = !active ? 18'd0 : positive_first ? real_wide : ~real_wide;
  assign v_imaginary_term = fold ? ~imaginary_wide : imaginary_wide;
  assign v_carry = {1'b0, fold} + {1'b0, active & !positive_first};
  assign v_first = v_real_term + v_imaginary_term + {16'd0, v_carry};

  // iteration 1 at 1/4 scale, exact since v1 >>> 1 is 4V
  assign u_step = active ? v_first : 0;
  assign v_step = active ? u_first : 0;
  assign u_second = positive_second ? (u_first <<< 1) - u_step : (u_first <<< 1) + u_step;
  assign v_second = positive_second ? (v_first <<< 1) + v_step : (v_first <<< 1) - v_step;

  always @(posedge clk) begin
    if (enable) begin
      u_next <= {u_second[18], u_second, 2'b00};
      v_next <= {v_second[18], v_second, 2'b00};
    end
  end

endmodule
