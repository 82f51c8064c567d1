// CORDIC rotation stage

module cordic_rotate_stage #(
  parameter ITERATION = 2,
  parameter WIDTH     = 22
) (
  input  wire                    clk,
  input  wire                    load,
  input  wire                    enable,
  input  wire                    active,
  input  wire                    positive_first,
  input  wire                    positive_second,
  input  wire signed [WIDTH-1:0] u,
  input  wire signed [WIDTH-1:0] v,
  output wire signed [WIDTH-1:0] u_next,
  output wire signed [WIDTH-1:0] v_next
);

  reg              u_first_subtract;
  reg              u_first_add;
  reg              u_second_subtract;
  reg              u_second_add;
  reg              v_first_subtract;
  reg              v_first_add;
  reg              v_second_subtract;
  reg              v_second_add;

  wire [WIDTH-1:0] v_shifted;
  wire [WIDTH-1:0] u_shifted;
  wire [WIDTH-1:0] u_step;
  wire [WIDTH-1:0] v_step;

  // The stage decodes its bypass and directions as they load, one cycle
  // ahead of the data, so that each row sees a register. The u and v
  // sides keep separate copies to share the load; keep stops synthesis
  // from merging the equal registers of the two sides and of the rotators
  // that share a direction.
  (* keep *)
  always @(posedge clk) begin
    if (load) begin
      u_first_subtract <= active && positive_first;
      u_first_add <= active && !positive_first;
      u_second_subtract <= active && positive_second;
      u_second_add <= active && !positive_second;
      v_first_subtract <= active && !positive_first;
      v_first_add <= active && positive_first;
      v_second_subtract <= active && !positive_second;
      v_second_add <= active && positive_second;
    end
  end

  // iteration ITERATION as operands: u - (v >>> i) or u + (v >>> i), and so on
  assign v_shifted = v >>> ITERATION;
  assign u_shifted = u >>> ITERATION;
  assign u_step = ({WIDTH{u_first_subtract}} & ~v_shifted) | ({WIDTH{u_first_add}} & v_shifted);
  assign v_step = ({WIDTH{v_first_subtract}} & ~u_shifted) | ({WIDTH{v_first_add}} & u_shifted);

  cordic_iteration_pair #(
    .SHIFT(ITERATION + 1),
    .WIDTH(WIDTH)
  ) u_pair (
    .clk       (clk),
    .enable    (enable),
    .u_subtract(u_second_subtract),
    .u_add     (u_second_add),
    .v_subtract(v_second_subtract),
    .v_add     (v_second_add),
    .u_base    (u),
    .u_step    (u_step),
    .u_carry   (u_first_subtract),
    .v_base    (v),
    .v_step    (v_step),
    .v_carry   (v_first_subtract),
    .u_next    (u_next),
    .v_next    (v_next)
  );

endmodule
