// Real CORDIC first stage

module real_first_stage (
  input  wire               clk,
  input  wire               enable,
  input  wire               active,
  input  wire               fold,
  input  wire               positive_first,
  input  wire               positive_second,
  input  wire signed [21:0] x,
  input  wire signed [21:0] y,
  output wire signed [21:0] u_next,
  output wire signed [21:0] v_next
);

  wire        subtract_y;
  wire [21:0] u_step;
  wire [21:0] v_base;
  wire [21:0] v_step;
  wire        v_carry;

  // The fold (theta above 16384) turns (x, y) into (y, -x) with a negative
  // first direction, giving y - x and -x - y. The multiplier already delivers
  // -x in that case, so iteration 0 is x + y and x - y:
  //   no fold, positive: x - y and y + x
  //   no fold, negative: x + y and y - x
  //   fold:              x + y and x - y
  assign subtract_y = active && positive_first && !fold;
  assign u_step = !active ? 22'd0 : subtract_y ? ~y : y;
  assign v_base = fold ? x : y;
  assign v_step = !active ? 22'd0 : fold ? ~y : positive_first ? x : ~x;
  assign v_carry = active && (fold || !positive_first);

  cordic_iteration_pair #(
    .SHIFT(1),
    .WIDTH(22)
  ) u_pair (
    .clk            (clk),
    .enable         (enable),
    .active         (active),
    .positive_second(positive_second),
    .u_base         (x),
    .u_step         (u_step),
    .u_carry        (subtract_y),
    .v_base         (v_base),
    .v_step         (v_step),
    .v_carry        (v_carry),
    .u_next         (u_next),
    .v_next         (v_next)
  );

endmodule
