// Angle unit

module angle_unit #(
  parameter TAG_WIDTH = 8
) (
  input  wire                 clk,
  input  wire                 rst,

  input  wire                 req0_valid,
  input  wire [34:0]          req0_a,
  input  wire [34:0]          req0_b,
  input  wire [35:0]          req0_cr,
  input  wire [35:0]          req0_ci,
  input  wire [15:0]          req0_tau2,
  input  wire [TAG_WIDTH-1:0] req0_tag,

  input  wire                 req1_valid,
  input  wire [34:0]          req1_a,
  input  wire [34:0]          req1_b,
  input  wire [35:0]          req1_cr,
  input  wire [35:0]          req1_ci,
  input  wire [15:0]          req1_tau2,
  input  wire [TAG_WIDTH-1:0] req1_tag,

  output reg                  res_valid,
  output wire                 res_engine,
  output wire [TAG_WIDTH-1:0] res_tag,
  output wire [15:0]          res_phi,
  output wire [15:0]          res_theta,
  output wire                 res_pass,
  output wire [16:0]          res_a_norm,
  output wire [16:0]          res_b_norm,
  output wire [4:0]           res_shift
);

  reg                  held_valid;
  reg  [34:0]          held_a;
  reg  [34:0]          held_b;
  reg  [35:0]          held_cr;
  reg  [35:0]          held_ci;
  reg  [15:0]          held_tau2;
  reg  [TAG_WIDTH-1:0] held_tag;

  wire                 take_valid;
  wire [34:0]          take_a;
  wire [34:0]          take_b;
  wire [35:0]          take_cr;
  wire [35:0]          take_ci;
  wire [34:0]          combined;
  reg  [4:0]           shift;
  wire [35:0]          a_shifted;
  wire [35:0]          b_shifted;
  wire [36:0]          cr_shifted;
  wire [36:0]          ci_shifted;

  reg  [19:1]          valid_delay;
  reg  [TAG_WIDTH-1:0] tag_delay [1:19];
  reg  [19:1]          engine_delay;
  reg  [4:0]           shift_delay [1:19];
  reg  [15:0]          tau2_delay [1:14];
  reg  [16:0]          a_unrounded;
  reg  [16:0]          b_unrounded;
  reg  [17:0]          cr_unrounded;
  reg  [17:0]          ci_unrounded;

  wire                 negate;
  wire [18:0]          cr_pick;
  wire [18:0]          ci_pick;
  wire [18:0]          cr_rounded;
  wire [18:0]          ci_rounded;
  reg  [16:0]          a_norm [2:19];
  reg  [16:0]          b_norm [2:19];
  reg  signed [19:0]   phase_x_start;
  reg  signed [19:0]   phase_y_start;
  reg  [15:0]          phase_angle_start;
  wire signed [19:0]   phase_x [2:10];
  wire signed [19:0]   phase_y [2:10];
  wire [15:0]          phase_angle [2:10];
  reg  [15:0]          phi_delay [11:19];

  reg  [16:0]          difference;
  reg                  swap [7:10];
  wire signed [20:0]   kab_magnitude;

  wire signed [21:0]   angle_x [11:18];
  wire signed [21:0]   angle_y [11:18];
  wire [16:0]          angle_z [11:18];
  wire [16:0]          theta_total;
  reg  [15:0]          theta;

  reg  [TAG_WIDTH-1:0] tag_out;
  reg                  engine_out;
  reg  [4:0]           shift_out;
  reg  [16:0]          a_out;
  reg  [16:0]          b_out;
  reg  [15:0]          phi_out;
  reg  [15:0]          theta_out;

  genvar stage;
  integer index;
  integer position;

  // hold engine 1's request one cycle behind engine 0's
  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= req1_valid;
    end
  end

  always @(posedge clk) begin
    if (req1_valid) begin
      held_a <= req1_a;
      held_b <= req1_b;
      held_cr <= req1_cr;
      held_ci <= req1_ci;
      held_tau2 <= req1_tau2;
      held_tag <= req1_tag;
    end
  end

  assign take_valid = req0_valid || held_valid;
  assign take_a = req0_valid ? req0_a : held_a;
  assign take_b = req0_valid ? req0_b : held_b;
  assign take_cr = req0_valid ? req0_cr : held_cr;
  assign take_ci = req0_valid ? req0_ci : held_ci;

  // smallest s with max(a, b) >> s below 2^16, from the leading one of a | b
  assign combined = take_a | take_b;

  always @(*) begin
    shift = 5'd0;
    for (position = 16; position < 35; position = position + 1) begin
      if (combined[position]) begin
        shift = position - 15;
      end
    end
  end

  // shift one place short of s, keeping the half-LSB for the rounding
  assign a_shifted = {take_a, 1'b0} >> shift;
  assign b_shifted = {take_b, 1'b0} >> shift;
  assign cr_shifted = $signed({take_cr, 1'b0}) >>> shift;
  assign ci_shifted = $signed({take_ci, 1'b0}) >>> shift;

  always @(posedge clk) begin
    if (take_valid) begin
      a_unrounded <= a_shifted[16:0];
      b_unrounded <= b_shifted[16:0];
      cr_unrounded <= cr_shifted[17:0];
      ci_unrounded <= ci_shifted[17:0];
      shift_delay[1] <= shift;
      tau2_delay[1] <= req0_valid ? req0_tau2 : held_tau2;
      tag_delay[1] <= req0_valid ? req0_tag : held_tag;
      engine_delay[1] <= !req0_valid;
    end
  end

  // Round half up. For u < 0 the negated values come from the same
  // increment, since -((w + 1) >>> 1) = (~w + 1) >>> 1.
  assign negate = cr_unrounded[17] && cr_unrounded != 18'h3ffff;
  assign cr_pick = negate ? ~{cr_unrounded[17], cr_unrounded} : {cr_unrounded[17], cr_unrounded};
  assign ci_pick = negate ? ~{ci_unrounded[17], ci_unrounded} : {ci_unrounded[17], ci_unrounded};
  assign cr_rounded = cr_pick + 19'd1;
  assign ci_rounded = ci_pick + 19'd1;

  always @(posedge clk) begin
    if (valid_delay[1]) begin
      a_norm[2] <= ({1'b0, a_unrounded} + 18'd1) >> 1;
      b_norm[2] <= ({1'b0, b_unrounded} + 18'd1) >> 1;
      phase_x_start <= {cr_rounded[18:1], 2'b00};
      phase_y_start <= {ci_rounded[18:1], 2'b00};
      phase_angle_start <= {negate, 15'd0};
    end
  end

  assign phase_x[2] = phase_x_start;
  assign phase_y[2] = phase_y_start;
  assign phase_angle[2] = phase_angle_start;

  // Phase vectoring on (c_rn << 2, c_in << 2). With |c|^2 <= a b, as for
  // any exact reduction, |c_n| stays below 2^16 + 1 and Kc below 431711, so
  // 20 bits hold every value; the stages assert it.
  generate
    for (stage = 3; stage <= 10; stage = stage + 1) begin : phase_stage
      cordic_vector_stage #(
        .ITERATION  (2 * stage - 6),
        .WIDTH      (20),
        .ANGLE_WIDTH(16)
      ) u_stage (
        .clk       (clk),
        .enable    (valid_delay[stage-1]),
        .x         (phase_x[stage-1]),
        .y         (phase_y[stage-1]),
        .angle     (phase_angle[stage-1]),
        .x_next    (phase_x[stage]),
        .y_next    (phase_y[stage]),
        .angle_next(phase_angle[stage])
      );
    end
  endgenerate

  // |a_n - b_n| and its sign, then times KC in three stages
  always @(posedge clk) begin
    if (valid_delay[6]) begin
      difference <= a_norm[6] >= b_norm[6] ? a_norm[6] - b_norm[6] : b_norm[6] - a_norm[6];
      swap[7] <= a_norm[6] < b_norm[6];
    end
  end

  kc_multiplier #(
    .WIDTH(18),
    .SHIFT(12)
  ) u_kab (
    .clk       (clk),
    .enable    (valid_delay[9:7]),
    .active    (1'b1),
    .round_down(swap[7]),
    .value     ({1'b0, difference}),
    .product   (kab_magnitude)
  );

  always @(posedge clk) begin
    for (index = 8; index <= 10; index = index + 1) begin
      if (valid_delay[index-1]) begin
        swap[index] <= swap[index-1];
      end
    end
  end

  // Rotation-angle vectoring on (kab, 2Kc). Its length is at most
  // 4K (a_n + b_n), below 2^21 after the CORDIC gain, so 22 bits hold it.
  angle_vector_first_stage u_angle_first (
    .clk        (clk),
    .enable     (valid_delay[10]),
    .swap       (swap[10]),
    .difference ({kab_magnitude[20], kab_magnitude}),
    .correlation({{2{phase_x[10][19]}}, phase_x[10]}),
    .x_next     (angle_x[11]),
    .y_next     (angle_y[11]),
    .angle_next (angle_z[11])
  );

  generate
    for (stage = 12; stage <= 18; stage = stage + 1) begin : angle_stage
      cordic_vector_stage #(
        .ITERATION  (2 * stage - 22),
        .WIDTH      (22),
        .ANGLE_WIDTH(17)
      ) u_stage (
        .clk       (clk),
        .enable    (valid_delay[stage-1]),
        .x         (angle_x[stage-1]),
        .y         (angle_y[stage-1]),
        .angle     (angle_z[stage-1]),
        .x_next    (angle_x[stage]),
        .y_next    (angle_y[stage]),
        .angle_next(angle_z[stage])
      );
    end
  endgenerate

  // theta = (z + 1) >>> 1
  assign theta_total = angle_z[18] + 17'd1;

  always @(posedge clk) begin
    if (valid_delay[18]) begin
      theta <= theta_total[16:1];
    end
  end

  // convergence test on the gain-corrected |c|
  convergence_test u_test (
    .clk        (clk),
    .enable     (valid_delay[19:10]),
    .correlation(phase_x[10]),
    .a_norm     (a_norm[12]),
    .b_norm     (b_norm[12]),
    .tau2       (tau2_delay[14]),
    .passed     (res_pass)
  );

  // carry the request's other fields to the result
  always @(posedge clk) begin
    for (index = 2; index <= 19; index = index + 1) begin
      if (valid_delay[index-1]) begin
        tag_delay[index] <= tag_delay[index-1];
        engine_delay[index] <= engine_delay[index-1];
        shift_delay[index] <= shift_delay[index-1];
      end
    end
    for (index = 3; index <= 19; index = index + 1) begin
      if (valid_delay[index-1]) begin
        a_norm[index] <= a_norm[index-1];
        b_norm[index] <= b_norm[index-1];
      end
    end
    for (index = 2; index <= 14; index = index + 1) begin
      if (valid_delay[index-1]) begin
        tau2_delay[index] <= tau2_delay[index-1];
      end
    end
    if (valid_delay[10]) begin
      phi_delay[11] <= phase_angle[10];
    end
    for (index = 12; index <= 19; index = index + 1) begin
      if (valid_delay[index-1]) begin
        phi_delay[index] <= phi_delay[index-1];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      valid_delay <= 19'd0;
      res_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[18:1], take_valid};
      res_valid <= valid_delay[19];
    end
  end

  // result register
  always @(posedge clk) begin
    if (valid_delay[19]) begin
      tag_out <= tag_delay[19];
      engine_out <= engine_delay[19];
      shift_out <= shift_delay[19];
      a_out <= a_norm[19];
      b_out <= b_norm[19];
      phi_out <= phi_delay[19];
      theta_out <= theta;
    end
  end

  assign res_tag = tag_out;
  assign res_engine = engine_out;
  assign res_shift = shift_out;
  assign res_a_norm = a_out;
  assign res_b_norm = b_out;
  assign res_phi = phi_out;
  assign res_theta = theta_out;

  always @(posedge clk) begin
    if (!rst && req0_valid) begin
      assert (!held_valid)
      else $error("angle_unit: engine 0 request while engine 1's is held");
    end
    if (!rst && take_valid) begin
      assert (&cr_shifted[36:17] == |cr_shifted[36:17] && &ci_shifted[36:17] == |ci_shifted[36:17])
      else $error("angle_unit: |c| exceeds max(a, b), which no exact reduction gives");
    end
  end

endmodule
