// Real CORDIC first stage

module real_first_stage (
  input  wire               clk,
  input  wire               load,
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

  reg         subtract_y;
  reg         add_y;
  reg         base_x;
  reg         base_y;
  reg         step_minus_y;
  reg         step_plus_x;
  reg         step_minus_x;
  reg         v_carry;
  reg         u_second_subtract;
  reg         u_second_add;
  reg         v_second_subtract;
  reg         v_second_add;

  wire [21:0] u_step;
  wire [21:0] v_base;
  wire [21:0] v_step;

  // The fold (theta above 16384) turns (x, y) into (y, -x) with a negative
  // first direction, giving y - x and -x - y. The multiplier already delivers
  // -x in that case, so iteration 0 is x + y and x - y:
  //   no fold, positive: x - y and y + x
  //   no fold, negative: x + y and y - x
  //   fold:              x + y and x - y
  // The stage decodes these cases as its bypass, fold and directions load,
  // one cycle ahead of the data, so that each row sees a register; keep
  // stops synthesis from merging the equal registers of the two rotators.
  (* keep *)
  always @(posedge clk) begin
    if (load) begin
      subtract_y <= active && positive_first && !fold;
      add_y <= active && !(positive_first && !fold);
      base_x <= fold;
      base_y <= !fold;
      step_minus_y <= active && fold;
      step_plus_x <= active && !fold && positive_first;
      step_minus_x <= active && !fold && !positive_first;
      v_carry <= active && (fold || !positive_first);
      u_second_subtract <= active && positive_second;
      u_second_add <= active && !positive_second;
      v_second_subtract <= active && !positive_second;
      v_second_add <= active && positive_second;
    end
  end

  assign u_step = ({22{subtract_y}} & ~y) | ({22{add_y}} & y);
  assign v_base = ({22{base_x}} & x) | ({22{base_y}} & y);
  assign v_step = ({22{step_minus_y}} & ~y) | ({22{step_plus_x}} & x) | ({22{step_minus_x}} & ~x);

  cordic_iteration_pair #(
    .SHIFT(1),
    .WIDTH(22)
  ) u_pair (
    .clk       (clk),
    .enable    (enable),
    .u_subtract(u_second_subtract),
    .u_add     (u_second_add),
    .v_subtract(v_second_subtract),
    .v_add     (v_second_add),
    .u_base    (x),
    .u_step    (u_step),
    .u_carry   (subtract_y),
    .v_base    (v_base),
    .v_step    (v_step),
    .v_carry   (v_carry),
    .u_next    (u_next),
    .v_next    (v_next)
  );

endmodule
