// Two CORDIC rotation iterations with one carry-propagate add

module cordic_iteration_pair #(
  parameter SHIFT = 3,
  parameter WIDTH = 22
) (
  input  wire                    clk,
  input  wire                    enable,
  input  wire                    u_subtract,
  input  wire                    u_add,
  input  wire                    v_subtract,
  input  wire                    v_add,
  input  wire [WIDTH-1:0]        u_base,
  input  wire [WIDTH-1:0]        u_step,
  input  wire                    u_carry,
  input  wire [WIDTH-1:0]        v_base,
  input  wire [WIDTH-1:0]        v_step,
  input  wire                    v_carry,
  output reg  signed [WIDTH-1:0] u_next,
  output reg  signed [WIDTH-1:0] v_next
);

  wire [SHIFT:0]     u_low_total;
  wire [SHIFT:0]     v_low_total;
  wire               u_low_carry;
  wire               v_low_carry;
  wire [WIDTH-1:0]   u_base_shifted;
  wire [WIDTH-1:0]   u_step_shifted;
  wire [WIDTH-1:0]   v_base_shifted;
  wire [WIDTH-1:0]   v_step_shifted;
  wire [WIDTH-1:0]   u_from_v_base;
  wire [WIDTH-1:0]   u_from_v_step;
  wire [WIDTH-1:0]   v_from_u_base;
  wire [WIDTH-1:0]   v_from_u_step;
  wire [1:0]         u_correction;
  wire [1:0]         v_correction;
  wire [WIDTH-1:0]   u_sum;
  wire [WIDTH-1:0]   u_carries;
  wire [WIDTH-1:0]   v_sum;
  wire [WIDTH-1:0]   v_carries;

  // The first iteration gives u1 = u_base + u_step + u_carry and likewise
  // v1. Its results are not formed: floor(v1 / 2^SHIFT) is
  // (v_base >>> SHIFT) + (v_step >>> SHIFT) plus the carry out of the low
  // SHIFT bits, so the second iteration folds into one multi-operand add.
  assign u_low_total = {1'b0, u_base[SHIFT-1:0]} + {1'b0, u_step[SHIFT-1:0]} + {{SHIFT{1'b0}}, u_carry};
  assign v_low_total = {1'b0, v_base[SHIFT-1:0]} + {1'b0, v_step[SHIFT-1:0]} + {{SHIFT{1'b0}}, v_carry};
  assign u_low_carry = u_low_total[SHIFT];
  assign v_low_carry = v_low_total[SHIFT];

  assign u_base_shifted = $signed(u_base) >>> SHIFT;
  assign u_step_shifted = $signed(u_step) >>> SHIFT;
  assign v_base_shifted = $signed(v_base) >>> SHIFT;
  assign v_step_shifted = $signed(v_step) >>> SHIFT;

  // second iteration: u2 = u1 -+ (v1 >>> SHIFT), v2 = v1 +- (u1 >>> SHIFT)
  assign u_from_v_base = ({WIDTH{u_subtract}} & ~v_base_shifted) | ({WIDTH{u_add}} & v_base_shifted);
  assign u_from_v_step = ({WIDTH{u_subtract}} & ~v_step_shifted) | ({WIDTH{u_add}} & v_step_shifted);
  assign v_from_u_base = ({WIDTH{v_subtract}} & ~u_base_shifted) | ({WIDTH{v_add}} & u_base_shifted);
  assign v_from_u_step = ({WIDTH{v_subtract}} & ~u_step_shifted) | ({WIDTH{v_add}} & u_step_shifted);

  // Subtracting X + Y + c adds ~X + ~Y + 2 - c; these small terms and the
  // first iteration's carry-in form a two-bit row.
  assign u_correction = {1'b0, u_carry} + (u_subtract ? 2'd2 - {1'b0, v_low_carry} : {1'b0, u_add && v_low_carry});
  assign v_correction = {1'b0, v_carry} + (v_subtract ? 2'd2 - {1'b0, u_low_carry} : {1'b0, v_add && u_low_carry});

  carry_save_tree #(
    .ROWS (5),
    .WIDTH(WIDTH)
  ) u_u_tree (
    .rows ({{{(WIDTH-2){1'b0}}, u_correction}, u_from_v_step, u_from_v_base, u_step, u_base}),
    .sum  (u_sum),
    .carry(u_carries)
  );

  carry_save_tree #(
    .ROWS (5),
    .WIDTH(WIDTH)
  ) u_v_tree (
    .rows ({{{(WIDTH-2){1'b0}}, v_correction}, v_from_u_step, v_from_u_base, v_step, v_base}),
    .sum  (v_sum),
    .carry(v_carries)
  );

  always @(posedge clk) begin
    if (enable) begin
      u_next <= u_sum + u_carries;
      v_next <= v_sum + v_carries;
    end
  end

endmodule
