// CORDIC rotation stage

module cordic_rotate_stage #(
  parameter ITERATION = 2,
  parameter WIDTH     = 22
) (
  input  wire                    clk,
  input  wire                    enable,
  input  wire                    active,
  input  wire                    positive_first,
  input  wire                    positive_second,
  input  wire signed [WIDTH-1:0] u,
  input  wire signed [WIDTH-1:0] v,
  output wire signed [WIDTH-1:0] u_next,
  output wire signed [WIDTH-1:0] v_next
);

  wire [WIDTH-1:0] v_shifted;
  wire [WIDTH-1:0] u_shifted;
  wire [WIDTH-1:0] u_step;
  wire [WIDTH-1:0] v_step;

  // iteration ITERATION as operands: u - (v >>> i) or u + (v >>> i), and so on
  assign v_shifted = v >>> ITERATION;
  assign u_shifted = u >>> ITERATION;
  assign u_step = !active ? {WIDTH{1'b0}} : positive_first ? ~v_shifted : v_shifted;
  assign v_step = !active ? {WIDTH{1'b0}} : positive_first ? u_shifted : ~u_shifted;

  cordic_iteration_pair #(
    .SHIFT(ITERATION + 1),
    .WIDTH(WIDTH)
  ) u_pair (
    .clk            (clk),
    .enable         (enable),
    .active         (active),
    .positive_second(positive_second),
    .u_base         (u),
    .u_step         (u_step),
    .u_carry        (active && positive_first),
    .v_base         (v),
    .v_step         (v_step),
    .v_carry        (active && !positive_first),
    .u_next         (u_next),
    .v_next         (v_next)
  );

endmodule
