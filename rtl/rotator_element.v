// Rotator datapath for one element

module rotator_element (
  input  wire        clk,
  input  wire [16:0] stage_valid,
  input  wire [16:0] stage_active,
  input  wire        phase_fold,
  input  wire [1:0]  phase_positive_start,
  input  wire [15:2] phase_positive_next,
  input  wire        real_fold_start,
  input  wire        real_fold_multiply,
  input  wire        real_fold_next,
  input  wire [15:0] real_positive_next,
  input  wire [31:0] x,
  input  wire [31:0] y,
  output wire [31:0] x_rotated,
  output wire [31:0] y_rotated
);

  wire signed [21:0] phase_u [1:8];
  wire signed [21:0] phase_v [1:8];
  wire signed [20:0] x_scaled_real;
  wire signed [20:0] x_scaled_imaginary;
  wire signed [21:0] real_u [1:8];
  wire signed [21:0] real_v [1:8];
  wire signed [21:0] imaginary_u [1:8];
  wire signed [21:0] imaginary_v [1:8];

  wire signed [16:0] x_real_wide;
  wire signed [16:0] x_imaginary_wide;
  reg  signed [16:0] x_real_delay [1:5];
  reg  signed [16:0] x_imaginary_delay [1:5];

  genvar stage;
  integer index;

  // rotate y by -phi
  phase_first_stage u_phase_first (
    .clk            (clk),
    .enable         (stage_valid[0]),
    .active         (stage_active[0]),
    .fold           (phase_fold),
    .positive_first (phase_positive_start[0]),
    .positive_second(phase_positive_start[1]),
    .real_part      (y[15:0]),
    .imaginary_part (y[31:16]),
    .u_next         (phase_u[1]),
    .v_next         (phase_v[1])
  );

  generate
    for (stage = 2; stage <= 8; stage = stage + 1) begin : phase_stage
      cordic_rotate_stage #(
        .ITERATION(2 * stage - 2),
        .WIDTH    (22)
      ) u_stage (
        .clk            (clk),
        .load           (stage_valid[stage-2]),
        .enable         (stage_valid[stage-1]),
        .active         (stage_active[stage-2]),
        .positive_first (phase_positive_next[2*stage-2]),
        .positive_second(phase_positive_next[2*stage-1]),
        .u              (phase_u[stage-1]),
        .v              (phase_v[stage-1]),
        .u_next         (phase_u[stage]),
        .v_next         (phase_v[stage])
      );
    end
  endgenerate

  // negate x for the real fold, then hold it until the multiply
  assign x_real_wide = {x[15], x[15:0]};
  assign x_imaginary_wide = {x[31], x[31:16]};

  always @(posedge clk) begin
    if (stage_valid[0]) begin
      x_real_delay[1] <= real_fold_start ? -x_real_wide : x_real_wide;
      x_imaginary_delay[1] <= real_fold_start ? -x_imaginary_wide : x_imaginary_wide;
    end
    for (index = 2; index <= 5; index = index + 1) begin
      if (stage_valid[index-1]) begin
        x_real_delay[index] <= x_real_delay[index-1];
        x_imaginary_delay[index] <= x_imaginary_delay[index-1];
      end
    end
  end

  // multiply x by KC in the last three phase stages
  kc_multiplier #(
    .WIDTH(17),
    .SHIFT(11)
  ) u_multiply_real (
    .clk       (clk),
    .enable    (stage_valid[7:5]),
    .active    (stage_active[5]),
    .round_down(real_fold_multiply),
    .value     (x_real_delay[5]),
    .product   (x_scaled_real)
  );

  kc_multiplier #(
    .WIDTH(17),
    .SHIFT(11)
  ) u_multiply_imaginary (
    .clk       (clk),
    .enable    (stage_valid[7:5]),
    .active    (stage_active[5]),
    .round_down(real_fold_multiply),
    .value     (x_imaginary_delay[5]),
    .product   (x_scaled_imaginary)
  );

  // rotate (x_I, y_I) and (x_Q, y_Q) by -theta
  real_first_stage u_real_first (
    .clk            (clk),
    .load           (stage_valid[7]),
    .enable         (stage_valid[8]),
    .active         (stage_active[7]),
    .fold           (real_fold_next),
    .positive_first (real_positive_next[0]),
    .positive_second(real_positive_next[1]),
    .x              ({x_scaled_real[20], x_scaled_real}),
    .y              (phase_u[8]),
    .u_next         (real_u[1]),
    .v_next         (real_v[1])
  );

  real_first_stage u_imaginary_first (
    .clk            (clk),
    .load           (stage_valid[7]),
    .enable         (stage_valid[8]),
    .active         (stage_active[7]),
    .fold           (real_fold_next),
    .positive_first (real_positive_next[0]),
    .positive_second(real_positive_next[1]),
    .x              ({x_scaled_imaginary[20], x_scaled_imaginary}),
    .y              (phase_v[8]),
    .u_next         (imaginary_u[1]),
    .v_next         (imaginary_v[1])
  );

  generate
    for (stage = 2; stage <= 8; stage = stage + 1) begin : real_stage
      cordic_rotate_stage #(
        .ITERATION(2 * stage - 2),
        .WIDTH    (22)
      ) u_real (
        .clk            (clk),
        .load           (stage_valid[stage+6]),
        .enable         (stage_valid[stage+7]),
        .active         (stage_active[stage+6]),
        .positive_first (real_positive_next[2*stage-2]),
        .positive_second(real_positive_next[2*stage-1]),
        .u              (real_u[stage-1]),
        .v              (real_v[stage-1]),
        .u_next         (real_u[stage]),
        .v_next         (real_v[stage])
      );

      cordic_rotate_stage #(
        .ITERATION(2 * stage - 2),
        .WIDTH    (22)
      ) u_imaginary (
        .clk            (clk),
        .load           (stage_valid[stage+6]),
        .enable         (stage_valid[stage+7]),
        .active         (stage_active[stage+6]),
        .positive_first (real_positive_next[2*stage-2]),
        .positive_second(real_positive_next[2*stage-1]),
        .u              (imaginary_u[stage-1]),
        .v              (imaginary_v[stage-1]),
        .u_next         (imaginary_u[stage]),
        .v_next         (imaginary_v[stage])
      );
    end
  endgenerate

  // correct the gain of all four results
  gain_correction u_gain_x_real (
    .clk      (clk),
    .enable   (stage_valid[16]),
    .active   (stage_active[16]),
    .value    (real_u[8]),
    .corrected(x_rotated[15:0])
  );

  gain_correction u_gain_x_imaginary (
    .clk      (clk),
    .enable   (stage_valid[16]),
    .active   (stage_active[16]),
    .value    (imaginary_u[8]),
    .corrected(x_rotated[31:16])
  );

  gain_correction u_gain_y_real (
    .clk      (clk),
    .enable   (stage_valid[16]),
    .active   (stage_active[16]),
    .value    (real_v[8]),
    .corrected(y_rotated[15:0])
  );

  gain_correction u_gain_y_imaginary (
    .clk      (clk),
    .enable   (stage_valid[16]),
    .active   (stage_active[16]),
    .value    (imaginary_v[8]),
    .corrected(y_rotated[31:16])
  );

endmodule
